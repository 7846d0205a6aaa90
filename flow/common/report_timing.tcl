source flow/common/setup.tcl

set mode $::env(FLOW_MODE)
set report $::env(FLOW_REPORT)
read_db $flow_build/$flow_stage.odb
set ::clock_tree_built [expr {$flow_stage ni {floorplan pdn place}}]
read_sdc $::env(FLOW_SDC_[string toupper $mode])
source $flow_platform/setRC.tcl
kit_via_resistance
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$flow_stage in {route eco final}} {
  extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
  write_spef $flow_build/${flow_stage}_$mode.spef
  read_spef $flow_build/${flow_stage}_$mode.spef
} else {
  estimate_parasitics -placement
}

# worst and total slack of each clock, setup and hold, at both corners
set handle [open $report w]
foreach corner {slow fast} {
  foreach check {max min} {
    foreach clock [get_clocks *] {
      set name [get_name $clock]
      set paths [find_timing_paths -path_delay $check -corner $corner -to $clock -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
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
      set kind [expr {$check eq "max" ? "wns" : "hold_wns"}]
      if {$worst eq ""} {
        puts $handle "summary $flow_stage $mode $corner $name $kind no_paths"
        continue
      }
      puts $handle [format "summary %s %s %s %s %s %.3f tns %.3f failing %d endpoints %d" \
        $flow_stage $mode $corner $name $kind $worst $total $failing [llength $paths]]
    }
  }
}

# insertion and skew of each tree at the registers' active edges, macros left out
proc clock_arrivals {clock corner} {
  set name [get_name $clock]
  set period [get_property $clock period]
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[[[[block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    foreach {match edge early late} [regexp -all -inline "\\($name (\\^|v)\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text] {
      set source [expr {[string match "*v*" $edge] ? $period / 2.0 : 0.0}]
      lappend arrivals [expr {$late - $source}]
    }
  }
  return $arrivals
}

if {$::clock_tree_built} {
  foreach corner {slow fast} {
    foreach clock [get_clocks *] {
      set arrivals [clock_arrivals $clock $corner]
      if {![llength $arrivals]} {
        continue
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $handle [format "summary %s %s %s %s insertion %.3f mean %.3f skew %.3f registers %d" \
        $flow_stage $mode $corner [get_name $clock] $high $mean [expr {$high - $low}] [llength $arrivals]]
    }
  }
}
close $handle

# worst paths, for reading
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $report
