# scan_clk
# in scan mode the top's clock mux puts scan_clk on clk_core, and the partition's own lclk mux takes it from scan_clk
create_clock -name scan_clk -period 40.0 [get_ports {clk_core scan_clk}]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# capture mode: every clock mux on scan_clk, every synchronizer bypassed
set_case_analysis 1 [get_ports scan_mode]
# capture mode: flops on their functional inputs
set_case_analysis 0 [get_ports scan_enable]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -max 12.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -max 12.0 [get_ports {scan_out[*]}]

# functional ports and the core reset, driven by the tester on scan_clk
set other_inputs [get_ports {lane_data[*] lane_frame cfg_* seq_* rst_core_n}]
set other_outputs [get_ports {slice_* stat_*}]
set_input_delay {*}$scan_clock -min 0.0 $other_inputs
set_input_delay {*}$scan_clock -max 12.0 $other_inputs
set_output_delay {*}$scan_clock -min 0.0 $other_outputs
set_output_delay {*}$scan_clock -max 12.0 $other_outputs
