# flat timing across both levels reads the top's functional constraints and adds the partitions' own crossings
source constraints/event_select/func.sdc

# lane fifo, lclk counters and lane reset inside each partition
foreach lane_clock {lclk0 lclk1 lclk2 lclk3} {
  # every path from a lane clock to clk_core ends in a two-flop synchronizer or in the fifo's head register, as the
  # partition's own constraints bound it, so one core period keeps each Gray pointer changing one bit at a time
  set_max_delay -from [get_clocks $lane_clock] -to [get_clocks clk_core] -ignore_clock_latency 6.6665
  # the same crossings are asynchronous, so they have no hold relation
  set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks clk_core]
  # the Gray read pointer and the lane reset enter the lane clock through synchronizers, bounded alike
  set_max_delay -from [get_clocks clk_core] -to [get_clocks $lane_clock] -ignore_clock_latency 6.6665
  # the same crossings are asynchronous, so they have no hold relation
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks $lane_clock]
}
