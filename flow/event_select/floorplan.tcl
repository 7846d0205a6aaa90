source flow/event_select/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $flow_top
read_functional_constraints

# outline. the rows start half a row above the south edge, which the floorplan would snap to the site grid, so
# they are made again by hand at that offset, as in the partition
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
set first_row [lindex [[block] getRows] 0]
set site_db [$first_row getSite]
set row_sites [$first_row getSiteCount]
foreach row [[block] getRows] {
  odb::dbRow_destroy $row
}
for {set index 0} {$index < $core_rows} {incr index} {
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create [block] ROW_$index $site_db 0 [database_units [expr {$core_bottom + $index * $row_height}]] \
    $orient HORIZONTAL $row_sites [$site_db getWidth]
}
[block] setCoreArea [odb::new_Rect 0 [database_units $core_bottom] [database_units $die_width] [database_units $core_top]]

# tracks on the standard cells' grid, counted from the first row as in the partition
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset [expr {$core_bottom + 0.21}] -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# partition row along the south edge, above the strip of lane port rows
set partitions [instances_of_master $partition_master]
if {[llength $partitions] != 4} {
  error "expected four $partition_master, found [llength $partitions]"
}
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set index 0
foreach partition $partitions {
  if {[$partition getName] ne "u_lane$index"} {
    error "partition $index is [$partition getName], expected u_lane$index"
  }
  place_macro -macro_name [$partition getName] -location [list [partition_x $index] $strip_height] -orientation R0 -exact
  $partition setPlacementStatus FIRM
  incr index
}
set row_end [expr {[partition_x 3] + $partition_width + $partition_margin}]
if {abs($row_end - $die_width) > 0.01} {
  error "partition row ends at $row_end, die is $die_width wide"
}

# output buffer srams, flush with the core's north edge, word 0 and 1 west, 2 and 3 east
set srams [instances_of_master $sram_master]
if {[llength $srams] != 4} {
  error "expected four $sram_master, found [llength $srams]"
}
set sram_width [microns [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
set sram_y [expr {$core_top - $sram_height}]
set sram_xs [list \
  0.0 \
  [expr {$sram_width + $sram_pair_gap}] \
  [expr {$die_width - 2 * $sram_width - $sram_pair_gap}] \
  [expr {$die_width - $sram_width}]]
foreach sram $srams x $sram_xs word {0 1 2 3} {
  if {![string match "u_out.u_buf$word.*" [$sram getName]]} {
    error "sram $word is [$sram getName]"
  }
  place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation R0 -exact
  $sram setPlacementStatus FIRM
}

# keep-out around partitions and srams
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# what the cut leaves beside the partitions are short rows in the gaps and margins, which take no logic and which the
# straps, stepped with the partitions, would not all reach. they are removed.
set row_top [expr {$strip_height + $partition_height}]
set removed 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] > [database_units [expr {$strip_height - $macro_halo_y}]] &&
      [$box yMin] < [database_units [expr {$row_top + $macro_halo_y}]]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows: $removed short rows beside the partitions removed"

# the strip, the gaps and the margins take no logic of the band, whose wires would have to climb through the gaps.
# the first row of the strip is left for the lane port buffers, and the placement closes it around them.
odb::dbBlockage_create [block] 0 [database_units [expr {$core_bottom + $row_height}]] \
  [database_units $die_width] [database_units $row_top]

# lane pins under their own partition, at the partition's own pin offsets
set lane_pins {}
set partition_master_db [[lindex $partitions 0] getMaster]
foreach mterm [$partition_master_db getMTerms] {
  set name [$mterm getName]
  if {$name ne "lclk" && $name ne "lane_frame" && ![string match "lane_data\\\[*" $name]} {
    continue
  }
  set box [$mterm getBBox]
  lappend lane_pins [list $name [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
}
if {[llength $lane_pins] != 18} {
  error "expected 18 lane pins on $partition_master, found [llength $lane_pins]"
}
foreach lane {0 1 2 3} {
  foreach pin $lane_pins {
    lassign $pin name offset
    set port [string map [list lclk lclk$lane lane_ lane${lane}_] $name]
    place_pin -pin_name $port -layer $lane_pin_layer -location [list [expr {[partition_x $lane] + $offset}] 0] -force_to_die_boundary
  }
}

# north pin field, centred between the sram pairs
set north_ports {}
foreach pattern $north_pin_order {
  foreach port [bus_ports $pattern] {
    if {$port ni $north_ports} {
      lappend north_ports $port
    }
  }
}
set field_west [expr {2 * $sram_width + $sram_pair_gap}]
set field_east [expr {$die_width - $field_west}]
set span [expr {[llength $north_ports] * $north_pin_pitch}]
if {$span > $field_east - $field_west} {
  error "north pins need $span um, the field between the srams is [expr {$field_east - $field_west}] um"
}
set position [expr {($die_width - $span + $north_pin_pitch) / 2.0}]
set index 0
foreach port $north_ports {
  set layer [lindex $north_pin_layers [expr {$index % 2}]]
  place_pin -pin_name $port -layer $layer -location [list $position $die_height] -force_to_die_boundary
  set position [expr {$position + $north_pin_pitch}]
  incr index
}

# host link pins west and east, centred on the band, three bits to a row
lassign [band_bounds] band_bottom band_top
set host_link_span [expr {$host_link_width * $host_link_pin_pitch}]
set host_link_bottom [expr {$core_bottom + round((($band_bottom + $band_top - $host_link_span) / 2.0 - $core_bottom) / $row_height) * $row_height}]
foreach side {west east} port_base {host_link_in host_link_out} x [list 0 $die_width] {
  for {set bit 0} {$bit < $host_link_width} {incr bit} {
    set layer [lindex $host_link_pin_layers [expr {$bit % 2}]]
    set y [expr {$host_link_bottom + ($bit + 0.5) * $host_link_pin_pitch}]
    place_pin -pin_name "$port_base\[$bit\]" -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# every port has a place in the plan
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# scan flops go in before the power grid, which the swap cannot follow
set swapped [scan_swap_flops scan_enable]
puts "scan: $swapped flops swapped"

# host link stages fixed at the two ends of the band, each bit in the row of its pins
proc place_host_link_stage {pattern west_edge} {
  global host_link_columns host_link_column_pitch host_link_edge_space host_link_bottom host_link_pin_pitch
  global host_link_width row_height die_width
  set placed 0
  foreach inst [[block] getInsts] {
    if {![regexp $pattern [$inst getName] -> bit]} {
      continue
    }
    set row [expr {$bit / $host_link_columns}]
    set column [expr {$bit % $host_link_columns}]
    set width [microns [[$inst getMaster] getWidth]]
    if {$west_edge} {
      set x [expr {$host_link_edge_space + $column * $host_link_column_pitch}]
    } else {
      set x [expr {$die_width - $host_link_edge_space - ($host_link_columns - $column - 1) * $host_link_column_pitch - $width}]
    }
    set x [expr {floor($x / 0.48) * 0.48}]
    set y [expr {$host_link_bottom + $row * $row_height}]
    place_inst -name [$inst getName] -location [list $x $y] -orientation [row_orient $y] -status FIRM
    incr placed
  }
  if {$placed != $host_link_width} {
    error "found $placed host link registers for $pattern, expected $host_link_width"
  }
}
place_host_link_stage $host_link_first 1
place_host_link_stage $host_link_second 0

report_stage_summary floorplan
save_stage floorplan
