# scan_clk
# in scan mode the top's clock mux puts scan_clk on clk_core, and the partition's own lane clock mux takes it from the
# scan_clk port. the top brings scan_clk to the two pins at different times, so each pin gets a clock of its own with
# the same edges, and the lane side's is scan_lclk.
create_clock -name scan_clk -period 40.0 [get_ports clk_core]
create_clock -name scan_lclk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks {scan_clk scan_lclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {scan_clk scan_lclk}]

# scan_clk latency budget at the fast corner
# the top delivers scan_clk within these bounds to the scan_clk and clk_core pins in all four placements. the clk_core
# side sits at its minimum and the lane side spans every offset between the two pins that the bounds allow, so hold
# between the two sides is repaired for the worst offset, while the port budgets, which count from the clk_core
# side, see no spread.
set scan_pin_min 0.35
set scan_pin_max 0.75
set core_pin_min 1.00
set core_pin_max 1.25
set_clock_latency -source $core_pin_min [get_clocks scan_clk]
set_clock_latency -source -min [expr {$scan_pin_min - ($core_pin_max - $core_pin_min)}] [get_clocks scan_lclk]
set_clock_latency -source -max $scan_pin_max [get_clocks scan_lclk]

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
