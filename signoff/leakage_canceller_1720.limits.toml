# Leakage canceller limits, 1720.32 MHz speed grade (14 x 122.88 MHz), same outline, ports and pins as the 1474.56 MHz grade
kind = "block"
kit = "asap7"

# Ceiling at twice the planned size, corrected after the first synthesis to 47,000 placed cells at L = 8
cells = 94000

[limits]
ir_drop_pct = 2

# Signals up to M7, since M8 and M9 carry the chip's grid
[routing]
top_layer = "M7"

# Macro power assumed for static IR drop, the 1474.56 MHz figures scaled by 14/12 with the clock
[power]
macro_mw.fakeram7_256x32 = 1.4
macro_mw.fakeram_256x128 = 4.1

# Core clock, 1720.32 MHz, at SS 0.63 V 100 C (581.29 ps, rounded down)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.581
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

# PRACH bins from the abutting FFT, the same budget in ps as the 1474.56 MHz grade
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

# The outline of the 1474.56 MHz grade, 240.976 x 96.390 um, 2.5:1, so that either grade fills the same place in the array
[[goal]]
figure = "die_area_um2"
max = 23250

[[goal]]
figure = "die_width_um"
min = 240.975
max = 240.977

[[goal]]
figure = "die_height_um"
min = 96.389
max = 96.391
