# scan_clk
# in scan mode the clock muxes of clk_core, clk_cfg and every lclk select scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# lane side of each partition
# the partition's lane clock mux takes scan_clk from its scan_clk pin here, but its timing model counts the lane
# capture flops and the head of its first chain from the lclk pin, so a clock with scan_clk's edges stands on that
# pin. its source latency is the fast corner's budget for scan_clk at the partition's scan_clk pin (0.35 to 0.75 ns)
# plus the 0.14 to 0.34 ns that the partition's own wire takes from that pin to its lane clock mux.
foreach lane {0 1 2 3} {
    create_clock -name scan_lclk$lane -period 40.0 [get_pins u_lane$lane/lclk]
    set_clock_latency -source -min 0.49 [get_clocks scan_lclk$lane]
    set_clock_latency -source -max 1.09 [get_clocks scan_lclk$lane]
    set_clock_uncertainty -setup 1.2 [get_clocks scan_lclk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_lclk$lane]
}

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
set_input_delay {*}$scan_clock -max 8.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -max 8.0 [get_ports {scan_out[*]}]

# functional ports and both resets, driven by the tester on scan_clk
# the lane clocks are unused in scan mode, where every lane clock mux selects scan_clk, so they count as tester inputs
set other_inputs [get_ports {lclk* lane*_data[*] lane*_frame axis_tready axil_* host_link_in[*] rst_core_n rst_cfg_n}]
set other_inputs [get_ports $other_inputs -filter "direction == input"]
set other_outputs [get_ports {axis_tdata[*] axis_tkeep[*] axis_tlast axis_tvalid axil_* host_link_out[*]}]
set other_outputs [get_ports $other_outputs -filter "direction == output"]
set_input_delay {*}$scan_clock -min 0.0 $other_inputs
set_input_delay {*}$scan_clock -max 8.0 $other_inputs
set_output_delay {*}$scan_clock -min 0.0 $other_outputs
set_output_delay {*}$scan_clock -max 8.0 $other_outputs
