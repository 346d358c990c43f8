# dsv_top: the specification's limits for the top level

kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 18,000 cells
cells = 36000

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# scan clock, shift and capture modes
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# shot stream: source across the die, ready returns the same way
[[timing.port]]
name = "shot_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# target codes: adjacent renderer
[[timing.port]]
name = "target_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# report stream
[[timing.port]]
name = "report_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# deflection through bus, west in and east out
[[timing.port]]
name = "defl_in*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "defl_out*"
modes = ["func"]
output_ns = [0.0, 0.470]

# static drop: the top's share of 3% per rail, each tile has 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# SRAM power, taken as estimates
[power]
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

# throughput: one segment every 256 cycles in the sustained workload
[[goal]]
figure = "bench_segment_cycles"
max = 256

# outline at RTL freeze: two rows of four tiles around the band, channels at most 12 um (375.408 x 290.520 um)
[[goal]]
figure = "die_area_um2"
max = 109064
