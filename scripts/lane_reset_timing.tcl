source [file dirname [info script]]/flat_load.tcl
source [flat_require [flat_env FLAT_TOOL_OPTIONS]]

set report [flat_env FLAT_REPORT]
file mkdir [file dirname $report]
set handle [open $report w]
set failed 0
set enable_pattern [flat_env FLAT_LANE_ENABLE "u_port.lane_active*"]
set period [get_property [get_clocks clk_core] period]

proc verdict_line {key text verdict} {
  global handle failed
  if {$verdict eq "fail"} {
    set failed 1
  }
  set line "$key $text $verdict"
  puts $handle $line
  puts $line
}

# registers of the core clocks, and every register's clear pins
set core_cells {}
foreach cell [all_registers -cells -clock [get_clocks -quiet {clk_core clk_cfg}]] {
  dict set core_cells [get_full_name $cell] 1
}
set clear_pins {}
set core_clears {}
foreach pin [all_registers -async_pins] {
  dict set clear_pins [get_full_name $pin] 1
  if {[dict exists $core_cells [get_full_name [$pin instance]]]} {
    lappend core_clears $pin
  }
}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}

proc clear_pin {pin} {
  return [dict exists $::clear_pins [get_full_name $pin]]
}
set lane_clears {}
foreach pin [all_registers -async_pins -clock [get_clocks lclk*]] {
  lappend lane_clears $pin
}

foreach instance $flat_instances {
  set enable [get_cells -quiet $instance/$enable_pattern]
  if {[llength $enable] != 1} {
    puts "FAIL no single lane enable register $instance/$enable_pattern"
    exit 1
  }
  set enable_name [get_full_name $enable]
  set clock_pin ""
  set output_pin ""
  foreach pin [get_pins -of_objects $enable] {
    if {[dict exists $clock_pins [get_full_name $pin]]} {
      set clock_pin $pin
    } elseif {[get_property $pin direction] eq "output"} {
      set output_pin $pin
    }
  }
  if {$clock_pin eq "" || $output_pin eq ""} {
    puts "FAIL no clock or output pin on $enable_name"
    exit 1
  }

  # core-clock registers whose clear pin the lane enable drives, which no timing analysis of the flow or the
  # sign-off follows through to the registers that sample them
  set reached {}
  set fanout {}
  foreach pin [fanout_endpoints $output_pin] {
    dict set fanout [get_full_name $pin] 1
  }
  foreach pin $core_clears {
    if {[dict exists $fanout [get_full_name $pin]]} {
      lappend reached $pin
    }
  }
  set key "lane_reset/$instance/clear_pins/$flat_corner"
  if {[llength $reached] == 0} {
    verdict_line $key "none of the core clocks' clear pins follows $enable_name" pass
  } else {
    # the paths through those clears, timed here as paths of the core clock
    time_clear_arcs 1
    set worst ""
    set ends 0
    foreach side {max min} {
      foreach path [find_timing_paths -from $clock_pin -through $reached -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[clear_pin [get_property $path endpoint]]} {
          continue
        }
        incr ends
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    time_clear_arcs 0
    set text [format "%d clear pins of core-clock registers follow %s, %d path ends behind them, worst slack %s" \
      [llength $reached] $enable_name $ends [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
    verdict_line $key $text fail
  }

  # the lane enable's own paths, the lane's clear among them, timed at both edges
  foreach {check side} {setup max hold min} {
    set key "lane_reset/$instance/$check/$flat_corner"
    set paths [find_timing_paths -from $clock_pin -path_delay $side -group_path_count 1]
    if {[llength $paths] == 0} {
      verdict_line $key "no timed path from $enable_name" fail
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    verdict_line $key [format "worst slack %.3f at %s" $slack $endpoint] [expr {$slack < 0 ? "fail" : "pass"}]
  }

  # the lane side's clear reaches the core side's synchronizers only through the lane clock's registers. the
  # core side holds them cleared while the enable is low, at least two core cycles, so the fall must arrive
  # before the third edge after it.
  time_clear_arcs 1
  set worst ""
  set worst_end ""
  foreach path [find_timing_paths -from $clock_pin -through $lane_clears -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set endpoint [get_property $path endpoint]
    if {[clear_pin $endpoint] || ![dict exists $core_cells [get_full_name [$endpoint instance]]]} {
      continue
    }
    set slack [expr {[get_property $path slack] + 2 * $period}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end [get_full_name $endpoint]
    }
  }
  time_clear_arcs 0
  set key "lane_reset/$instance/lane_side/$flat_corner"
  if {$worst eq ""} {
    verdict_line $key "no core-clock register behind the lane side's clear" pass
  } else {
    verdict_line $key [format "slack %.3f against three core periods at %s" $worst $worst_end] \
      [expr {$worst < 0 ? "fail" : "pass"}]
  }
}
close $handle

if {$failed} {
  puts "FAIL lane reset timing $flat_corner"
  exit 1
}
puts "PASS lane reset timing $flat_corner"
