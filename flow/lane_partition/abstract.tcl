set view $::env(FLOW_VIEW)
set source_stage $::env(FLOW_VIEW_SOURCE)
set flow_build $::env(FLOW_BUILD)
set flow_top $::env(FLOW_TOP)
set flow_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(FLOW_THREADS)

# abstract: outline, pins and every layer in use blocked over the die
if {$view eq "lef"} {
  read_db $flow_build/$source_stage.odb
  write_abstract_lef -bloat_occupied_layers $flow_build/$flow_top.lef.new

  # the via pads of the edge rails reach past the die, which the bloated obstruction copies. they belong to the supply
  # pins, which keep them, so the obstruction is cut back to the die once nothing else lies outside it.
  set block [[[ord::get_db] getChip] getBlock]
  set die [$block getDieArea]
  set outside {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMin] < [$die xMin] || [$shape yMin] < [$die yMin] || [$shape xMax] > [$die xMax] || [$shape yMax] > [$die yMax]} {
          if {[$net getSigType] ni {POWER GROUND}} {
            error "[$net getName] has a shape outside the die"
          }
          lappend outside [$net getName]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "[$inst getName] lies outside the die"
    }
  }
  puts "abstract: [llength $outside] supply shapes of [lsort -unique $outside] reach past the die"
  set units [$block getDbUnitsPerMicron]
  set width [expr {double([$die xMax]) / $units}]
  set height [expr {double([$die yMax]) / $units}]
  set handle [open $flow_build/$flow_top.lef.new r]
  set lines [split [read $handle] "\n"]
  close $handle
  set handle [open $flow_build/$flow_top.lef.new w]
  set in_obstruction 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
      set line [format "%s %g %g %g %g ;" $head [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] \
        [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
    }
    puts $handle $line
  }
  close $handle
  file rename -force $flow_build/$flow_top.lef.new $flow_build/$flow_top.lef
  exit
}

# timing model: this corner's libraries alone, because a second corner in the session leaks its clock-to-output
# into this one
if {$source_stage in {floorplan pdn}} {
  error "a timing model needs a placed database, not $source_stage"
}
define_corners $view
foreach lib $::env(FLOW_VIEW_LIBS) {
  read_liberty -corner $view $lib
}
read_db $flow_build/$source_stage.odb

# the model counts an input's driving cell into every arc, so the functional constraints are read without it
set constraints $flow_build/views/${view}_func.sdc
file mkdir [file dirname $constraints]
set input [open $::env(FLOW_SDC_FUNC) r]
set output [open $constraints w]
foreach line [split [read $input] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $output $line
  }
}
close $input
close $output

set built [expr {$source_stage ni {floorplan pdn place}}]
set ::clock_tree_built $built
read_sdc $constraints
source $flow_platform/setRC.tcl
if {$built} {
  set_propagated_clock [all_clocks]
}
if {$source_stage eq "route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $view -library_name ${flow_top}_$view $flow_build/${flow_top}_$view.lib.new
file rename -force $flow_build/${flow_top}_$view.lib.new $flow_build/${flow_top}_$view.lib
