set level $::env(VIEW_LEVEL)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set model $::env(VIEW_OUT)
set_thread_count $::env(FLOW_THREADS)

# this corner's libraries alone, because a second corner in the session leaks its clock-to-output into this one
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(VIEW_DB)

# the model counts an input's driving cell into every arc, so the mode's constraints are read without it
set constraints $::env(VIEW_WORK)/[file rootname [file tail $model]].sdc
file mkdir $::env(VIEW_WORK)
set input [open $::env(VIEW_SDC) r]
set output [open $constraints w]
foreach line [split [read $input] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $output $line
  }
}
close $input
close $output

set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -corner $corner -library_name ${level}_${mode}_$corner $model.new
file rename -force $model.new $model
puts "PASS views model $level $mode $corner"
