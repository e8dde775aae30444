# Leakage canceller sign-off
include = ["signoff/leakage_canceller.limits.toml", "signoff/leakage_canceller.feeds.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/leakage_canceller/flow/synth/leakage_canceller.v"
def = "build/leakage_canceller/flow/final/leakage_canceller.def"
gds = "build/leakage_canceller/flow/final/leakage_canceller.gds"

# Release 2.0 builds new base layers and keeps the outline, ports, pins and pin order of
# releases 1.2 and 1.3; the start is an extract of the release 1.2 DEF (scripts/frozen_start.py)
[frozen]
start = "signoff/start/release_1_2.def"
keep = ["ports", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/levels/leakage_canceller.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/levels/leakage_canceller.sdc", "constraints/shift.sdc"]

# Macros and their simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Every other port, and drivers and loads for all
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous reset pins, each through a two-flop reset synchronizer"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle", "u_control_registers.acknowledge_toggle"]
reason = "request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset.stage_2", "u_core_reset.stage_2"]
reason = "each domain's synchronized reset, seen by the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_data", "u_apb_bridge.request_address"]
to = ["u_control_registers.access_write", "u_control_registers.access_data", "u_control_registers.access_address"]
reason = "held by the bridge from the request toggle until the acknowledge returns, taken when the synchronized request toggle differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.response_error", "u_control_registers.response_data"]
to = ["u_apb_bridge.pslverr", "u_apb_bridge.prdata"]
reason = "held by the register file before the acknowledge toggle flips, taken when the synchronized acknowledge equals the request"

# Inputs that the function ignores
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "s_pusch_tdata[42]", "s_pusch_tdata[43]", "s_pusch_tdata[44]", "s_pusch_tdata[45]", "s_pusch_tdata[46]", "s_pusch_tdata[47]", "s_pusch_tdata[48]", "s_pusch_tdata[49]", "s_pusch_tdata[50]", "s_pusch_tdata[51]", "s_pusch_tdata[52]", "s_pusch_tdata[53]", "s_pusch_tdata[54]", "s_pusch_tdata[55]", "s_pusch_tdata[56]", "s_pusch_tdata[57]", "s_pusch_tdata[58]", "s_pusch_tdata[59]", "s_pusch_tdata[60]", "s_pusch_tdata[61]", "s_pusch_tdata[62]", "s_pusch_tdata[63]"]
reason = "APB byte address bits below the word, and the reserved field of the PUSCH beat"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the pclk flops and the clk flops of one scan chain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

# Power
[power]
mode = "func"
workload = "test=workload,seed=1"
