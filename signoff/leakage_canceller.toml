# Leakage canceller sign-off
include = ["signoff/leakage_canceller.limits.toml", "signoff/leakage_canceller.feeds.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/leakage_canceller.v"
def = "build/flow/final/leakage_canceller.def"
gds = "build/flow/final/leakage_canceller.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop reset synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

# Power
[power]
mode = "func"
workload = "test=workload,seed=1"
