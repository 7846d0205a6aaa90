source flow/$::env(FLOW_LEVEL)/setup.tcl
read_db $::env(FLOW_CHECK_DB)

# the specification's targets
set level $::env(FLOW_LEVEL)
set top_level_design [expr {$level eq "event_select"}]
set target_utilization [expr {$top_level_design ? 64.0 : 62.0}]
set utilization_band 1.0
set widest_channel 40.0
set top_signal_layer [expr {$top_level_design ? "TopMetal1" : "Metal5"}]
set supply_pin_layer TopMetal1
set chains_required 4

# spare groups: the count from the grid of each level, their share of the placed cell area, and the largest distance
# from a cell that placement placed to its nearest group, 1.1 pitches, from the grid's tiles (floorplan documents,
# section Spare cells)
set spare_group_range [expr {$top_level_design ? {40 56} : {12 16}}]
set spare_share_low 1.0
set spare_share_high 2.0
set spare_distance_limit [expr {1.1 * $spare_pitch}]

# outline ratio of the block
set ratio_low 2.1
set ratio_high 2.3

# no band or column of the partition may differ from the average by more than this
set region_spread 10.0

# a gap narrower than this between facing macro or die edges is a channel; wider ones are open core
set open_core_gap 100.0

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# a miss that stands in the pending list as floorplan_check/LEVEL/ITEM is printed, not failed, and a row that no
# miss needs fails
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
if {![file exists $pending_file]} {
  fail "no pending list $pending_file"
}
set pending [dict create]
set handle [open $pending_file r]
foreach line [split [read $handle] "\n"] {
  set key [lindex [split [string trim $line]] 0]
  if {[string match "floorplan_check/$level/*" $key]} {
    dict set pending $key 0
  }
}
close $handle
proc judge {item message} {
  global pending level
  set key floorplan_check/$level/$item
  if {[dict exists $pending $key]} {
    dict incr pending $key
    puts "PENDING $key $message"
  } else {
    fail $message
  }
}

set die [[block] getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set macros [instances_of_master $sram_master]
if {[llength $macros] == 0} {
  fail "no $sram_master in the design"
}

# every instance placed, and the utilization within its band
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    fail "[$inst getName] is not placed"
  }
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [[block] getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization %.2f %%" $utilization]
if {$utilization < $target_utilization || $utilization > $target_utilization + $utilization_band} {
  judge utilization [format "utilization %.2f %% outside %.1f to %.1f %%" $utilization $target_utilization \
    [expr {$target_utilization + $utilization_band}]]
}

# macros of the partition: one row across the middle at the planned sites and turns, each pin edge facing a
# logic column, and the bands and columns around them at the average density
if {!$top_level_design} {
  set expected_y [database_units [expr {$core_inset + $sram_first_row * $row_height}]]
  set columns {}
  foreach inst $macros column $sram_columns {
    lassign $column site orient
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] is [$inst getOrient], expected $orient"
    }
    if {[$box xMin] != [database_units [expr {$site * 0.48}]] || [$box yMin] != $expected_y} {
      fail [format "%s stands at (%.2f, %.2f), expected site %d in row %d" [$inst getName] \
        [microns [$box xMin]] [microns [$box yMin]] $site $sram_first_row]
    }
    set pin [[$inst findITerm A_CLK] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set faces_east [expr {abs($pin_x - [$box xMax]) < abs($pin_x - [$box xMin])}]
    lappend columns [list [microns [$box xMin]] [microns [$box xMax]] $faces_east [$inst getName]]
  }

  # the logic columns lie between an sram facing east and the next one facing west
  set regions {}
  set sram_y0 [microns $expected_y]
  set sram_y1 [expr {$sram_y0 + [microns [[[lindex $macros 0] getBBox] dy]]}]
  foreach {west east} $columns {
    lassign $west west_x0 west_x1 west_faces_east west_name
    lassign $east east_x0 east_x1 east_faces_east east_name
    if {!$west_faces_east || $east_faces_east} {
      fail "$west_name and $east_name do not face each other across a logic column"
    }
    lappend regions [list "column $west_name to $east_name" $west_x1 $sram_y0 $east_x0 $sram_y1]
  }
  lappend regions [list "south band" [lindex $die_box 0] [microns [$core yMin]] [lindex $die_box 2] $sram_y0]
  lappend regions [list "north band" [lindex $die_box 0] $sram_y1 [lindex $die_box 2] [microns [$core yMax]]]

  # cell area over free area in each region, the keep-out around the srams counting as free area
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set area 0.0
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} {
        continue
      }
      set box [$inst getBBox]
      set cx [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set cy [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      }
    }
    set region_utilization [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
    puts [format "region %s: %.2f by %.2f um, utilization %.2f %%" $name [expr {$x1 - $x0}] [expr {$y1 - $y0}] \
      $region_utilization]
    if {$region_utilization > $utilization + $region_spread || $region_utilization < $utilization - $region_spread} {
      judge region/[string map {" " _} $name] [format "%s at %.2f %% lies over %.0f points from the average" $name $region_utilization \
        $region_spread]
    }
  }
}

