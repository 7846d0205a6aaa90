source flow/event_select/setup.tcl
source flow/event_select/procs.tcl

read_db $flow_build/route.odb
set ::clock_tree_built 1
read_top_modes
foreach object [host_link_port_objects] {
  $object setDoNotTouch 0
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# setup and hold on the extracted wires at their corners, where the estimates before routing missed them. single-size
# cells left on long wires (the status read into the AXI4-Lite read data, with slews up to 1.5 ns) are not buffered
# by the timing repair, so the first round's design repair holds every net to 60 % of its slew limit. a second
# round takes up what the rerouted wires of the first one moved. setup is repaired to a margin, so that the release
# keeps 0.05 ns at the slow corner on the sign-off's extraction.
# scan_clk reaches the partitions' clk_core pins through the clock muxes and the tree's early branch, whose length
# the tree stage matched for clk_core alone, and their scan_clk pins through a branch of its own, while the
# partitions' scan hold is repaired for the pin budgets of their scan constraints. buffers in front of the muxes'
# scan_clk inputs, which no functional path passes, or in front of the scan_clk branch, delay each side until its
# earliest pin lies near the middle of the range that the budget leaves for it. the pins are judged on the wires
# of a repaired and rerouted round. hold keeps a margin for the sign-off's extraction, which read the status paths
# from clk_core into the AXI4-Lite read data 12 ps below this stage once the clk_cfg offset and misalignment took
# their spare hold, and for the 0.03 ns that a release keeps.
# the first round's design repair sees scan_enable and scan_mode without their case analysis, because it leaves the
# constant nets behind them alone, and a setup repair had left one inverter of the scan_enable tree driving 61 loads
# at 2.51 ns of slew at the slow corner.
# the setup repair of the first rounds leaves the clock tree alone: closing a near miss into an output buffer memory
# by the tree moved the clock under the configuration's paths into the engine, which then took some 350 hold cells.
set hold_margin 0.05
set setup_margin 0.06
set slew_margin 40
set eco_rounds 3
set route_threads 6
for {set round 1} {1} {incr round} {
  extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
  read_corner_parasitics $flow_build/eco_round$round.spef
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "eco round %d: worst setup %.3f ns, worst hold %.3f ns" $round $setup $hold]
  if {$round == 1} {
    write_hold_slacks $flow_reports/hold_extracted.txt \
      {func fast scan_shift scan_shift_fast scan_capture scan_capture_fast} 0.5
  }
  set scan_met [scan_budget_met]
  if {$round > 1 && $setup >= $setup_margin - 0.01 && $hold >= 0 && $scan_met} {
    break
  }
  if {$round > $eco_rounds} {
    if {!$scan_met} {
      error "scan_clk reaches the partitions' pins outside their budgets after $eco_rounds rounds"
    }
    break
  }

  remove_fillers
  global_route -start_incremental
  if {$round == 1} {
    set_mode func
    unset_case_analysis [get_ports {scan_mode scan_enable}]
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 [get_ports {scan_mode scan_enable}]
  } else {
    hold_scan_budget
  }
  repair_timing -setup -setup_margin $setup_margin {*}[expr {$round < $eco_rounds ? "-skip_last_gasp" : ""}]
  repair_hold_to_margin $hold_margin $::hold_uncertainty $top_modes $::inter_clock_hold_uncertainty
  detailed_placement
  global_route -end_incremental

  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  check_placement

  set_thread_count $route_threads
  detailed_route -output_drc $flow_reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $flow_reports/eco_antennas.rpt
}

report_clock_figures eco
report_stage_summary eco
save_stage eco 1
