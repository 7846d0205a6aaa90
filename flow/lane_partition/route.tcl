source flow/lane_partition/setup.tcl

read_db $flow_build/cts.odb
set ::clock_tree_built 1
read_all_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route, with Metal2 and Metal3 kept clear for pin access and the srams' pin rows
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose
estimate_parasitics -global_routing
report_wns
report_worst_slack -min

# repair on the global routes. the global routes read hold at the fast corner up to 0.04 ns better than the
# extracted wires at 99 % of the endpoints near the margin, so that is the margin here.
set hold_margin 0.04
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold_to_margin $hold_margin $::hold_uncertainty $partition_modes

# the setup slack beyond the target goes back into smaller cells, for area and power, and hold is repaired again
# on what that changed
repair_timing -recover_power 100
repair_hold_to_margin $hold_margin $::hold_uncertainty $partition_modes
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# antennas on the global routes
set antenna_margin 30
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas

# hold slack on the estimated wires, for the comparison with the extracted ones in the eco stage
write_hold_slacks $flow_reports/hold_estimated.txt {func fast scan_shift scan_shift_fast} 0.5

# fill cells alone before detailed routing, because decap cells break rule M1.b
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

detailed_route -output_drc $flow_reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $flow_reports/route_antennas.rpt

report_stage_summary route
save_stage route 1