# macros of the top: the partitions in one R0 row along the south edge with narrow gaps and margins, the srams R0
# and flush with the core's north edge, so that their pins on the south edge face the band
if {$top_level_design} {
  set partitions [instances_of_master $partition_master]
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partitions, expected 4"
  }
  set row {}
  foreach partition $partitions {
    set box [$partition getBBox]
    if {[$partition getOrient] ne "R0"} {
      fail "[$partition getName] is [$partition getOrient], expected R0"
    }
    if {[$box yMin] != [[[lindex $partitions 0] getBBox] yMin]} {
      fail "[$partition getName] is not in the row of [[lindex $partitions 0] getName]"
    }
    if {[microns [$box yMin]] - [lindex $die_box 1] > $widest_channel} {
      fail [format "%s stands %.2f um above the south edge" [$partition getName] [expr {[microns [$box yMin]] - [lindex $die_box 1]}]]
    }
    lappend row [list [microns [$box xMin]] [microns [$box xMax]] [$partition getName]]
  }
  set row [lsort -real -index 0 $row]
  set west [lindex $die_box 0]
  foreach entry $row {
    lassign $entry x0 x1 name
    set gap [expr {$x0 - $west}]
    if {$gap > $widest_channel || $gap < 0} {
      fail [format "%s leaves a gap of %.2f um to its west" $name $gap]
    }
    set west $x1
  }
  if {[lindex $die_box 2] - $west > $widest_channel} {
    fail [format "the partition row leaves a margin of %.2f um at the east edge" [expr {[lindex $die_box 2] - $west}]]
  }
  puts "partition row: [lmap entry $row {format %.2f [lindex $entry 0]}]"

  # outline ratio of the block
  set ratio [expr {([lindex $die_box 2] - [lindex $die_box 0]) / ([lindex $die_box 3] - [lindex $die_box 1])}]
  puts [format "outline %.2f by %.2f um, ratio %.3f" [expr {[lindex $die_box 2] - [lindex $die_box 0]}] \
    [expr {[lindex $die_box 3] - [lindex $die_box 1]}] $ratio]
  if {$ratio < $ratio_low || $ratio > $ratio_high} {
    fail [format "outline ratio %.3f outside %.1f to %.1f" $ratio $ratio_low $ratio_high]
  }

  # every partition on the top's sites, rows and tracks, and each of its straps continued by one of the top's
  set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
  set row_pitch [database_units $row_height]
  set track_pitch_y [database_units 0.42]
  set top_straps {}
  foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_pin_layer && [$wire getDY] > [$wire getDX]} {
          lappend top_straps [list $net [expr {([$wire xMin] + [$wire xMax]) / 2}]]
        }
      }
    }
  }
  foreach partition $partitions {
    set box [$partition getBBox]
    set name [$partition getName]
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      fail "$name is off the top's site grid"
    }
    if {([$box yMin] + [database_units $partition_core_inset] - [$core yMin]) % $row_pitch != 0} {
      fail "$name rows are off the top's rows"
    }
    if {([$box yMin] + [database_units $partition_core_inset] - [$core yMin]) % $track_pitch_y != 0} {
      fail "$name tracks are off the top's tracks"
    }
    set unmatched 0
    set count 0
    foreach net {VDD VSS} {
      foreach mpin [[[$partition getMaster] findMTerm $net] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne $supply_pin_layer || [$shape getDY] < [$shape getDX]} {
            continue
          }
          set centre [expr {[$box xMin] + ([$shape xMin] + [$shape xMax]) / 2}]
          incr count
          if {[lsearch -exact $top_straps [list $net $centre]] < 0} {
            incr unmatched
          }
        }
      }
    }
    puts "$name: $count straps, $unmatched without a top strap in line"
    if {$count == 0 || $unmatched > 0} {
      fail "$name has $unmatched of $count straps that no top strap continues"
    }
  }
  foreach inst $macros {
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is [$inst getOrient], expected R0"
    }
    if {[[$inst getBBox] yMax] != [$core yMax]} {
      fail "[$inst getName] is not flush with the core's north edge"
    }
    set pin [[$inst findITerm A_CLK] getBBox]
    if {abs([$pin yMin] - [[$inst getBBox] yMin]) > [database_units 1.0]} {
      fail "[$inst getName] pins do not face south"
    }
  }
  lappend macros {*}$partitions
}

