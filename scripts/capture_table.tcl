source [file dirname [info script]]/flat_load.tcl

set lanes [flat_env CAPTURE_LANES "0 1 2 3"]
set data_ports [flat_env CAPTURE_DATA_PORTS "lane%d_data* lane%d_frame"]
set clock_port [flat_env CAPTURE_CLOCK_PORT "lclk%d"]
set window_limit [flat_env CAPTURE_WINDOW_MAX 0.8]
set spread_limit [flat_env CAPTURE_SPREAD_MAX 0.3]
set insertion_limit [flat_env CAPTURE_INSERTION_MAX 2.7]
set skip_cells [flat_env CAPTURE_SKIP_CELLS "RM_IHPSG13_*"]

set rows [flat_env FLAT_REPORT]
file mkdir [file dirname $rows]
set handle [open $rows w]
set failed 0

# rows for each bit and edge, and each lane's insertion, when a detail file is asked for
set detail ""
if {[info exists ::env(CAPTURE_DETAIL)] && $::env(CAPTURE_DETAIL) ne ""} {
  file mkdir [file dirname $::env(CAPTURE_DETAIL)]
  set detail [open $::env(CAPTURE_DETAIL) w]
}

# edge of the lane clock that a clock pin's rising arrival comes from
proc capture_edge {clock_pin} {
  foreach vertex [$clock_pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path ne "NULL" && $path ne "" && [regexp {\S+ ([v^]) \(clock} [$path tag] -> mark]} {
      return [expr {$mark eq "^" ? "rise" : "fall"}]
    }
  }
  return ""
}

foreach lane $lanes {
  set ports [get_ports [string map [list %d $lane] $data_ports]]
  set clock [get_ports [string map [list %d $lane] $clock_port]]
  if {[llength $ports] == 0 || [llength $clock] == 0} {
    puts "FAIL lane $lane has no data or clock port"
    exit 1
  }
  set clock_name [get_full_name $clock]

  # data from each port to its capture flops, late, against the lane clock at the same flop
  set skews {}
  set data_delays {}
  set clock_delays {}
  foreach port $ports {
    set port_name [get_full_name $port]
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set flops 0
    foreach end $ends {
      set pin [$end pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set data ""
      foreach transition {rise fall} {
        set delay [path_delay $pin $transition max]
        if {$delay ne "" && ($data eq "" || $delay > $data)} {
          set data $delay
        }
      }
      set clock_pins [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"]
      if {[llength $clock_pins] != 1} {
        puts "FAIL no single clock pin on the capture flop of [get_full_name $pin]"
        exit 1
      }
      set latency [path_delay [lindex $clock_pins 0] rise max]
      set edge [capture_edge [lindex $clock_pins 0]]
      if {$data eq "" || $latency eq "" || $edge eq ""} {
        puts "FAIL no data or clock arrival at the capture flop of [get_full_name $pin]"
        exit 1
      }
      lappend data_delays $data
      lappend clock_delays $latency
      lappend skews [expr {$data - $latency}]
      incr flops
      if {$detail ne ""} {
        puts $detail [format "bit %s %s %s %s %.3f %.3f %.3f %s" $lane $flat_corner $port_name $edge $data $latency \
          [expr {$data - $latency}] [get_full_name [$pin instance]]]
      }
    }
    if {$flops == 0} {
      puts "FAIL $port_name reaches no capture flop"
      exit 1
    }
  }

  # insertion of the lane clock, over every register it reaches
  set insertion 0.0
  set registers 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -edge_triggered -clock_pins] {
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
    set insertion [expr {max($insertion, $latency)}]
    incr registers
  }
  if {$registers == 0} {
    puts "FAIL no register on $clock_name"
    exit 1
  }

  set low [tcl::mathfunc::min {*}$skews]
  set high [tcl::mathfunc::max {*}$skews]
  set window [expr {max(abs($low), abs($high))}]
  set spread [expr {$high - $low}]
  set key "capture_table/lane$lane/$flat_corner"
  set verdict pass
  if {$window > $window_limit || $spread > $spread_limit || $insertion > $insertion_limit} {
    set verdict [expr {[flat_is_pending $key] ? "pending" : "fail"}]
  }
  if {$verdict eq "fail"} {
    set failed 1
  }
  if {$flat_estimate} {
    append verdict " (estimate)"
  }
  set row [format "%-6s %-6s %6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f  %s" $lane $flat_corner [llength $skews] \
    [tcl::mathfunc::min {*}$data_delays] [tcl::mathfunc::max {*}$data_delays] \
    [tcl::mathfunc::min {*}$clock_delays] [tcl::mathfunc::max {*}$clock_delays] $low $high $spread $verdict]
  puts $handle $row
  if {$detail ne ""} {
    puts $detail [format "lane %s %s %d %.3f %.3f %.3f %d %.3f %s" $lane $flat_corner [llength $skews] $window $spread \
      $insertion $registers [tcl::mathfunc::min {*}$clock_delays] $verdict]
  }
  puts "$key window [format %.3f $window] spread [format %.3f $spread] insertion [format %.3f $insertion] $verdict"
}
close $handle
if {$detail ne ""} {
  close $detail
}

if {$failed} {
  puts "FAIL capture table $flat_corner, limits $window_limit ns window, $spread_limit ns spread and\
    $insertion_limit ns lane-clock insertion"
  exit 1
}
puts "PASS capture table $flat_corner"
