source flow/event_select/setup.tcl
source flow/common/spares.tcl

load_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# synthesis chose its buffers before the cells had places, so they go, and repair buffers the placed nets again
remove_buffers

# first placement, for the chain order
global_placement -density $place_density
set stitched [scan_stitch $scan_chains scan_in scan_out $scan_row_pitch $lockup_master $tie_high_master \
  $flow_build/scan_chains_place.txt]
file copy -force $flow_build/scan_chains_place.txt $flow_build/scan_chains.txt
puts "scan: [lindex $stitched 0] flops in $scan_chains chains, [lindex $stitched 1] lockup latches"
puts "scan: [rename_port_named_nets] nets renamed that kept the name of a port"
global_connect

# a buffer at every port that switches, the scan ports of the chains included
buffer_ports -inputs -outputs

# lane port buffers fixed in the strip, right above their pins, so every lane sees the same wires
proc port_buffers {port} {
  set buffers {}
  set net [[[block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

set lane_row $core_bottom
set fixed 0
foreach lane {0 1 2 3} {
  foreach port [concat [bus_ports "lane${lane}_data*"] [list lane${lane}_frame lclk$lane]] {
    set pin [[[block] findBTerm $port] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach inst [port_buffers $port] {
      set width [[$inst getMaster] getWidth]
      set x [microns [expr {$pin_x - $width / 2}]]
      set x [expr {round($x / 0.48) * 0.48}]
      place_inst -name [$inst getName] -location [list $x $lane_row] -orientation [row_orient $lane_row] -status FIRM
      incr fixed
    }
  }
}
puts "lane ports: $fixed buffers fixed"

# the rest of the first strip row is closed, so no logic of the band lands under the partitions
set lane_row_db [database_units $lane_row]
set edges [list 0]
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] == $lane_row_db && [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend edges [$box xMin] [$box xMax]
  }
}
lappend edges [database_units $die_width]
set edges [lsort -integer $edges]
foreach {west east} $edges {
  if {$east > $west} {
    odb::dbBlockage_create [block] $west $lane_row_db $east [expr {$lane_row_db + [database_units $row_height]}]
  }
}

# timing-driven placement of the stitched netlist. its own repair passes buffer nets on the rough placement of the
# early iterations and keep those buffers, so it only weights nets here, and repair runs on the legal placement.
# the scan enable and scan mode nets are under case analysis in both modes and get their fanout trees there too.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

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
