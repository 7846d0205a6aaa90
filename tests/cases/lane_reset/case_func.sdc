create_clock -name clk_core -period 6.6665 [get_ports clk_core]
create_clock -name lclk0 -period 20.0 [get_ports lclk0]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_groups -asynchronous -group clk_core -group lclk0

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_input_delay -clock clk_core -min 0.0 [get_ports {lane_enable rst_core_n}]
set_input_delay -clock clk_core -max 2.0 [get_ports {lane_enable rst_core_n}]
set_output_delay -clock clk_core -min 0.0 [get_ports count]
set_output_delay -clock clk_core -max 2.0 [get_ports count]