# keep-outs: no cell within the halo of a macro
set halo_x [expr {$top_level_design ? $macro_halo_x : $sram_halo}]
set halo_y [expr {$top_level_design ? $macro_halo_y : $sram_halo}]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set margin_x [database_units [expr {$halo_x - 0.01}]]
    set margin_y [database_units [expr {$halo_y - 0.01}]]
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $margin_x && [$box xMin] < [$macro_box xMax] + $margin_x &&
        [$box yMax] > [$macro_box yMin] - $margin_y && [$box yMin] < [$macro_box yMax] + $margin_y} {
      fail "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# channels between facing macro and die edges
if {!$top_level_design} {
set edges {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend edges [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] [$macro getName]]
}
foreach edge $edges {
  lassign $edge x0 y0 x1 y1 name
  set gaps [list \
    [list south [expr {$y0 - [lindex $die_box 1]}]] \
    [list north [expr {[lindex $die_box 3] - $y1}]] \
    [list west [expr {$x0 - [lindex $die_box 0]}]] \
    [list east [expr {[lindex $die_box 2] - $x1}]]]
  foreach other $edges {
    lassign $other ox0 oy0 ox1 oy1 other_name
    if {$other_name eq $name} {
      continue
    }
    if {$ox0 < $x1 && $ox1 > $x0} {
      if {$oy0 >= $y1} { lappend gaps [list "north to $other_name" [expr {$oy0 - $y1}]] }
      if {$oy1 <= $y0} { lappend gaps [list "south to $other_name" [expr {$y0 - $oy1}]] }
    }
    if {$oy0 < $y1 && $oy1 > $y0} {
      if {$ox0 >= $x1} { lappend gaps [list "east to $other_name" [expr {$ox0 - $x1}]] }
      if {$ox1 <= $x0} { lappend gaps [list "west to $other_name" [expr {$x0 - $ox1}]] }
    }
  }
  foreach gap $gaps {
    lassign $gap side width
    if {$width > $widest_channel && $width < $open_core_gap} {
      fail [format "%s leaves a channel of %.2f um on its %s side" $name $width $side]
    }
  }
}

}

