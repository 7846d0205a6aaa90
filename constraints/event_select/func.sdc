# clk_core and clk_cfg
# both come edge aligned from the chip clock unit and are timed as one synchronous pair. clk_core is a hair under
# 6.667 ns so that clk_cfg is exactly two of its periods.
create_clock -name clk_core -period 6.6665 [get_ports clk_core]
create_clock -name clk_cfg -period 13.333 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]
# the chip may deliver clk_cfg up to 0.1 ns before or after clk_core at the pins, so every path between the two
# carries that on top of its capturing clock's uncertainty, for setup and hold alike
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -setup 0.3
set_clock_uncertainty -from [get_clocks clk_cfg] -to [get_clocks clk_core] -hold 0.15
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -setup 0.5
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_cfg] -hold 0.15

# lclk0 to lclk3
# each lane clock only reaches its own partition, whose model holds the crossings into clk_core
foreach lane {0 1 2 3} {
    create_clock -name lclk$lane -period 20.0 [get_ports lclk$lane]
    set_clock_uncertainty -setup 0.6 [get_clocks lclk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks lclk$lane]
}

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
set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# lane ports, valid 2.0 ns either side of each lclk edge at the pin
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "lane${lane}_data[*] lane${lane}_frame"]
    set_input_delay -clock lclk$lane -min 2.0 $lane_inputs
    set_input_delay -clock lclk$lane -max 8.0 $lane_inputs
    set_input_delay -clock lclk$lane -clock_fall -min 2.0 -add_delay $lane_inputs
    set_input_delay -clock lclk$lane -clock_fall -max 8.0 -add_delay $lane_inputs
}

# axi4-stream
set_input_delay {*}$core_clock -min 0.0 [get_ports axis_tready]
set_input_delay {*}$core_clock -max 3.0 [get_ports axis_tready]
set stream_outputs [get_ports {axis_tdata[*] axis_tkeep[*] axis_tlast axis_tvalid}]
set_output_delay {*}$core_clock -min 0.0 $stream_outputs
set_output_delay {*}$core_clock -max 3.0 $stream_outputs

# axi4-lite
set lite_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready
    axil_araddr[*] axil_arvalid axil_rready}]
set lite_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*]
    axil_rresp[*] axil_rvalid}]
set_input_delay {*}$cfg_clock -min 0.0 $lite_inputs
set_input_delay {*}$cfg_clock -max 6.7 $lite_inputs
set_output_delay {*}$cfg_clock -min 0.0 $lite_outputs
set_output_delay {*}$cfg_clock -max 6.7 $lite_outputs

# host link
set_input_delay {*}$core_clock -min 0.0 [get_ports {host_link_in[*]}]
set_input_delay {*}$core_clock -max 3.7 [get_ports {host_link_in[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {host_link_out[*]}]
set_output_delay {*}$core_clock -max 3.3 [get_ports {host_link_out[*]}]

# scan ports, idle in functional mode
# each scan input is timed against the clock of the flop that heads its chain. the top's own chains start on clk_core
# or clk_cfg, which are timed as one pair, and the first chain of each partition starts at its falling-edge lane
# capture flops, so scan_in[4], [8], [12] and [16] belong to the lane clocks. every chain ends on clk_core or clk_cfg.
# the chip holds these ports still, so they get 1.5 ns outside, what the partitions' own 4.0 ns leaves after the
# top's wiring between the north pin field and the outer partitions.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7]
    scan_in[9] scan_in[10] scan_in[11] scan_in[13] scan_in[14] scan_in[15] scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$core_clock -min 0.0 $core_scan_inputs
set_input_delay {*}$core_clock -max 1.5 $core_scan_inputs
foreach lane {0 1 2 3} {
    set lane_scan_input [get_ports "scan_in\[[expr {4 + 4 * $lane}]\]"]
    set lane_clock [at_mean_arrival lclk$lane]
    set_input_delay {*}$lane_clock -min 0.0 $lane_scan_input
    set_input_delay {*}$lane_clock -max 1.5 $lane_scan_input
}
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -max 1.5 [get_ports {scan_out[*]}]

# resets
# both resets are asynchronous at the port and reach only the clear pins of their synchronizers, so their paths are
# bounded to one period of the faster clock instead of timed against a clock edge. the registers with a synchronous
# reset take it from a synchronizer flop without a clear, an ordinary path of their clock.
set_max_delay -from [get_ports {rst_core_n rst_cfg_n}] -ignore_clock_latency 6.6665
# an asynchronous port has no hold relation
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
