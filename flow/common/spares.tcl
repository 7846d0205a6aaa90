# spans of each row that a spare group may take, in database units: the rows less hard blockages, macros, the
# cells that a script fixed and the groups placed so far
proc spare_free_rows {} {
  set rows [dict create]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} {
      dict set rows $y [dict create spans {} origin [$box xMin] orient [$row getOrient] \
        site [[$row getSite] getWidth] height [$box dy]]
    }
    dict set rows $y origin [expr {min([dict get $rows $y origin], [$box xMin])}]
    set spans [concat [dict get $rows $y spans] [list [list [$box xMin] [$box xMax]]]]
    dict set rows $y spans [lsort -integer -index 0 $spans]
  }
  set obstacles {}
  foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach box $obstacles {
    dict for {y row} $rows {
      if {[$box yMin] < $y + [dict get $row height] && [$box yMax] > $y} {
        dict set rows $y spans [spare_subtract [dict get $row spans] [$box xMin] [$box xMax]]
      }
    }
  }
  return $rows
}

proc spare_subtract {spans x0 x1} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend result $span
      continue
    }
    if {$x0 > $a} {
      lappend result [list $a $x0]
    }
    if {$x1 < $b} {
      lappend result [list $x1 $b]
    }
  }
  return $result
}

proc spare_intersect {first second} {
  set result {}
  foreach span $first {
    lassign $span a b
    foreach other $second {
      lassign $other c d
      if {max($a, $c) < min($b, $d)} {
        lappend result [list [expr {max($a, $c)}] [expr {min($b, $d)}]]
      }
    }
  }
  return $result
}

