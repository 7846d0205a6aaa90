source [file dirname [info script]]/flat_load.tcl

set lanes [flat_env CAPTURE_LANES "0 1 2 3"]
set data_ports [flat_env CAPTURE_DATA_PORTS "lane%d_data* lane%d_frame"]
set clock_port [flat_env CAPTURE_CLOCK_PORT "lclk%d"]
set window_limit [flat_env CAPTURE_WINDOW_MAX 0.8]
set spread_limit [flat_env CAPTURE_SPREAD_MAX 0.3]

set rows [flat_env FLAT_REPORT]
file mkdir [file dirname $rows]
set handle [open $rows w]
set failed 0

foreach lane $lanes {
  set ports [get_ports [string map [list %d $lane] $data_ports]]
  set clock [get_ports [string map [list %d $lane] $clock_port]]
  if {[llength $ports] == 0 || [llength $clock] == 0} {
    puts "FAIL lane $lane has no data or clock port"
    exit 1
  }

  # data from the port to each capture flop, against the lane clock at the same flop
  set skews {}
  set data_delays {}
  set clock_delays {}
  set ends [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [$end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set path [$end path]
    set data [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
    set clock_pins [get_pins -quiet -of_objects [$pin instance] -filter "is_clock"]
    if {[llength $clock_pins] != 1} {
      puts "FAIL no single clock pin on the capture flop of [get_full_name $pin]"
      exit 1
    }
    set latency [path_delay [lindex $clock_pins 0] rise max]
    if {$latency eq ""} {
      puts "FAIL no clock arrival at the capture flop of [get_full_name $pin]"
      exit 1
    }
    lappend data_delays $data
    lappend clock_delays $latency
    lappend skews [expr {$data - $latency}]
  }
  if {[llength $skews] == 0} {
    puts "FAIL lane $lane: no capture flop found behind its ports"
    exit 1
  }

  set low [tcl::mathfunc::min {*}$skews]
  set high [tcl::mathfunc::max {*}$skews]
  set window [expr {max(abs($low), abs($high))}]
  set spread [expr {$high - $low}]
  set key "capture_table/lane$lane/$flat_corner"
  set verdict pass
  if {$window > $window_limit || $spread > $spread_limit} {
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
  puts "$key window [format %.3f $window] spread [format %.3f $spread] $verdict"
}
close $handle

if {$failed} {
  puts "FAIL capture table $flat_corner, limits $window_limit ns window and $spread_limit ns spread"
  exit 1
}
puts "PASS capture table $flat_corner"
