source flow/lane_partition/setup.tcl

read_db $flow_build/route.odb
set ::clock_tree_built 1
read_all_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules

# the kit's extraction rules are nominal, and the sign-off times the slow corner with 12 % more capacitance and the
# fast corner with 12 % less, so each corner of both modes reads its own copy. on the nominal file the fast corner
# read hold in the scan modes up to 0.07 ns better than the sign-off did, on the lane side's long clock and data
# wires (u_port.stat_frame_errors[12]: +0.072 against -0.001 ns).
set spef $flow_build/eco_route.spef
write_spef $spef
read_spef $spef
foreach {corner factor} {slow 1.12 fast 0.88} {
  set scaled [file rootname $spef]_$corner.spef
  puts [exec python3 scripts/scale_spef.py $spef $scaled $factor]
  read_spef -corner $corner $scaled
  read_spef -name ${corner}_parasitics $scaled
  set_mode scan_shift
  define_scene scan_shift_$corner -mode scan_shift -liberty $::env(FLOW_[string toupper $corner]_LIBS) \
    -spef ${corner}_parasitics
}
set_mode func
report_worst_slack -max
report_worst_slack -min
write_hold_slacks $flow_reports/hold_extracted.txt {func fast scan_shift scan_shift_fast} 0.5

# hold on the extracted wires, where the estimates before routing missed it, with a margin for the sign-off's
# extraction and the 0.03 ns that a release keeps
set hold_margin 0.05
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