# pin sides and bus order; a clock pin may stand among the bits it clocks
proc expected_side {name} {
  if {!$::top_level_design} {
    return [expr {$name in $::lane_columns ? "south" : "north"}]
  }
  if {[regexp {^(lclk|lane)[0-3]} $name]} {
    return south
  }
  if {[string match "host_link_in*" $name]} {
    return west
  }
  if {[string match "host_link_out*" $name]} {
    return east
  }
  return north
}
set clock_ports {lclk lclk0 lclk1 lclk2 lclk3 clk_core clk_cfg scan_clk}
set edge_positions [dict create]
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    # only the partition's supply pins are held to one layer, the one that the top joins from
    foreach pin [expr {$top_level_design ? {} : [$bterm getBPins]}] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $supply_pin_layer} {
          fail "supply pin $name has a shape on [[$shape getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side other
  }
  set expected [expected_side $name]
  if {$side ne $expected} {
    fail "port $name is on the $side edge, expected $expected"
  }
  set along [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  dict set edge_positions $name [list $side [microns $along]]

  # each lane's ports on its own partition's stretch of the south edge
  if {$top_level_design && [regexp {^(?:lclk|lane)([0-3])} $name -> lane]} {
    set stretch [[[block] findInst u_lane$lane] getBBox]
    if {[$box xMin] < [$stretch xMin] || [$box xMax] > [$stretch xMax]} {
      fail "port $name lies outside the stretch of u_lane$lane"
    }
  }
}
set buses [dict create]
dict for {name place} $edge_positions {
  set base $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  dict lappend buses $base [list $bit {*}$place]
}
dict for {base bits} $buses {
  set sorted [lsort -integer -index 0 $bits]
  set positions {}
  foreach entry $sorted {
    lappend positions [lindex $entry 2]
  }
  if {$positions ne [lsort -real -increasing $positions]} {
    fail "bus $base is not in bit order along its edge"
  }
  set low [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  set side [lindex $sorted 0 1]
  dict for {name place} $edge_positions {
    lassign $place other_side x
    set other_base $name
    regexp {^(.*)\[\d+\]$} $name -> other_base
    if {$other_base ne $base && $other_base ni $clock_ports && $other_side eq $side && $x > $low && $x < $high} {
      fail "port $name lies inside bus $base"
    }
  }
}

# routing layers: the flow's setting and every wire
set top_level [[[ord::get_db] getTech] findLayer $top_signal_layer]
if {![regexp {^(\S+)-(\S+)$} $signal_layers -> low_layer high_layer]} {
  fail "signal layers '$signal_layers' are not a range"
} elseif {[[[[ord::get_db] getTech] findLayer $high_layer] getRoutingLevel] > [$top_level getRoutingLevel]} {
  fail "signal layers reach $high_layer, above $top_signal_layer"
}
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
# no signal wire over a partition, whose own routing fills its outline; wires into its edge pins reach 2 um in
set partition_boxes {}
if {$top_level_design} {
  set pin_reach [database_units 2.0]
  foreach partition [instances_of_master $partition_master] {
    set box [$partition getBBox]
    lappend partition_boxes [odb::Rect [expr {[$box xMin] + $pin_reach}] [expr {[$box yMin] + $pin_reach}] \
      [expr {[$box xMax] - $pin_reach}] [expr {[$box yMax] - $pin_reach}]]
  }
}
proc over_partition {x0 y0 x1 y1} {
  foreach box $::partition_boxes {
    if {max($x0, $x1) > [$box xMin] && min($x0, $x1) < [$box xMax] && max($y0, $y1) > [$box yMin] && min($y0, $y1) < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set over 0
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || ![llength $partition_boxes]} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && [over_partition {*}$previous {*}$point] && [incr over] <= 10} {
        fail "net [$net getName] has a wire over a partition near ([microns [lindex $point 0]], [microns [lindex $point 1]])"
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      if {[over_partition {*}[$decoder getRect]] && [incr over] <= 10} {
        fail "net [$net getName] has a patch over a partition"
      }
    }
  }
}
if {$over > 10} {
  fail "[expr {$over - 10}] more wires over the partitions"
}
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        fail "supply net [$net getName] has TopMetal2"
        break
      }
    }
  }
}

