set flow_level $::env(FLOW_LEVEL)
set flow_stage $::env(FLOW_STAGE)
set flow_top $::env(FLOW_TOP)
set flow_build $::env(FLOW_BUILD)
set flow_reports $flow_build/reports
set flow_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $flow_reports

# corners: slow for setup, fast for hold
define_corners slow fast
foreach lib $::env(FLOW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}

set_thread_count $::env(FLOW_THREADS)

# hold uncertainty of every clock in the constraints of both levels
set hold_uncertainty 0.05
source $::env(FLOW_TOOL_OPTIONS)

source [file dirname [info script]]/procs.tcl
