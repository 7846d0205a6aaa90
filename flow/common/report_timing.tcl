source flow/common/setup.tcl

set mode $::env(FLOW_MODE)
set report $::env(FLOW_REPORT)
read_db $flow_build/$flow_stage.odb
read_sdc $::env(FLOW_SDC_[string toupper $mode])
source $flow_platform/setRC.tcl
if {$flow_stage ni {floorplan pdn place}} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# worst and total slack of each clock at the slow corner
set handle [open $report w]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -corner slow -to $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts $handle "summary $flow_stage $mode slow $name no_paths"
    continue
  }
  puts $handle [format "summary %s %s slow %s wns %.3f tns %.3f failing %d endpoints %d" \
    $flow_stage $mode $name $worst $total $failing [llength $paths]]
}
set hold [sta::worst_slack_cmd min]
puts $handle [format "summary %s %s any hold_wns %.3f" $flow_stage $mode $hold]
close $handle

# worst paths, for reading
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
