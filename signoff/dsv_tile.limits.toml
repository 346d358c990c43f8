# dsv_tile: the specification's limits for one convolution tile partition

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 27,000 cells a tile
cells = 54000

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

# static drop: the tile's share of 3% per rail, the top has the rest
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

# outline at RTL freeze: the near-square tile that 58% utilization gives (85.104 x 85.320 um)
[[goal]]
figure = "die_area_um2"
max = 7262
