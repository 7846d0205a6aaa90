source flow/lane_partition/setup.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# the scan chain ends took over the scan output ports after placement, so those ports get their buffers back. a
# repair buffer in front of a port does not count, because a later repair may remove it, and the port buffers are
# kept from repair, which took scan_in[0]'s for a setup fix and left the port on the flop.
set db [ord::get_db]
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_name [[$driver getInst] getName]
  if {([string match "output*" $driver_name] || [string match "port_buffer_*" $driver_name]) &&
      [llength [$net getITerms]] == 1} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create [block] [$db findMaster sg13g2_buf_2] port_buffer_$name]
  set port_net [odb::dbNet_create [block] port_net_$name]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [database_units [expr {2 * $row_height}]]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "port buffer added on [$bterm getName]"
}

# the chain heads took over the scan input ports in the same way, and a repair buffer does not count here either
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || ![string match "scan_in*" [$bterm getName]]} {
    continue
  }
  set loads [$net getITerms]
  set load_name [expr {[llength $loads] == 1 ? [[[lindex $loads 0] getInst] getName] : ""}]
  if {[string match "input*" $load_name] || [string match "port_buffer_*" $load_name]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create [block] [$db findMaster sg13g2_buf_2] port_buffer_$name]
  set chain_net [odb::dbNet_create [block] chain_net_$name]
  foreach load $loads {
    $load disconnect
    $load connect $chain_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $chain_net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [database_units [expr {2 * $row_height}]]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  puts "port buffer added on [$bterm getName]"
}

# the srams leave the tree while it is built, so that the builder does not balance them against the registers
set srams [instances_of_master $sram_master]
foreach sram $srams {
  [$sram findITerm A_CLK] disconnect
}

# trees of clk_core and lclk, held to the cells' fanout limit of 8
set cts_cluster_size 8
# leaves aim at 0.18 ns at the slow corner, under the sign-off's 150 ps at typical (Clock tree, section Design values)
set cts_leaf_slew 0.18
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers \
  {*}[tool_options tree_leaf_slew $cts_leaf_slew]

# clock gate of the flops that capture an sram's read data, traced from the read data through the tree's buffers
proc capture_gate {sram} {
  set loads {}
  foreach output [$sram getITerms] {
    if {[string match "A_DOUT*" [[$output getMTerm] getName]] && [$output getNet] ne "NULL"} {
      lappend loads {*}[[$output getNet] getITerms]
    }
  }
  foreach iterm $loads {
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {![$iterm isInputSignal] || $clock_pin eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_*lgcp_*" $master]} {
        return $inst
      }
      if {![string match "sg13g2_buf_*" $master]} {
        break
      }
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
  }
  error "no capture gate found for [$sram getName]"
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# each sram gets a buffer of its own on the clock net of its capture gate, or the nearest net above it with
# room under the fanout limit. it is then clocked with that gate, ahead of the registers behind it, which adds
# margin to the read path and to the sram's long input hold, and costs only on the input setup, which is
# negative.
set index 0
foreach sram $srams {
  set gate [capture_gate $sram]
  set net [[$gate findITerm CLK] getNet]
  while {[input_count $net] >= $cts_cluster_size} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create [block] [$db findMaster sg13g2_buf_4] sram_clock_buffer_$index]
  set sram_net [odb::dbNet_create [block] sram_clock_$index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $sram_net
  [$sram findITerm A_CLK] connect $sram_net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}

# lane data delayed towards the lane clock's insertion, so that each capture flop sees its data close to its
# clock edge. the same cells stand in every column, above the capture flops, so the spread stays small. in the
# scan modes the lane clock may come up to 0.95 ns later than the clk_core side, and the hold repair adds one more
# cell on each port net, ahead of the chain, which is why the chain keeps only its short cells.
set lane_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
set lane_delay_first_row 3
proc row_orient {y} {
  foreach row [[block] getRows] {
    if {[lindex [$row getOrigin] 1] == [database_units $y]} {
      return [$row getOrient]
    }
  }
  error "no row at y = $y"
}
set index 0
foreach port $lane_columns {
  set column [lane_column_centre $index]
  incr index
  if {$port eq "lclk"} {
    continue
  }
  set port_buffer [[lindex [[[[block] findBTerm $port] getNet] getITerms] 0] getInst]
  set net [[$port_buffer findITerm X] getNet]
  set row $lane_delay_first_row
  foreach cell $lane_delay_cells {
    set delay [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name lane_delay \
      -net_name lane_delayed]
    set inst [[block] findInst [get_name $delay]]
    set width [microns [[$inst getMaster] getWidth]]
    set y [expr {$core_inset + $row * $row_height}]
    set x [expr {round(($column - $width / 2.0) / 0.48) * 0.48}]
    place_inst -name [$inst getName] -location [list $x $y] -orientation [row_orient $y] -status FIRM
    lappend lane_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm X] getNet] getName]
    incr row
  }
}
global_connect
detailed_placement

# the repairs leave the lane data nets behind the port buffer as placed. a hold cell that a scan mode asks for on
# one edge's flops would shift that edge's window in the functional mode by its whole delay, so hold is repaired
# on the port net alone, ahead of both edges' flops.
set_dont_touch [get_nets [lsort -unique $lane_nets]]

# scan chains stitched again by leaf, now that the leaves are known
lassign [scan_reorder $scan_chains scan_in scan_out $flow_build/scan_chains.txt] hops shared
puts "scan: $shared of $hops shift paths between flops on one leaf"
global_connect
detailed_placement

# port budgets follow the tree, so the constraints are read again with its latency
set ::clock_tree_built 1
read_all_modes
estimate_parasitics -placement

# setup at the slow corner, and hold at both corners in both modes where it fails on the placement estimate. the
# margin for the wires to come is added on the global routes, where its size was measured.
set hold_margin 0.0
repair_design
repair_timing -setup
repair_hold_to_margin $hold_margin $::hold_uncertainty $partition_modes
detailed_placement
check_placement
write_hold_slacks $flow_reports/hold_placement.txt {func fast scan_shift scan_shift_fast} 0.5

estimate_parasitics -placement
report_clock_skew
report_wns
report_tns
report_worst_slack -min
report_stage_summary cts
save_stage cts
