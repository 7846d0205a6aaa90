source flow/$::env(FLOW_LEVEL)/setup.tcl
read_db $::env(FLOW_CHECK_DB)
set ::clock_tree_built 1
read_functional_constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
set spef [file rootname $::env(FLOW_CHECK_REPORT)].spef
write_spef $spef
read_spef $spef

# a net driven by a tie cell carries no timing path
proc tied {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]}]
}

# worst hold slack of each sram input class at both corners, with the class's pins counted
set report $::env(FLOW_CHECK_REPORT)
set handle [open $report w]
set failed 0
foreach class {A_ADDR A_DIN A_BM A_MEN A_WEN A_REN} {
  set pins {}
  foreach sram [instances_of_master $sram_master] {
    foreach iterm [$sram getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[regexp "^${class}(\\\[|\$)" $name] && [$iterm getNet] ne "NULL" && ![tied [$iterm getNet]]} {
        lappend pins [get_pins [string map {[ \\[ ] \\]} [$sram getName]]/$name]
      }
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  foreach corner {slow fast} {
    set worst ""
    foreach path [find_timing_paths -to $pins -path_delay min -corner $corner -group_path_count [llength $pins] \
        -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts $handle [format "FAIL sram hold %-6s %-4s pins %4d no timed path" $class $corner [llength $pins]]
      set failed 1
      continue
    }
    set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
    if {$worst < 0} {
      set failed 1
    }
    puts $handle [format "%s sram hold %-6s %-4s pins %4d worst %.3f ns" $verdict $class $corner [llength $pins] $worst]
  }
}
close $handle
puts [exec cat $report]
if {$failed} {
  error "sram input hold fails"
}
