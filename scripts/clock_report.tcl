source [file dirname [info script]]/flat_load.tcl

set core_clock [flat_env CLOCK_CORE clk_core]
set lane_clocks [flat_env CLOCK_LANES "lclk0 lclk1 lclk2 lclk3"]
set port_patterns [flat_env CLOCK_PORTS "host_link_* axis_*"]
set skip_cells [flat_env CLOCK_SKIP_CELLS "RM_IHPSG13_*"]
set insertion_limit [flat_env CLOCK_INSERTION_MAX 5.1]
set skew_limit [flat_env CLOCK_SKEW_MAX 0.8]
set port_limit [flat_env CLOCK_PORT_SPREAD_MAX 0.3]
set lane_limit [flat_env CLOCK_LANE_INSERTION_MAX 2.7]

set report [flat_env FLAT_REPORT]
file mkdir [file dirname $report]
set handle [open $report w]
set failed 0

proc judge {figure value limit} {
  global handle failed flat_corner flat_mode flat_estimate
  set key "clock_report/$figure/$flat_mode/$flat_corner"
  set verdict pass
  if {$value > $limit} {
    set verdict [expr {[flat_is_pending $key] ? "pending" : "fail"}]
  }
  if {$verdict eq "fail"} {
    set failed 1
  }
  set line [format "%s %.3f limit %.3f %s%s" $key $value $limit $verdict [expr {$flat_estimate ? " estimate" : ""}]]
  puts $handle $line
  puts $line
}

# active-edge latency of every edge-triggered register of a clock, macros left out
proc clock_latencies {clock} {
  global skip_cells
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    set skipped 0
    foreach pattern $skip_cells {
      if {[string match $pattern $cell]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    set latency [path_delay $pin rise max]
    if {$latency eq ""} {
      puts "FAIL no clock arrival at [get_full_name $pin]"
      exit 1
    }
    dict set found [get_full_name $pin] $latency
  }
  return $found
}

proc spread {values} {
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# clk_core over the top and every partition
if {[get_clocks -quiet $core_clock] ne ""} {
  set latencies [clock_latencies $core_clock]
  if {[dict size $latencies] == 0} {
    puts "FAIL no register on $core_clock"
    exit 1
  }
  set levels {}
  dict for {pin latency} $latencies {
    dict lappend levels [flat_level [get_pins $pin]] $latency
  }
  puts $handle [format "%-10s %8s %8s %8s %8s" level registers min_ns mean_ns max_ns]
  foreach level [concat top $flat_instances] {
    if {![dict exists $levels $level]} {
      puts "FAIL no $core_clock register in $level"
      exit 1
    }
    set values [dict get $levels $level]
    lassign [spread $values] low high
    puts $handle [format "%-10s %8d %8.3f %8.3f %8.3f" $level [llength $values] $low \
      [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] $high]
  }
  lassign [spread [dict values $latencies]] low high
  judge ${core_clock}_insertion $high $insertion_limit
  judge ${core_clock}_skew [expr {$high - $low}] $skew_limit

  # registers on the port paths, against their own mean
  set port_pins {}
  foreach pattern $port_patterns {
    foreach port [get_ports -quiet $pattern] {
      if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set pins [lmap end $ends {$end pin}]
      } else {
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000]
        set pins [lmap end $ends {$end startpoint}]
      }
      foreach pin $pins {
        if {[$pin is_top_level_port]} {
          continue
        }
        foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"] {
          set name [get_full_name $clock_pin]
          if {[dict exists $latencies $name]} {
            dict set port_pins $name [dict get $latencies $name]
          }
        }
      }
    }
  }
  if {[dict size $port_pins] == 0} {
    puts "FAIL no $core_clock register on the ports $port_patterns"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $port_pins]] / [dict size $port_pins]}]
  set offset 0.0
  dict for {pin latency} $port_pins {
    set offset [expr {max($offset, abs($latency - $mean))}]
  }
  puts $handle [format "port registers %d, mean %.3f ns" [dict size $port_pins] $mean]
  judge ${core_clock}_port_offset $offset $port_limit
} else {
  puts $handle "$core_clock is not a clock in $flat_mode"
}

# each lane clock
foreach clock $lane_clocks {
  if {[get_clocks -quiet $clock] eq ""} {
    puts $handle "$clock is not a clock in $flat_mode"
    continue
  }
  set latencies [clock_latencies $clock]
  if {[dict size $latencies] == 0} {
    puts "FAIL no register on $clock"
    exit 1
  }
  lassign [spread [dict values $latencies]] low high
  puts $handle [format "%s registers %d, min %.3f ns" $clock [dict size $latencies] $low]
  judge ${clock}_insertion $high $lane_limit
}

# clock-path slew, where the constraints limit it
set slew_limit ""
foreach sdc [flat_env FLAT_SDC] {
  set text [read [set sdc_handle [open $sdc r]]]
  close $sdc_handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $line -> arguments]} {
      foreach word $arguments {
        if {[string is double -strict $word]} {
          set slew_limit [expr {$slew_limit eq "" ? $word : min($slew_limit, $word)}]
        }
      }
    }
  }
}
if {$slew_limit eq ""} {
  puts $handle "no clock-path slew limit in the constraints"
} else {
  # every pin on the clock path of every register and macro
  set tree {}
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
      foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
          set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
          if {$path ne "NULL" && $path ne ""} {
            foreach tree_pin [$path pins] {
              dict set tree [get_full_name $tree_pin] $tree_pin
            }
          }
        }
      }
    }
  }
  set worst 0.0
  set worst_pin ""
  set checked 0
  dict for {name pin} $tree {
    incr checked
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
  }
  if {$checked == 0} {
    puts "FAIL no clock-tree pin found for the slew check"
    exit 1
  }
  puts $handle "clock-tree pins $checked, worst slew at $worst_pin"
  judge clock_slew $worst $slew_limit
}
close $handle

if {$failed} {
  puts "FAIL clock report $flat_mode $flat_corner"
  exit 1
}
puts "PASS clock report $flat_mode $flat_corner"
