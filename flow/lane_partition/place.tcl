source flow/lane_partition/setup.tcl
source flow/common/spares.tcl

load_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# synthesis chose its buffers before the cells had places, so they go, and repair buffers the placed nets again
remove_buffers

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

# partial blockages over the two bands during global placement, so that the bands hold at most about the average
# density and the logic columns between the srams take their share (floorplan documents, section Bands and columns);
# they are removed before the spare groups and legalization
set sram_box [[lindex [instances_of_master $sram_master] 0] getBBox]
set core_box [[block] getCoreArea]
set band_blockages {}
foreach {y0 y1} [list [$core_box yMin] [$sram_box yMin] [$sram_box yMax] [$core_box yMax]] {
  set blockage [odb::dbBlockage_create [block] [$core_box xMin] $y0 [$core_box xMax] $y1]
  $blockage setMaxDensity $band_max_density
  lappend band_blockages $blockage
}

# first placement, for the chain order
global_placement -density $place_density
set stitched [scan_stitch $scan_chains scan_in scan_out $scan_row_pitch $lockup_master $tie_high_master \
  $flow_build/scan_chains_place.txt]
file copy -force $flow_build/scan_chains_place.txt $flow_build/scan_chains.txt
puts "scan: [lindex $stitched 0] flops in $scan_chains chains, [lindex $stitched 1] lockup latches"
puts "scan: [rename_port_named_nets] nets renamed that kept the name of a port"
global_connect

# timing-driven placement of the stitched netlist. its own repair passes buffer nets on the rough placement of the
# early iterations and keep those buffers, so it only weights nets here, and repair runs on the legal placement.
# the scan enable and scan mode nets are under case analysis in both modes and get their fanout trees there too.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}

# spare groups on their grid, fixed before the rest is legalized around them
lassign [place_spare_groups $spare_pitch $spare_units $spare_dense_share $spare_mix $spare_width $spare_high_pins \
  $spare_tie_fanout] spare_groups spare_cells spare_area
puts [format "spares: %d groups, %d cells, %.0f um2" $spare_groups $spare_cells $spare_area]
global_connect

detailed_placement
estimate_parasitics -placement
repair_design {*}[tool_options repair_case_ports]
set shared [share_macro_ties 8 40.0]
puts "ties: $shared tie cells of memory pins shared with a neighbour"
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

report_stage_summary place
report_wns
report_tns
save_stage place 1
