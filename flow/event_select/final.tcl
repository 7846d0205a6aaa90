source flow/event_select/setup.tcl

read_db $flow_build/eco.odb
check_placement
report_stage_summary final

# hand-off: routed DEF, netlist without fill, and the GDS with the kit's cells and srams and the partition's layout
write_def $flow_build/final.def.new
file rename -force $flow_build/final.def.new $flow_build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_build/final.v.new
file rename -force $flow_build/final.v.new $flow_build/final.v
set partition_gds build/lane_partition/final.gds
if {![file exists $partition_gds]} {
  error "no partition layout $partition_gds"
}
set ::env(MERGE_LEFS) $::env(FLOW_LEFS)
set ::env(MERGE_GDS) $::env(FLOW_GDS)
set ::env(MERGE_BLOCK_GDS) $partition_gds
puts [exec $::env(PYTHON_EXE) scripts/merge_top_gds.py $flow_build/final.def $flow_platform/sg13g2.map $flow_build/final.gds]

save_stage final
