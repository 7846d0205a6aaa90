set step $::env(TIMING_STEP)
set out $::env(TIMING_OUT)
set result [open $out/$::env(TIMING_NAME).result w]

# extraction of the layout as written by the route check, and one copy of it for each corner. the database is
# new, so its cut layers keep the technology LEF's resistance, which the platform's wire values set to a tenth.
if {$step eq "extract"} {
  foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
  }
  read_def $::env(TIMING_DEF)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(TIMING_RULES)
  write_spef $out/extracted.spef
  write_db $out/timing.odb

  # the sign-off's slow and fast parasitics differ from its extraction only in the unit of capacitance, so each
  # corner's copy gets its factor there
  foreach {corner factor} $::env(TIMING_CAPACITANCE) {
    set source [open $out/extracted.spef r]
    set target [open $out/$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)} $line -> value unit]} {
        puts $target "*C_UNIT [expr {$value * $factor}] $unit"
        set scaled 1
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
      error "no capacitance unit in $out/extracted.spef"
    }
    puts $result "spef $corner $factor"
  }
  puts $result "done"
  close $result
  exit
}

# one mode at one corner, with the parasitics read before the constraints, so that the port budgets' reference
# pins are chosen on the routed clock tree at this corner alone, as in the sign-off's sessions
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $out/timing.odb
set spef $out/$::env(TIMING_CORNER).spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# an arrival that the constraints asked for keeps each net's reduced model from before their loads, so the
# parasitics are read once more
read_spef $spef

# drivers without parasitics, less those of nets that reach nothing
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found \d+ unannotated drivers\.?\n(.*)Found \d+ partially} $text -> listed]} {
  error "unread annotation report: $text"
}
set unannotated 0
foreach name [split [string trim $listed] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      continue
    }
  }
  # a port's net carries the port's name
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      continue
    }
  }
  puts $result "unannotated $name"
  incr unannotated
}
puts $result "unannotated drivers $unannotated"
puts $result [format "setup %.6f" [worst_slack -max]]
puts $result [format "hold %.6f" [worst_slack -min]]
report_checks -path_delay max -format full_clock_expanded -fields {slew cap} -digits 4 > $out/$::env(TIMING_NAME)_setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap} -digits 4 > $out/$::env(TIMING_NAME)_hold.rpt
puts $result "done"
close $result