# a spare cell is left alone only while every input is on a net that one tie cell of its own group drives, with
# resets held high and every other input low, and every output is open. anything else is its fault.
proc spare_fault {inst} {
  if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
    return "not a spare cell"
  }
  set tie [string match "sg13g2_tie*" [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && !$tie} {
      if {$net ne "NULL"} {
        return "output $pin drives net [$net getName]"
      }
      continue
    }
    if {![$iterm isInputSignal] && !$tie} {
      continue
    }
    if {$net eq "NULL"} {
      return "$pin is on no net"
    }
    if {[llength [$net getBTerms]] > 0} {
      return "$pin is on net [$net getName], which reaches a port"
    }
    set drivers {}
    foreach other [$net getITerms] {
      set other_name [[$other getInst] getName]
      if {![string match "spare_${group}_*" $other_name]} {
        return "$pin is on net [$net getName], which reaches $other_name"
      }
      if {[$other isOutputSignal]} {
        lappend drivers $other
      }
    }
    if {$tie} {
      set expected [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "tiehi" : "tielo"}]
    } else {
      set expected [expr {$pin in $::spare_high_pins ? "tiehi" : "tielo"}]
    }
    set driver [expr {[llength $drivers] == 1 ? [[[lindex $drivers 0] getInst] getName] : ""}]
    if {![string match "spare_${group}_${expected}_*" $driver]} {
      return "$pin is not held by a $expected cell of $group"
    }
    if {[llength [$net getITerms]] - 1 > $::spare_tie_fanout} {
      return "$pin is on net [$net getName] with more loads than the fanout limit of $::spare_tie_fanout"
    }
  }
  return ""
}

# scan chains, held against the order file and the netlist
# the order of the placed database; the tree stage stitches the chains again into scan_chains.txt
set chain_file $flow_build/scan_chains_place.txt
if {![file exists $chain_file]} {
  fail "no chain order $chain_file"
} else {
  set handle [open $chain_file r]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set chains {}
  foreach line $lines {
    set fields [split $line " "]
    switch [lindex $fields 0] {
      chain { lappend chains [list [lindex $fields 2] [lindex $fields 3] {}] }
      flop - lockup {
        set last [lindex $chains end]
        lset chains end 2 [concat [lindex $last 2] [list $fields]]
      }
      default { fail "unread line in $chain_file: $line" }
    }
  }
  if {[llength $chains] != $chains_required} {
    fail "[llength $chains] scan chains, expected $chains_required"
  }
  # the source of a net, seen through the buffers, delay cells and inverter pairs that repair puts in
  proc net_source {net} {
    set inverted ""
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return "${inverted}port:[$bterm getName]"
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return none
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_inv_*" $master]} {
        set inverted [expr {$inverted eq "" ? "~" : ""}]
      } elseif {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_dlygate*" $master]} {
        return "${inverted}[$inst getName]/[[$driver getMTerm] getName]"
      }
      set net [[$inst findITerm A] getNet]
    }
    return none
  }
  set seen [dict create]
  set counts {}
  foreach chain $chains {
    lassign $chain in_port out_port elements
    set source "port:$in_port"
    set count 0
    set falling_done 0
    foreach element $elements {
      lassign $element kind name
      set inst [[block] findInst $name]
      if {$inst eq "NULL"} {
        fail "chain element $name is not in the design"
        break
      }
      set input [expr {$kind eq "flop" ? "SCD" : "D"}]
      if {[net_source [[$inst findITerm $input] getNet]] ne $source} {
        fail "$name/$input is not driven by the element before it in its chain"
      }
      set source "$name/Q"
      if {$kind eq "flop"} {
        incr count
        dict set seen $name 1
        lassign [clock_source [$inst findITerm SCE]] enable_source
        if {$enable_source ne "port:scan_enable"} {
          fail "$name/SCE comes from $enable_source"
        }
        lassign [clock_source [$inst findITerm CLK]] domain falling
        if {$falling && $falling_done} {
          fail "$name is a falling-edge flop behind rising-edge flops"
        }
        if {!$falling} {
          set falling_done 1
        }
        if {[info exists previous_domain] && $previous_domain ne $domain && $previous_kind ne "lockup"} {
          fail "$name changes clock domain without a lockup latch"
        }
        set previous_domain $domain
      }
      set previous_kind $kind
      set last_name $name
    }
    unset -nocomplain previous_domain
    if {[net_source [[[block] findBTerm $out_port] getNet]] ne $source} {
      fail "$out_port is not driven by the end of its chain"
    }
    if {[string match "*first_stage*" $last_name]} {
      fail "chain to $out_port ends on the synchronizer stage $last_name"
    }
    lappend counts $count
  }
  foreach inst [[block] getInsts] {
    if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]] && ![dict exists $seen [$inst getName]]} {
      set fault [spare_fault $inst]
      if {$fault ne ""} {
        set reason [expr {[string match spare_* [$inst getName]] ? " ($fault)" : ""}]
        fail "scan flop [$inst getName] is on no chain$reason"
      }
    }
    if {[string match "sg13g2_df*" [[$inst getMaster] getName]]} {
      fail "flop [$inst getName] has no scan input"
    }
  }
  if {[llength $counts] > 0 && [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "chains are not balanced: $counts flops"
  }
  puts "scan chains: $counts flops"
}

