source flow/event_select/setup.tcl

load_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, for the chain order
global_placement -density $place_density
set stitched [scan_stitch $scan_chains scan_in scan_out $scan_row_pitch $lockup_master $tie_high_master $flow_build/scan_chains.txt]
puts "scan: [lindex $stitched 0] flops in $scan_chains chains, [lindex $stitched 1] lockup latches"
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
