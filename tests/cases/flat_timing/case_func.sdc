create_clock -name clk_core -period 6.6665 [get_ports clk_core]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
foreach lane {0 1 2 3} {
  create_clock -name lclk$lane -period 20.0 [get_ports lclk$lane]
}

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

foreach lane {0 1 2 3} {
  set_input_delay -clock lclk$lane -min 2.0 [get_ports lane${lane}_d]
  set_input_delay -clock lclk$lane -max 8.0 [get_ports lane${lane}_d]
}
set_input_delay {*}$core_clock -min 0.0 [get_ports din]
set_input_delay {*}$core_clock -max 3.7 [get_ports din]
set_output_delay {*}$core_clock -min 0.0 [get_ports dout]
set_output_delay {*}$core_clock -max 3.3 [get_ports dout]
