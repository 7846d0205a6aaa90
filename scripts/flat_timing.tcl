source [file dirname [info script]]/flat_load.tcl

set report [flat_env FLAT_REPORT]
file mkdir [file dirname $report]
set handle [open $report w]
set failed 0

foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  if {$wns > 1e20 || $wns < -1e20} {
    puts "FAIL $check/$flat_mode/$flat_corner: no constrained path"
    set failed 1
    continue
  }
  set wns [expr {$wns * 1e9}]
  set tns [expr {$tns * 1e9}]
  set key "flat_timing/$check/$flat_mode/$flat_corner"
  set verdict pass
  if {$wns < 0} {
    set verdict [expr {[flat_is_pending $key] ? "pending" : "fail"}]
  }
  if {$verdict eq "fail"} {
    set failed 1
  }
  set line [format "%s wns %.3f tns %.3f %s%s" $key $wns $tns $verdict [expr {$flat_estimate ? " estimate" : ""}]]
  puts $handle $line
  puts $line
}

# worst paths, for the run record
foreach side {max min} {
  puts $handle ""
  with_output_to_variable paths {report_checks -path_delay $side -group_path_count 3 -fields {fanout cap slew}}
  puts $handle $paths
}
close $handle

if {$failed} {
  puts "FAIL flat timing $flat_mode $flat_corner"
  exit 1
}
puts "PASS flat timing $flat_mode $flat_corner"
