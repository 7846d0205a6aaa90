source flow/lane_partition/setup.tcl

read_db $flow_build/route.odb
set ::clock_tree_built 1
read_all_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
write_spef $flow_build/eco_route.spef
read_spef $flow_build/eco_route.spef
report_worst_slack -max
report_worst_slack -min
write_hold_slacks $flow_reports/hold_extracted.txt {func fast scan_shift scan_shift_fast} 0.5

# hold on the extracted wires, where the estimates before routing missed it, with a margin for the sign-off's
# extraction
set hold_margin 0.04
remove_fillers
global_route -start_incremental
repair_hold_to_margin $hold_margin $::hold_uncertainty $partition_modes
detailed_placement
global_route -end_incremental

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

detailed_route -output_drc $flow_reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $flow_reports/eco_antennas.rpt

report_stage_summary eco
save_stage eco 1
