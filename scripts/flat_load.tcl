proc flat_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  puts "FAIL $name is not set"
  exit 1
}

proc flat_require {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "FAIL missing or empty input $path"
    exit 1
  }
  return $path
}

set flat_top [flat_env FLAT_TOP]
set flat_mode [flat_env FLAT_MODE]
set flat_corner [flat_env FLAT_CORNER]
set flat_instances [flat_env FLAT_INSTANCES "u_lane0 u_lane1 u_lane2 u_lane3"]
set flat_estimate [flat_env FLAT_ESTIMATE 0]

foreach lib [flat_env FLAT_LIBS] {
  read_liberty [flat_require $lib]
}
foreach netlist [flat_env FLAT_NETLISTS] {
  read_verilog [flat_require $netlist]
}
link_design $flat_top

# parasitics, or none when the figures are only an estimate
set flat_top_spef [flat_env FLAT_TOP_SPEF none]
set flat_part_spef [flat_env FLAT_PART_SPEF none]
if {$flat_top_spef eq "none" || $flat_part_spef eq "none"} {
  if {!$flat_estimate} {
    puts "FAIL no parasitics given for $flat_corner, and FLAT_ESTIMATE is not set"
    exit 1
  }
  puts "note: no parasitics, so every figure below is an estimate"
} else {
  read_spef [flat_require $flat_top_spef]
  foreach instance $flat_instances {
    if {[get_cells -quiet $instance] eq ""} {
      puts "FAIL no instance $instance in $flat_top"
      exit 1
    }
    read_spef -path $instance [flat_require $flat_part_spef]
  }
}

# a built tree is timed propagated, and the port budgets then follow its mean arrival
if {!$flat_estimate} {
  set ::clock_tree_built 1
}
foreach sdc [flat_env FLAT_SDC] {
  read_sdc [flat_require $sdc]
}
if {!$flat_estimate} {
  set_propagated_clock [all_clocks]

  # the sdc's loads are only seen on nets whose parasitics are read after them
  read_spef $flat_top_spef
  foreach instance $flat_instances {
    read_spef -path $instance $flat_part_spef
  }
}

# rows of the pending list, matched as glob patterns
set flat_pending {}
set pending_file [flat_env FLAT_PENDING signoff/pending]
if {[file exists $pending_file]} {
  set handle [open $pending_file r]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first ":" $key] < 0} {
      lappend flat_pending $key
    }
  }
  close $handle
}

proc flat_is_pending {key} {
  foreach pattern $::flat_pending {
    if {[string match $pattern $key]} {
      return 1
    }
  }
  return 0
}

# delay in ns from the start of the worst path into a pin, for one transition at the pin
proc path_delay {pin transition side} {
  set worst ""
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    set delay [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
    if {$worst eq "" || ($side eq "max" ? $delay > $worst : $delay < $worst)} {
      set worst $delay
    }
  }
  return $worst
}

# instance that holds a pin, as the partition copy it sits in or top
proc flat_level {pin} {
  set name [get_full_name $pin]
  foreach instance $::flat_instances {
    if {[string match "$instance/*" $name]} {
      return $instance
    }
  }
  return top
}