# free area of a box and the centre of that area
proc spare_free_area {rows x0 y0 x1 y1} {
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  dict for {y row} $rows {
    set height [dict get $row height]
    set centre_y [expr {$y + $height / 2.0}]
    if {$centre_y < $y0 || $centre_y >= $y1} {
      continue
    }
    foreach span [spare_intersect [dict get $row spans] [list [list $x0 $x1]]] {
      lassign $span a b
      set part [expr {double($b - $a) * $height}]
      set area [expr {$area + $part}]
      set sum_x [expr {$sum_x + $part * ($a + $b) / 2.0}]
      set sum_y [expr {$sum_y + $part * $centre_y}]
    }
  }
  if {$area == 0} {
    return [list 0.0 [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  return [list $area [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
}

# lower left corner of the free box of the given rows and width nearest to a centre, or nothing within the radius
proc spare_find_site {rows count width centre_x centre_y radius} {
  set best ""
  set best_cost ""
  set candidates {}
  dict for {y row} $rows {
    set offset [expr {abs($y + $count * [dict get $row height] / 2.0 - $centre_y)}]
    if {$offset <= $radius} {
      lappend candidates [list $offset $y]
    }
  }
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate offset y
    if {$best_cost ne "" && $offset >= $best_cost} {
      break
    }
    set row [dict get $rows $y]
    set spans [dict get $row spans]
    set height [dict get $row height]
    for {set index 1} {$index < $count} {incr index} {
      set above [expr {$y + $index * $height}]
      if {![dict exists $rows $above]} {
        set spans {}
        break
      }
      set spans [spare_intersect $spans [dict get $rows $above spans]]
    }
    set origin [dict get $row origin]
    set site [dict get $row site]
    foreach span $spans {
      lassign $span a b
      set low [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
      set high [expr {$origin + (($b - $width - $origin) / $site) * $site}]
      if {$high < $low} {
        continue
      }
      set x [expr {$origin + round(($centre_x - $width / 2.0 - $origin) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set cost [expr {abs($x + $width / 2.0 - $centre_x) + $offset}]
      if {$cost <= $radius && ($best_cost eq "" || $cost < $best_cost)} {
        set best [list $x $y]
        set best_cost $cost
      }
    }
  }
  return $best
}

# cells of a group in rows no wider than the given width, widest first, each into the first row with room
proc spare_pack {cells width} {
  set sized {}
  foreach cell $cells {
    lassign $cell name master
    lappend sized [list [[[ord::get_db] findMaster $master] getWidth] $name $master]
  }
  set rows {}
  set used {}
  foreach cell [lsort -integer -decreasing -index 0 $sized] {
    lassign $cell cell_width
    set placed 0
    for {set index 0} {$index < [llength $rows]} {incr index} {
      if {[lindex $used $index] + $cell_width <= $width} {
        lset rows $index [concat [lindex $rows $index] [list $cell]]
        lset used $index [expr {[lindex $used $index] + $cell_width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend rows [list $cell]
      lappend used $cell_width
    }
  }
  return [list $rows [tcl::mathfunc::max {*}$used]]
}

# every cell of the mix with its tie cells: one tie-high for the held-high pins and enough tie-lows for the rest
# under the fanout limit
proc spare_group_cells {group mix high_pins fanout} {
  set db [ord::get_db]
  set cells {}
  set high 0
  set low 0
  foreach {kind master count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list spare_${group}_${kind}_$index $master]
      foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getName] in $high_pins} {
          incr high
        } else {
          incr low
        }
      }
    }
  }
  for {set index 0} {$index < ($high + $fanout - 1) / $fanout} {incr index} {
    lappend cells [list spare_${group}_tiehi_$index sg13g2_tiehi]
  }
  for {set index 0} {$index < ($low + $fanout - 1) / $fanout} {incr index} {
    lappend cells [list spare_${group}_tielo_$index sg13g2_tielo]
  }
  return $cells
}

# one group with its lower left corner at x, y: cells fixed in their rows, every input on a tie net of the group,
# outputs open
proc spare_build_group {group rows x y packed high_pins fanout} {
  set db [ord::get_db]
  set insts {}
  set row_y $y
  foreach row_cells $packed {
    set orient [dict get $rows $row_y orient]
    set cell_x $x
    foreach cell $row_cells {
      lassign $cell cell_width name master
      set inst [odb::dbInst_create [block] [$db findMaster $master] $name]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      lappend insts $inst
      set cell_x [expr {$cell_x + $cell_width}]
    }
    set row_y [expr {$row_y + [dict get $rows $row_y height]}]
  }

  # pins in placement order, so that each tie cell takes its neighbours
  set ties [dict create high {} low {}]
  set pins [dict create high {} low {}]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tiehi"} {
      dict lappend ties high $inst
      continue
    }
    if {$master eq "sg13g2_tielo"} {
      dict lappend ties low $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      dict lappend pins [expr {[[$iterm getMTerm] getName] in $high_pins ? "high" : "low"}] $iterm
    }
  }
  foreach side {high low} pin_name {L_HI L_LO} {
    set index 0
    foreach tie [dict get $ties $side] {
      set net [odb::dbNet_create [block] spare_${group}_${side}_$index]
      [$tie findITerm $pin_name] connect $net
      foreach iterm [lrange [dict get $pins $side] [expr {$index * $fanout}] [expr {($index + 1) * $fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr index
    }
  }

  # a spare flop kept from repair stops the tree builder, so the flops stay free, and the stages after placement
  # are held to leave them as they are by the cell account
  foreach inst $insts {
    if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  return $insts
}

# groups on a grid of tiles over the standard-cell area, one in each tile at the centre of its free area, and one
# in each quarter of the given share of the tiles in which the given units' cells stand densest. a tile or quarter
# with less than a quarter of its area free holds none.
proc place_spare_groups {pitch units dense_share mix width high_pins fanout} {
  set rows [spare_free_rows]
  set x0 ""
  dict for {y row} $rows {
    foreach span [dict get $row spans] {
      lassign $span a b
      if {$x0 eq ""} {
        lassign [list $a $y $b [expr {$y + [dict get $row height]}]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, $a)}]
      set x1 [expr {max($x1, $b)}]
      set y0 [expr {min($y0, $y)}]
      set y1 [expr {max($y1, $y + [dict get $row height])}]
    }
  }
  if {$x0 eq ""} {
    error "no free rows for spare groups"
  }
  set columns [expr {max(1, round(($x1 - $x0) / double([database_units $pitch])))}]
  set tile_rows [expr {max(1, round(($y1 - $y0) / double([database_units $pitch])))}]
  set tile_width [expr {($x1 - $x0) / double($columns)}]
  set tile_height [expr {($y1 - $y0) / double($tile_rows)}]

  set unit_cells {}
  foreach inst [[block] getInsts] {
    foreach unit $units {
      if {[string match "${unit}.*" [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend unit_cells [list $x $y]
        break
      }
    }
  }

  # tiles that hold a group, by the density of the units' cells in their free area
  set tiles {}
  for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set tx0 [expr {$x0 + $column * $tile_width}]
      set ty0 [expr {$y0 + $row * $tile_height}]
      set tx1 [expr {$tx0 + $tile_width}]
      set ty1 [expr {$ty0 + $tile_height}]
      lassign [spare_free_area $rows $tx0 $ty0 $tx1 $ty1] area
      if {$area < $tile_width * $tile_height / 4.0} {
        continue
      }
      set inside 0
      foreach cell $unit_cells {
        lassign $cell x y
        if {$x >= $tx0 && $x < $tx1 && $y >= $ty0 && $y < $ty1} {
          incr inside
        }
      }
      lappend tiles [list [expr {$inside / $area}] $tx0 $ty0 $tx1 $ty1]
    }
  }
  set dense [expr {int(ceil($dense_share * [llength $tiles]))}]
  set boxes {}
  set index 0
  foreach tile [lsort -real -decreasing -index 0 $tiles] {
    lassign $tile density tx0 ty0 tx1 ty1
    if {$index < $dense && $density > 0} {
      set half_width [expr {$tile_width / 2.0}]
      set half_height [expr {$tile_height / 2.0}]
      foreach {dx dy} {0 0 1 0 0 1 1 1} {
        set qx [expr {$tx0 + $dx * $half_width}]
        set qy [expr {$ty0 + $dy * $half_height}]
        lappend boxes [list $qx $qy [expr {$qx + $half_width}] [expr {$qy + $half_height}]]
      }
    } else {
      lappend boxes [list $tx0 $ty0 $tx1 $ty1]
    }
    incr index
  }

  set groups 0
  set cells 0
  set area_um2 0.0
  foreach box [lsort -real -index 0 [lsort -real -index 1 $boxes]] {
    lassign $box bx0 by0 bx1 by1
    lassign [spare_free_area $rows $bx0 $by0 $bx1 $by1] area centre_x centre_y
    if {$area < ($bx1 - $bx0) * ($by1 - $by0) / 4.0} {
      continue
    }
    set group [format g%03d $groups]
    lassign [spare_pack [spare_group_cells $group $mix $high_pins $fanout] [database_units $width]] packed packed_width
    set site [spare_find_site $rows [llength $packed] $packed_width $centre_x $centre_y \
      [expr {(($bx1 - $bx0) + ($by1 - $by0)) / 2.0}]]
    if {$site eq ""} {
      puts "spares: no room for a group near ([microns $centre_x], [microns $centre_y])"
      continue
    }
    lassign $site x y
    foreach inst [spare_build_group $group $rows $x $y $packed $high_pins $fanout] {
      incr cells
      set master [$inst getMaster]
      set area_um2 [expr {$area_um2 + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set row_y $y
    foreach row_cells $packed {
      dict set rows $row_y spans [spare_subtract [dict get $rows $row_y spans] $x [expr {$x + $packed_width}]]
      set row_y [expr {$row_y + [dict get $rows $row_y height]}]
    }
    incr groups
  }
  puts [format "spares: grid of %d by %d tiles of %.1f by %.1f um, %d of the %d with a group dense" $columns \
    $tile_rows [microns $tile_width] [microns $tile_height] $dense [llength $tiles]]
  return [list $groups $cells $area_um2]
}
