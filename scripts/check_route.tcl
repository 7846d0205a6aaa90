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
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# spare flops and clock gates. one whose every input is on a net that only a tie cell of its group drives, and
# whose outputs are open, is left out of the clock checks. one whose output is in use is checked as any other
# register, and one with open outputs and any other input fails.
proc spare_wiring {inst} {
  regexp {^spare_([^_]+)_} [$inst getName] -> group
  set used 0
  set faults {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set used 1
      }
      continue
    }
    if {$net eq "NULL"} {
      lappend faults "$pin is open"
      continue
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
    set tie 0
    if {[llength $drivers] == 1 && ![llength [$net getBTerms]]} {
      set source [lindex $drivers 0]
      set inputs 0
      foreach other [$source getITerms] {
        incr inputs [$other isInputSignal]
      }
      set tie [expr {!$inputs && [string match "spare_${group}_*" [$source getName]]}]
    }
    if {!$tie} {
      lappend faults "$pin is on [$net getName], which no tie cell of group $group alone drives"
    }
  }
  if {$used} {
    return used
  }
  if {[llength $faults]} {
    return [list faulty [join $faults "; "]]
  }
  return tied
}

set spare_tied {}
set spare_faults 0
foreach inst [[block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  if {$cell eq "" || ![get_property $cell is_sequential]} {
    continue
  }
  set wiring [spare_wiring $inst]
  if {[lindex $wiring 0] eq "tied"} {
    dict set spare_tied [$inst getName] 1
  } elseif {[lindex $wiring 0] eq "faulty"} {
    judge route_check/$flow_level/spare/[$inst getName] "has open outputs but is not tied: [lindex $wiring 1]"
    incr spare_faults
  }
}
if {!$spare_faults} {
  pass route_check/$flow_level/spare "[dict size $spare_tied] spare flops and clock gates tied with open outputs, left out of the clock checks"
}

# an input port whose net, which carries the port's name, reaches no pin
proc unread_input {name} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet $name]
  return [expr {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0}]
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
      incr items
      if {[dict exists $spare_tied [file dirname $item]]} {
        puts "NOTE $key/$item $kind, a tied spare"
        continue
      }
      if {[unread_input $item]} {
        puts "NOTE $key/$item $kind, an input port that reaches nothing, which the sign-off's structure check judges"
        continue
      }
      judge $key/$item "$kind"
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

# slack of each mode at both corners as the sign-off reads it: in the sign-off's timer, one session for each mode
# and corner, on this layout's extraction by the kit's rules. this tool's own timer counts a port's hold from the
# late clock arrival at its reference pin less the common path, 0.1 ns below the sign-off's early arrival behind a
# clock gate, and gives gates with a constant input less slew. the sign-off's timer can't read this database, so
# the layout goes to it as DEF.
set timing_out $check_out/timing
file delete -force $timing_out
file mkdir $timing_out
write_def $timing_out/layout.def
set timer $::env(CHECK_TIMER)
set timer_jobs [expr {[info exists ::env(CHECK_TIMER_JOBS)] ? $::env(CHECK_TIMER_JOBS) : 1}]

# the sign-off's slow and fast parasitics are its extraction with 12 % more and less capacitance
set corner_capacitance {slow 1.12 fast 0.88}
set corner_libraries [dict create slow $::env(FLOW_SLOW_LIBS) fast $::env(FLOW_FAST_LIBS)]

# sessions run side by side, at most timer_jobs at a time, each with its log. each writes its results, ending with
# a line done.
proc run_sessions {sessions} {
  global timer timer_jobs timing_out session_status
  set queue $sessions
  set running 0
  set results {}
  array unset session_status
  array set session_status {}
  while {[llength $queue] || $running} {
    while {[llength $queue] && $running < $timer_jobs} {
      set queue [lassign $queue name settings]
      foreach {variable value} [concat $settings [list TIMING_NAME $name TIMING_OUT $timing_out]] {
        set ::env($variable) $value
      }
      if {[catch {open |[concat $timer [list scripts/check_route_timing.tcl 2>@1]] r} channel]} {
        dict set results $name [list "failed to start: $channel"]
        continue
      }
      set log [open $timing_out/$name.log w]
      fconfigure $channel -blocking 0
      fileevent $channel readable [list session_output $name $channel $log]
      incr running
    }
    if {!$running} {
      break
    }
    vwait session_status
    foreach name [array names session_status] {
      if {[dict exists $results $name]} {
        continue
      }
      incr running -1
      set lines {}
      if {[file exists $timing_out/$name.result]} {
        set handle [open $timing_out/$name.result r]
        set lines [split [string trim [read $handle]] "\n"]
        close $handle
      }
      if {[lindex $lines end] ne "done"} {
        set lines [list "failed$session_status($name), see $timing_out/$name.log"]
      }
      dict set results $name $lines
    }
  }
  return $results
}

proc session_output {name channel log} {
  global session_status
  puts -nonewline $log [read $channel]
  if {[eof $channel]} {
    close $log
    fconfigure $channel -blocking 1
    set session_status($name) [expr {[catch {close $channel} message] ? " ($message)" : ""}]
  }
}

set key route_check/$flow_level/parasitics
set extraction [dict get [run_sessions [list extract [list TIMING_STEP extract TIMING_LEFS $::env(FLOW_LEFS) \
  TIMING_DEF $timing_out/layout.def TIMING_RULES $flow_platform/rcx_patterns.rules \
  TIMING_CAPACITANCE $corner_capacitance]]] extract]
set extracted [expr {[lindex $extraction end] eq "done"}]
if {$extracted} {
  pass $key "extracted"
} else {
  judge $key "extraction [lindex $extraction 0]"
}

set sessions {}
if {$extracted} {
  foreach mode $modes {
    foreach corner {slow fast} {
      lappend sessions ${mode}_$corner [list TIMING_STEP time TIMING_CORNER $corner \
        TIMING_LIBS [dict get $corner_libraries $corner] TIMING_SDC $constraints_dir/$mode.sdc]
    }
  }
}
set timing [run_sessions $sessions]

set no_path 1e29
foreach mode $modes {
  foreach corner {slow fast} {
    set lines [expr {[dict exists $timing ${mode}_$corner] ? [dict get $timing ${mode}_$corner] : {}}]
    set figures {}
    foreach line $lines {
      if {[regexp {^(setup|hold) (\S+)$} $line -> check slack]} {
        dict set figures $check $slack
      } elseif {[regexp {^unannotated (\S+)$} $line -> pin]} {
        judge route_check/$flow_level/parasitics/$mode/$corner "$pin drives a net without parasitics"
      } elseif {![regexp {^(unannotated drivers \d+|done)$} $line]} {
        puts "NOTE route_check/$flow_level/timing/$mode/$corner $line"
      }
    }
    foreach check {setup hold} {
      set key route_check/$flow_level/$check/$mode/$corner
      if {!$extracted} {
        judge $key "not timed without parasitics"
      } elseif {![dict exists $figures $check]} {
        judge $key "not timed: [lindex $lines 0]"
      } elseif {[set slack [dict get $figures $check]] >= $no_path} {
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
