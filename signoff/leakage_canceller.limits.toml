# Leakage canceller limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned size, corrected after the first synthesis to 47,000 placed cells at L = 8
cells = 94000

[limits]
ir_drop_pct = 2

# Signals up to M7, since M8 and M9 carry the chip's grid
[routing]
top_layer = "M7"

# Macro power assumed for static IR drop
[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram_256x128 = 3.5

# Core clock, 1474.56 MHz, at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.678
uncertainty_ns = [0.010, 0.020]

# APB clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

# PRACH bins from the abutting FFT
[[timing.port]]
name = "s_prach_*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]

# PUSCH from the equalizer across the channel
[[timing.port]]
name = "s_pusch_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

# Cleaned bins to the abutting correlator
[[timing.port]]
name = "m_clean_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

# APB3 on pclk
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# One bin per 16/L cycles at L = 8, from the sustained workload run
[[goal]]
figure = "bench_cycles_per_bin"
max = 2.0

# Accept at the west edge to leave at the east edge
[[goal]]
figure = "bench_latency_cycles"
max = 17

# Outline at 62% starting utilization, frozen with the RTL: 240.976 x 96.390 um, 2.5:1
[[goal]]
figure = "die_area_um2"
max = 23250
