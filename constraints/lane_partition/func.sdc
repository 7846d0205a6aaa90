# clk_core
# the period is a hair under 6.667 ns so that clk_cfg's 13.333 ns is exactly two periods at the top
create_clock -name clk_core -period 6.6665 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# lclk
create_clock -name lclk -period 20.0 [get_ports lclk]
set_clock_uncertainty -setup 0.6 [get_clocks lclk]
set_clock_uncertainty -hold 0.05 [get_clocks lclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode: clock muxes on the functional clocks, scan enables off
set_case_analysis 0 [get_ports {scan_mode scan_enable}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# lane port, valid 2.0 ns either side of each lclk edge at the pin
set lane_inputs [get_ports {lane_data[*] lane_frame}]
set_input_delay -clock lclk -min 2.0 $lane_inputs
set_input_delay -clock lclk -max 8.0 $lane_inputs
set_input_delay -clock lclk -clock_fall -min 2.0 -add_delay $lane_inputs
set_input_delay -clock lclk -clock_fall -max 8.0 -add_delay $lane_inputs

# north ports, registered in the partition and at the top
set core_clock [at_mean_arrival clk_core]
set north_inputs [get_ports {cfg_* seq_*}]
set north_outputs [get_ports {slice_* stat_*}]
set_input_delay {*}$core_clock -min 0.0 $north_inputs
set_input_delay {*}$core_clock -max 4.0 $north_inputs
set_output_delay {*}$core_clock -min 0.0 $north_outputs
set_output_delay {*}$core_clock -max 4.0 $north_outputs

# core reset, released on clk_core by the top's reset pipeline
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$core_clock -max 2.0 [get_ports rst_core_n]

# scan ports, idle in functional mode
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -max 4.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -max 4.0 [get_ports {scan_out[*]}]

# lane fifo, lclk counters and lane reset
# every path from lclk to clk_core ends in a two-flop synchronizer or in the fifo's head register, which reads a word
# only after its Gray write pointer has passed a synchronizer. one core period keeps each pointer and counter
# changing by one bit at a time at the far end, and lets each word settle before its pointer is seen.
set_max_delay -from [get_clocks lclk] -to [get_clocks clk_core] -ignore_clock_latency 6.6665
# the same crossings are asynchronous, so they have no hold relation
set_false_path -hold -from [get_clocks lclk] -to [get_clocks clk_core]
# the Gray read pointer and the lane reset enter lclk through synchronizers, and one core period keeps the pointer
# changing by one bit at a time at the far end
set_max_delay -from [get_clocks clk_core] -to [get_clocks lclk] -ignore_clock_latency 6.6665
# the same crossings are asynchronous, so they have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks lclk]