# spare groups: every cell tied and open, each group with the whole mix, their count and share, and the largest
# distance to the nearest group of a cell that placement placed. cells fixed by script (lane path and lane port
# buffers, port buffers) are left out.
set spare_groups [dict create]
set spare_area 0.0
foreach inst [[block] getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set fault [spare_fault $inst]
  if {$fault ne ""} {
    fail "spare cell [$inst getName]: $fault"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "spare cell [$inst getName] is not fixed"
  }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  regexp {^spare_(g[0-9]+)_} [$inst getName] -> group
  dict lappend spare_groups $group $inst
}
set mix_masters [dict create]
foreach {kind master count} $spare_mix {
  dict incr mix_masters $master $count
}
set centres {}
dict for {group insts} $spare_groups {
  set masters [dict create]
  set xs {}
  set ys {}
  foreach inst $insts {
    dict incr masters [[$inst getMaster] getName]
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  dict for {master count} $mix_masters {
    set have [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
    if {$have < $count} {
      fail "spare group $group lacks [expr {$count - $have}] of $master"
    }
  }
  foreach master {sg13g2_tiehi sg13g2_tielo} {
    if {![dict exists $masters $master]} {
      fail "spare group $group has no $master"
    }
  }
  lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}] $group]
}
set group_count [dict size $spare_groups]
lassign $spare_group_range low high
if {$group_count < $low || $group_count > $high} {
  fail "$group_count spare groups, expected $low to $high"
}
set spare_share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spares: %d groups, %.1f um2, %.2f %% of the cell area" $group_count $spare_area $spare_share]
if {$spare_share < $spare_share_low || $spare_share > $spare_share_high} {
  fail [format "spare cells take %.2f %% of the cell area, outside %.1f to %.1f %%" $spare_share $spare_share_low \
    $spare_share_high]
}
if {[llength $centres]} {
  set farthest 0
  set farthest_name ""
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$inst getPlacementStatus] ne "PLACED" ||
        [string match spare_* [$inst getName]] || [string match port_buffer_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_group [lindex $centre 2]
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_name [format "%s at (%.2f, %.2f), nearest %s" [$inst getName] [microns $x] [microns $y] \
        $nearest_group]
    }
  }
  puts [format "spares: largest distance %.1f um, %s" [microns $farthest] $farthest_name]
  if {[microns $farthest] > $spare_distance_limit} {
    fail [format "%s lies %.1f um from its nearest spare group, over %.1f um" [lindex $farthest_name 0] \
      [microns $farthest] $spare_distance_limit]
  }
}

dict for {key uses} $pending {
  if {!$uses} {
    fail "pending row $key matches no miss and must be removed"
  }
}

if {$failures > 0} {
  puts "FAIL floorplan check: $failures faults"
  exit 1
}
puts "PASS floorplan check"
