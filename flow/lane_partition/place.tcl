source flow/lane_partition/setup.tcl

load_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer at every port that switches
buffer_ports -inputs -outputs

# lane path, fixed in the columns above the lane pins so that its capture timing is set by script
proc row_orient {y} {
  foreach row [[block] getRows] {
    if {[lindex [$row getOrigin] 1] == [database_units $y]} {
      return [$row getOrient]
    }
  }
  error "no row at y = $y"
}

proc fix_cell {inst x_centre row} {
  global row_height core_inset
  set y [expr {$core_inset + $row * $row_height}]
  set width [microns [[$inst getMaster] getWidth]]
  set x [expr {round(($x_centre - $width / 2.0) / 0.48) * 0.48}]
  place_inst -name [$inst getName] -location [list $x $y] -orientation [row_orient $y] -status FIRM
}

# loads of a net, seen through buffers
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      lappend loads [list $inst A]
      foreach load [net_loads [[$inst findITerm X] getNet]] {
        lappend loads $load
      }
    } else {
      lappend loads [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

set index 0
set fixed 0
foreach port $lane_columns {
  set x [lane_column_centre $index]
  incr index
  set net [[[block] findBTerm $port] getNet]
  set row 0
  foreach load [net_loads $net] {
    lassign $load inst pin
    set master [[$inst getMaster] getName]
    if {$port eq "lclk" && ![string match "sg13g2_mux2_*" $master] && ![string match "sg13g2_buf_*" $master]} {
      continue
    }
    fix_cell $inst $x $row
    incr row
    incr fixed
  }
}

# the lclk inverter for the falling-edge capture flops sits beside the clock mux
set lclk_index [lsearch $lane_columns lclk]
foreach load [net_loads [[[block] findBTerm lclk] getNet]] {
  lassign $load inst pin
  if {![string match "sg13g2_mux2_*" [[$inst getMaster] getName]]} {
    continue
  }
  set row 2
  foreach clock_load [net_loads [[$inst findITerm X] getNet]] {
    lassign $clock_load clock_inst clock_pin
    if {[string match "sg13g2_inv_*" [[$clock_inst getMaster] getName]]} {
      fix_cell $clock_inst [lane_column_centre $lclk_index] $row
      incr row
      incr fixed
    }
  }
}
puts "lane path: $fixed cells fixed"

# first placement, for the chain order
global_placement -density $place_density
set stitched [scan_stitch $scan_chains scan_in scan_out $scan_row_pitch $lockup_master $tie_high_master $flow_build/scan_chains.txt]
puts "scan: [lindex $stitched 0] flops in $scan_chains chains, [lindex $stitched 1] lockup latches"
global_connect

# timing-driven placement of the stitched netlist
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

report_stage_summary place
report_wns
report_tns
save_stage place 1
