source flow/$::env(FLOW_LEVEL)/setup.tcl
read_db $::env(FLOW_CHECK_DB)

# the specification's targets
set target_utilization 62.0
set utilization_band 2.0
set widest_channel 40.0
set top_signal_layer Metal5
set supply_pin_layer TopMetal1
set chains_required 4

# a gap narrower than this between facing macro or die edges is a channel; wider ones are open core
set open_core_gap 100.0

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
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
  fail [format "utilization %.2f %% outside %.1f to %.1f %%" $utilization $target_utilization [expr {$target_utilization + $utilization_band}]]
}

# macros: orientation by side, flush north, stacked, pins facing the centre
set centre [expr {([lindex $die_box 0] + [lindex $die_box 2]) / 2.0}]
foreach inst $macros {
  set box [$inst getBBox]
  lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x0 y0 x1 y1
  set west [expr {$x1 < $centre}]
  set expected [expr {$west ? "R90" : "MXR90"}]
  if {[$inst getOrient] ne $expected} {
    fail "[$inst getName] is [$inst getOrient], expected $expected"
  }
  if {$west && $x0 != [lindex $die_box 0] || !$west && $x1 != [lindex $die_box 2]} {
    fail "[$inst getName] is not on the [expr {$west ? "west" : "east"} ] edge"
  }
  set above $y1
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] == [$box xMin] && [microns [$other_box yMin]] == $y1} {
      set above [microns [$other_box yMax]]
    }
  }
  if {$above != [lindex $die_box 3] && $y1 != [lindex $die_box 3]} {
    fail "[$inst getName] is neither flush with the north edge nor under another sram"
  }
  set pin [[$inst findITerm A_CLK] getBBox]
  set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  if {abs($pin_x - ($west ? $x1 : $x0)) > 1.0} {
    fail "[$inst getName] pins do not face the centre"
  }
}

# keep-outs: no cell within the halo of a macro
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set margin [database_units [expr {$sram_halo - 0.01}]]
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $margin && [$box xMin] < [$macro_box xMax] + $margin &&
        [$box yMax] > [$macro_box yMin] - $margin && [$box yMin] < [$macro_box yMax] + $margin} {
      fail "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}

# channels between facing macro and die edges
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

# pin sides and bus order; a clock pin may stand among the bits it clocks
set south_ports $lane_columns
set clock_ports {lclk clk_core scan_clk}
set edge_positions [dict create]
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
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
  } else {
    set side other
  }
  set expected [expr {$name in $south_ports ? "south" : "north"}]
  if {$side ne $expected} {
    fail "port $name is on the $side edge, expected $expected"
  }
  dict set edge_positions $name [list $side [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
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

# scan chains, held against the order file and the netlist
set chain_file $flow_build/scan_chains.txt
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
      fail "scan flop [$inst getName] is on no chain"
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

if {$failures > 0} {
  puts "FAIL floorplan check: $failures faults"
  exit 1
}
puts "PASS floorplan check"
