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

# scan_clk latency at the partitions' pins against the budget in the partition's scan constraints. the partition's
# scan hold is repaired for that budget, so flat scan hold at the fast corner holds only while every placement is
# inside it.
if {$flat_mode in {scan_shift scan_capture} && $flat_corner eq "fast"} {
  set budget_sdc [flat_require [flat_env FLAT_BUDGET_SDC constraints/lane_partition/$flat_mode.sdc]]
  set handle_sdc [open $budget_sdc r]
  set budget {}
  foreach line [split [read $handle_sdc] "\n"] {
    if {[regexp {^\s*set\s+(scan|core)_pin_(min|max)\s+([0-9.]+)\s*$} $line -> side bound value]} {
      dict set budget [dict get {scan scan_clk core clk_core} $side] $bound $value
    }
  }
  close $handle_sdc
  foreach port {scan_clk clk_core} {
    if {![dict exists $budget $port min] || ![dict exists $budget $port max]} {
      puts "FAIL no scan_clk latency budget for $port in $budget_sdc"
      exit 1
    }
    set low [dict get $budget $port min]
    set high [dict get $budget $port max]
    foreach instance $flat_instances {
      set early ""
      set late ""
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
        if {![$pin is_leaf] || [get_property $pin direction] ne "input"} {
          continue
        }
        set pin_early [path_delay $pin rise min]
        set pin_late [path_delay $pin rise max]
        if {$pin_early eq "" || $pin_late eq ""} {
          continue
        }
        if {$early eq "" || $pin_early < $early} {
          set early $pin_early
        }
        if {$late eq "" || $pin_late > $late} {
          set late $pin_late
        }
      }
      set key "flat_timing/scan_clk_latency/$instance/$port/$flat_mode/$flat_corner"
      if {$early eq ""} {
        puts "FAIL $key: no scan_clk arrival behind the pin"
        set failed 1
        continue
      }
      set verdict pass
      if {$early < $low || $late > $high} {
        set verdict [expr {[flat_is_pending $key] ? "pending" : "fail"}]
      }
      if {$verdict eq "fail"} {
        set failed 1
      }
      set line [format "%s early %.3f late %.3f budget %.2f %.2f %s" $key $early $late $low $high $verdict]
      puts $handle $line
      puts $line
    }
  }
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
