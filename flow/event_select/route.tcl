source flow/event_select/setup.tcl
source flow/event_select/procs.tcl

read_db $flow_build/cts.odb
set ::clock_tree_built 1
read_top_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# antenna diodes beside every north-edge input of the partitions. the repair below reads the gates behind a
# partition's pins from its abstract and passed every net, but the sign-off's rule, which follows each pin's own
# path through the layers, found two of these nets over the ratio on the Metal4 that reached the pin (258.6 and
# 201.7 against 200). the loads that the partitions drive keep to the repair alone, which the sign-off passed, and
# the south-edge lane inputs run 23 um in the closed strip.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach partition [instances_of_master $partition_master] {
  set north [[$partition getBBox] yMax]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMax] != $north} {
      continue
    }
    set diode [odb::dbInst_create [block] $diode_master partition_diode_$diodes]
    # the scan_clk branch is kept from repair, and takes its diodes all the same
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    $diode setLocation [$pin xMin] [expr {$north + [database_units $macro_halo_y]}]
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "antennas: $diodes diodes at the partitions' north-edge inputs"
global_connect
detailed_placement
check_placement

# global route. the band's data runs west to east, and Metal3 and Metal5, its only horizontal signal layers, also
# lose tracks to the via stacks under every TopMetal1 strap. by the north pin field the configuration registers,
# the output builder and the clk_cfg tree pack the band to over 80 %, and there even adjustments of 0.05 left
# edges over capacity in both directions. the upper layers therefore keep every track, and only Metal2 holds some
# back for pin access.
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3-TopMetal1 0.0
set congestion_iterations 100
global_route -congestion_iterations $congestion_iterations -verbose
estimate_parasitics -global_routing
report_wns
report_worst_slack -min

# repair on the global routes. the global routes read hold at the fast corner up to 0.08 ns better than the
# extracted wires at 99 % of the endpoints near the margin, so that is the margin here.
set hold_margin 0.08
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold_to_margin $hold_margin $::hold_uncertainty $top_modes $::inter_clock_hold_uncertainty

# the setup slack beyond the target goes back into smaller cells, for area and power, as in the partition, and hold
# is repaired again on what that changed. without it the hold cells that a build's skew asks for here (692 in a
# trial of release 1.4) took the top over its cell-area goal.
repair_timing -recover_power 100
repair_hold_to_margin $hold_margin $::hold_uncertainty $top_modes $::inter_clock_hold_uncertainty
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min
report_clock_figures route_global

# antennas on the global routes. the partitions' abstract gives the gate and diffusion areas and the metal of each
# pin, so the repair sees the nets across their edges whole, and bridges a net to another layer before it adds a
# diode.
set antenna_margin 30
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas

# detailed routing starts only from a global route with hold met. the global router itself stops the stage when
# edges stay over capacity, and its summary in the log is read after the stage. the host link's ports are left out
# of the gate: their nets are kept from repair until the eco stage repairs them on the extracted wires, and this
# timer reads their hold against the port budgets' reference up to 0.1 ns below the sign-off (run record Route
# check, hold in the scan modes). in trials of release 1.4 three bits of host_link_out read -0.004 ns here, and
# host_link_in into the first stage -0.046 ns.
set hold ""
set port_hold ""
foreach path [find_timing_paths -path_delay min -group_path_count 400 -sort_by_slack] {
  if {[string match "host_link_out*" [get_full_name [get_property $path endpoint]]] ||
      [string match "host_link_in*" [get_full_name [get_property $path startpoint]]]} {
    if {$port_hold eq ""} {
      set port_hold [get_property $path slack]
    }
    continue
  }
  set hold [get_property $path slack]
  break
}
if {$hold eq ""} {
  error "route gate: no hold path outside the host link's ports among the 400 worst"
}
if {$port_hold ne ""} {
  puts [format "route gate: host link ports' worst hold %.3f ns, left to the eco stage" $port_hold]
}
puts [format "route gate: worst hold %.3f ns" $hold]
if {$hold < 0} {
  save_stage route_global
  error "global route not ready for detailed routing: hold $hold ns"
}

# hold slack on the estimated wires, for the comparison with the extracted ones in the eco stage
write_hold_slacks $flow_reports/hold_estimated.txt {func fast scan_shift scan_shift_fast scan_capture scan_capture_fast} 0.5

# fill before detailed routing; decap cells break rule M1.b, so fill cells alone
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
check_placement

# the router's thread count is fixed here, so the routed layout does not follow the machine's share
set route_threads 6
set_thread_count $route_threads
detailed_route -output_drc $flow_reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $flow_reports/route_antennas.rpt

report_stage_summary route
save_stage route 1
