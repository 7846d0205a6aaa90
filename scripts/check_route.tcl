source flow/$::env(FLOW_LEVEL)/setup.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1

set check_out $::env(CHECK_OUT)
file mkdir $check_out
set constraints_dir [expr {[info exists ::env(CHECK_CONSTRAINTS)] ? $::env(CHECK_CONSTRAINTS) : "constraints/$flow_level"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set drc_report $::env(CHECK_DRC_REPORT)

# rows of the pending list whose keys belong to this check
set pending {}
if {![file exists $pending_file]} {
  error "no pending list $pending_file"
}
set handle [open $pending_file r]
foreach line [split [read $handle] "\n"] {
  set key [lindex [split [string trim $line]] 0]
  if {[string match "route_check/$flow_level/*" $key]} {
    dict set pending $key 0
  }
}
close $handle

set passed 0
set failed 0
set listed 0
proc judge {key message} {
  global pending failed listed
  dict for {pattern uses} $pending {
    if {[string match $pattern $key]} {
      dict incr pending $pattern
      puts "PENDING $key $message"
      incr listed
      return
    }
  }
  puts "FAIL $key $message"
  incr failed
}
proc pass {key message} {
  global passed
  puts "PASS $key $message"
  incr passed
}

# every mode of the level, functional first so that it keeps the session's slow and fast scenes
set modes {}
foreach file [lsort [glob -nocomplain $constraints_dir/*.sdc]] {
  lappend modes [file rootname [file tail $file]]
}
if {"func" in $modes} {
  set modes [concat func [lsearch -all -inline -not -exact $modes func]]
}
if {![llength $modes]} {
  error "no mode constraints in $constraints_dir"
}
set scenes {}
foreach mode $modes {
  set_mode $mode
  if {$mode eq [lindex $modes 0]} {
    dict set scenes $mode {slow slow fast fast}
  } else {
    define_scene ${mode}_slow -mode $mode -liberty $::env(FLOW_SLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FLOW_FAST_LIBS)
    dict set scenes $mode [list slow ${mode}_slow fast ${mode}_fast]
  }

  # constraints that match nothing, and commands that fail
  set key route_check/$flow_level/sdc/$mode
  set faults 0
  with_output_to_variable text {
    set read_failed [catch {read_sdc -mode $mode $constraints_dir/$mode.sdc} read_error]
  }
  foreach line [split $text "\n"] {
    if {[regexp {^\[ERROR } $line] ||
        [regexp {^\[WARNING [A-Z]+-[0-9]+\] .*(not found|does nothing|matches nothing|no .* is named|is empty)} $line]} {
      judge $key $line
      incr faults
    } elseif {[regexp {^\[WARNING } $line]} {
      puts "NOTE $key $line"
    }
  }
  if {$read_failed} {
    judge $key "read stopped: $read_error"
    incr faults
  }
  if {!$faults} {
    pass $key "read without unmatched objects"
  }
}
source $flow_platform/setRC.tcl
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# parasitics of the routed wires. a layout with shorts extracts nothing, and its slack then counts as failed.
set key route_check/$flow_level/parasitics
set extracted [expr {![catch {
  extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
  write_spef $check_out/routed.spef
  read_spef $check_out/routed.spef
} extract_error]}]
if {$extracted} {
  pass $key "extracted"
} else {
  judge $key "extraction failed: $extract_error"
}

# endpoints without a check, unclocked registers, loops, stray generated clocks
foreach mode $modes {
  set_mode $mode
  set key route_check/$flow_level/constrained/$mode
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  }
  set faults 0
  set kind ""
  set items 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq "" || [string match {\[INFO *} $line]} {
      continue
    }
    if {[string match {\[WARNING *} $line]} {
      puts "NOTE $key $line"
      continue
    }
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*)\.$} $line -> count description]} {
      if {$kind ne "" && !$items} {
        judge $key "$kind"
        incr faults
      }
      set kind $description
      set items 0
    } elseif {$kind ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
      judge $key/$item "$kind"
      incr items
      incr faults
    } else {
      judge $key "unread line of the setup check: $line"
      incr faults
    }
  }
  if {$kind ne "" && !$items} {
    judge $key "$kind"
    incr faults
  }
  if {!$faults} {
    pass $key "every endpoint constrained"
  }
}

# slack of each mode at both corners, setup and hold
set no_path 1e29
foreach mode $modes {
  set_mode $mode
  foreach corner {slow fast} {
    set scene [dict get $scenes $mode $corner]
    foreach {check side} {setup max hold min} {
      set key route_check/$flow_level/$check/$mode/$corner
      if {!$extracted} {
        judge $key "not timed without parasitics"
        continue
      }
      set slack [worst_slack -$side -scene $scene]
      if {$slack >= $no_path} {
        judge $key "no timed path"
      } elseif {$slack < 0} {
        judge $key [format "worst slack %.3f ns" $slack]
      } else {
        pass $key [format "worst slack %.3f ns" $slack]
      }
    }
  }
}

# placement legality
set key route_check/$flow_level/placement
with_output_to_variable text {
  set placement_failed [catch {check_placement -verbose -report_file_name $check_out/placement.rpt} placement_error]
}
if {$placement_failed} {
  judge $key "illegal placement: $placement_error"
  foreach line [split [string trim $text] "\n"] {
    puts "  $line"
  }
} else {
  pass $key "legal"
}

# macros placed inside the core and clear of each other
set core [[block] getCoreArea]
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults 0
foreach inst $macros {
  set key route_check/$flow_level/macro/[$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    judge $key "is not placed"
    incr faults
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    judge $key [format "reaches outside the core (%.2f %.2f %.2f %.2f)" \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    incr faults
  }
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      judge $key "overlaps [$other getName]"
      incr faults
    }
  }
}
if {![llength $macros]} {
  judge route_check/$flow_level/macro "no macro in the design"
} elseif {!$faults} {
  pass route_check/$flow_level/macro "[llength $macros] macros inside the core, none overlapping"
}

# supply grids joined, and every supply pin on a net
set supplies {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
  }
}
if {![llength $supplies]} {
  judge route_check/$flow_level/supply "no supply net"
}
foreach net $supplies {
  set name [$net getName]
  set key route_check/$flow_level/supply/$name
  with_output_to_variable text {
    set grid_failed [catch {check_power_grid -net $name -error_file $check_out/power_grid_$name.rpt} grid_result]
  }
  if {$grid_failed || $grid_result != 1} {
    judge $key "grid not connected: [string trim $grid_result]"
  } else {
    pass $key "grid connected"
  }
}
set unconnected 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      judge route_check/$flow_level/supply/[$inst getName]/[[$iterm getMTerm] getName] "supply pin on no net"
      incr unconnected
    }
  }
}
if {!$unconnected} {
  pass route_check/$flow_level/supply_pins "every supply pin on a net"
}

# signal nets with two or more pins and no wire
set unrouted 0
set routed 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    judge route_check/$flow_level/unrouted/[$net getName] "has pins but no wire"
    incr unrouted
  } else {
    incr routed
  }
}
if {!$unrouted} {
  pass route_check/$flow_level/unrouted "$routed nets routed"
}

# violations in the router's report
set key route_check/$flow_level/drc
if {![file exists $drc_report]} {
  judge $key "no router report $drc_report"
} else {
  set handle [open $drc_report r]
  set lines [split [read $handle] "\n"]
  close $handle
  set violations 0
  set type ""
  set where ""
  foreach line [concat $lines [list "violation type: end"]] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.*)$} $line -> next_type]} {
      if {$type ne ""} {
        judge $key/$type $where
        incr violations
      }
      set type $next_type
      set where ""
    } elseif {$type ne "" && [regexp {^\s+bbox = (.*)$} $line -> box]} {
      set where $box
    } elseif {$type eq "" || ![regexp {^\s+\S} $line]} {
      judge $key "unread line in $drc_report: $line"
      incr violations
    }
  }
  if {!$violations} {
    pass $key "no violation in $drc_report"
  }
}

# pending rows of this level that no failure needs any more
dict for {pattern uses} $pending {
  if {!$uses} {
    judge route_check/$flow_level/pending "row $pattern matches no failure and must be removed"
  }
}

if {$failed} {
  puts "FAIL route check $flow_level: $failed failed, $listed pending, $passed passed"
  exit 1
}
puts "PASS route check $flow_level: $failed failed, $listed pending, $passed passed"
