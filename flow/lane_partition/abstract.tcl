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
source flow/common/procs.tcl
kit_via_resistance
if {$built} {
  set_propagated_clock [all_clocks]
}

# routed stages are extracted, with the capacitance of the corner: 12 % more at slow and 12 % less at fast
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}
if {$source_stage in {route eco final}} {
  extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
  set spef $flow_build/views/${source_stage}_$view.spef
  write_spef $spef
  set factor [dict get $corner_capacitance $view]
  if {$factor != 1.0} {
    set scaled [file rootname $spef]_scaled.spef
    puts [exec python3 scripts/scale_spef.py $spef $scaled $factor]
    set spef $scaled
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -corner $view -library_name ${flow_top}_$view $flow_build/${flow_top}_$view.lib.new
file rename -force $flow_build/${flow_top}_$view.lib.new $flow_build/${flow_top}_$view.lib
