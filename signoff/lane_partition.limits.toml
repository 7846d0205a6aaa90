kind = "block"
kit = "ihp-sg13g2"
cells = 46000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "clk_core"
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]
modes = ["func"]

[[timing.clock]]
name = "lclk"
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]
modes = ["func"]

[[timing.clock]]
name = "scan_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
modes = ["scan_shift", "scan_capture"]

# lane data and frame, both edges, at the pins
[[timing.port]]
name = "lane_*"
input_ns = [2.0, 8.0]
both_edges = true
against = "pin"
modes = ["func"]

# outline at 62 % utilization
[[goal]]
figure = "die_area_um2"
max = 600000
