kind = "block"
kit = "ihp-sg13g2"
cells = 56000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# clocks
[[timing.clock]]
name = "clk_core"
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]
modes = ["func"]

[[timing.clock]]
name = "clk_cfg"
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]
modes = ["func"]

[[timing.clock]]
name = "lclk*"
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
name = "lane*"
input_ns = [2.0, 8.0]
both_edges = true
against = "pin"
modes = ["func"]

[[timing.port]]
name = "axis_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
modes = ["func"]

[[timing.port]]
name = "axil_*"
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
modes = ["func"]

[[timing.port]]
name = "host_link_in*"
input_ns = [0.0, 3.7]
modes = ["func"]

[[timing.port]]
name = "host_link_out*"
output_ns = [0.0, 3.3]
modes = ["func"]

# workload figures
[[goal]]
figure = "bench_throughput_mhits_per_s"
min = 200

[[goal]]
figure = "bench_decision_latency_cycles"
max = 25

# outline at 64 % utilization, with the partitions at 62 %
[[goal]]
figure = "die_area_um2"
max = 4130000
