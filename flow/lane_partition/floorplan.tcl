source flow/lane_partition/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $flow_top
read_functional_constraints

# outline. the rows start half a row above the south edge, which the floorplan would snap to the site grid, so
# they are made again by hand at that offset
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
set first_row [lindex [[block] getRows] 0]
set site_db [$first_row getSite]
set row_sites [$first_row getSiteCount]
foreach row [[block] getRows] {
  odb::dbRow_destroy $row
}
for {set index 0} {$index < $core_rows} {incr index} {
  set orient [expr {$index % 2 ? "MX" : "R0"}]
  odb::dbRow_create [block] ROW_$index $site_db 0 [database_units [expr {$core_inset + $index * $row_height}]] \
    $orient HORIZONTAL $row_sites [$site_db getWidth]
}
[block] setCoreArea [odb::new_Rect 0 [database_units $core_inset] [database_units $die_width] \
  [database_units [expr {$die_height - $core_inset}]]]

# tracks on the standard cells' grid, counted from the first row
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.24 -x_pitch 0.48 -y_offset [expr {$core_inset + 0.21}] -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# bank srams in one row across the middle, sram k at the k-th site column, so regions 4k to 4k+3 stand west to east
set srams [instances_of_master $sram_master]
if {[llength $srams] != 4} {
  error "expected four $sram_master, found [llength $srams]"
}
set sram_y [expr {$core_inset + $sram_first_row * $row_height}]
foreach sram $srams column $sram_columns {
  lassign $column site orient
  place_macro -macro_name [$sram getName] -location [list [expr {$site * 0.48}] $sram_y] -orientation $orient -exact
  $sram setPlacementStatus FIRM
  puts "sram [$sram getName] at site $site, $orient"
}

# keep-out around the srams
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# lane pins on the south edge, one column each
set index 0
foreach port $lane_columns {
  place_pin -pin_name $port -layer $lane_pin_layer -location [list [lane_column_centre $index] 0] -force_to_die_boundary
  incr index
}

# north pins, by bus, alternating between two layers
set north_ports {}
foreach pattern $north_pin_order {
  foreach port [bus_ports $pattern] {
    if {$port ni $north_ports && $port ni $lane_columns} {
      lappend north_ports $port
    }
  }
}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {$name ni $north_ports && $name ni $lane_columns} {
    error "port $name has no place in the pin plan"
  }
}
set span [expr {[llength $north_ports] * $north_pin_pitch}]
set position [expr {($die_width - $span) / 2.0}]
set index 0
foreach port $north_ports {
  set layer [lindex $north_pin_layers [expr {$index % 2}]]
  place_pin -pin_name $port -layer $layer -location [list $position $die_height] -force_to_die_boundary
  set position [expr {$position + $north_pin_pitch}]
  incr index
}

# scan flops go in before the power grid, which the swap cannot follow
set swapped [scan_swap_flops scan_enable]
puts "scan: $swapped flops swapped"

report_stage_summary floorplan
save_stage floorplan
