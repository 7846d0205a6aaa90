set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $out $reports

set_thread_count $::env(SYNTH_THREADS)

# libraries: standard cells first, since the first sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# scan flops are swapped in after the floorplan
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_IOPad*}

# registers keep their names for the equivalence check and the scan chains
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources from the file lists
proc read_file_list {list} {
  set files {}
  set includes {}
  set handle [open $list r]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
      continue
    }
    if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
      foreach part [split [string trimright $dir +] +] {
        lappend includes $part
      }
    } elseif {[regexp {^-I\s*(.*)$} $line -> dir]} {
      lappend includes $dir
    } else {
      lappend files $line
    }
  }
  close $handle
  return [list $files $includes]
}

set sources {}
set includes {}
foreach list $::env(SYNTH_FILE_LISTS) {
  lassign [read_file_list $list] files dirs
  foreach file $files {
    if {$file ni $sources} {
      lappend sources $file
    }
  }
  lappend includes {*}$dirs
}
set read_options [list -top $top]
foreach dir [lsort -unique $includes] {
  lappend read_options -include $dir
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

# constraints, which may source the sign-off helper
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# instantiated clock gates and muxes stay, also where always enabled
link_design
set kept [get_cells -hier -filter "ref_name =~ sg13g2_slgcp_* || ref_name =~ sg13g2_mux2_*"]
if {[llength $kept] > 0} {
  set_dont_touch $kept
}

synthesize -stages $out/stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $out/synth.v

# counts with and without buffers and tie cells
set total 0
set area 0.0
set buffers 0
set ties 0
set flops 0
set macros 0
set standard_area 0.0
set handle [open $reports/synth_cells.txt r]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> count cell_area cell]} {
    continue
  }
  if {$cell eq "cells"} {
    set total $count
    set area $cell_area
    continue
  }
  if {[string match "sg13g2_*" $cell]} {
    set standard_area [expr {$standard_area + $cell_area}]
  }
  if {[string match "sg13g2_buf_*" $cell]} {
    incr buffers $count
  } elseif {[string match "sg13g2_tie*" $cell]} {
    incr ties $count
  } elseif {[string match "sg13g2_df*" $cell] || [string match "sg13g2_sdf*" $cell]} {
    incr flops $count
  } elseif {[string match "RM_IHPSG13_*" $cell]} {
    incr macros $count
  }
}
close $handle
if {$total == 0} {
  error "no cell count in $reports/synth_cells.txt"
}
set handle [open $reports/synth_counts.txt w]
puts $handle "cells $total"
puts $handle "cells_without_buffers_ties [expr {$total - $buffers - $ties}]"
puts $handle "buffers $buffers"
puts $handle "ties $ties"
puts $handle "flops $flops"
puts $handle "macros $macros"
puts $handle "area_um2 $area"
puts $handle "standard_cell_area_um2 [format %.1f $standard_area]"
close $handle
