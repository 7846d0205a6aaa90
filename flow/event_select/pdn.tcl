source flow/event_select/setup.tcl

load_stage floorplan

# supplies: cells, the srams' array supply on VDD, and the partitions' own pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the partition's TopMetal1 straps, read from its abstract: full-height pin shapes of each supply
set partitions [instances_of_master $partition_master]
set partition_master_db [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master_db getWidth]]
set strap_centres [dict create]
foreach net {VDD VSS} {
  set centres {}
  foreach mpin [[$partition_master_db findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX] * 10} {
        lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set strap_width [microns [$box getDX]]
      }
    }
  }
  dict set strap_centres $net [lsort -real -unique $centres]
}
set first_ground [lindex [dict get $strap_centres VSS] 0]
set first_power [lindex [dict get $strap_centres VDD] 0]
set strap_pitch [expr {[lindex [dict get $strap_centres VSS] 1] - $first_ground}]
if {abs(($first_power - $first_ground) - $strap_pitch / 2.0) > 0.01} {
  error "partition straps are not evenly interleaved: VSS at $first_ground, VDD at $first_power, pitch $strap_pitch"
}
set step [expr {[partition_x 1] - [partition_x 0]}]
if {abs($step / $strap_pitch - round($step / $strap_pitch)) > 1e-6} {
  error "partitions step by $step um, not a whole number of $strap_pitch um strap pitches"
}
set strap_first [expr {fmod([partition_x 0] + $first_ground, $strap_pitch)}]
puts [format "pdn: TopMetal1 straps %.2f um wide at %.2f um pitch, first VSS at x = %.2f um" $strap_width $strap_pitch $strap_first]

# core: Metal1 rails and TopMetal1 straps on the partitions' pitch and offset, VSS first as in the partition
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_first -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# srams: Metal5 straps across their upright Metal4 supply pins, tied to TopMetal1 above
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -spacing [expr {$sram_strap_pitch / 2.0 - $sram_strap_width}] -offset $sram_strap_first -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# the grid stops short of the partitions' obstruction, so each top strap is carried to the partition's edge, where it
# abuts the partition's own strap
set bridges 0
set misses 0
foreach partition $partitions {
  set box [$partition getBBox]
  set south [$box yMin]
  set north [$box yMax]
  foreach net {VDD VSS} {
    set net_db [[block] findNet $net]
    foreach centre [dict get $strap_centres $net] {
      set x [expr {[$box xMin] + [database_units $centre]}]
      foreach edge {south north} {
        set edge_y [set $edge]
        set reach {}
        foreach swire [$net_db getSWires] {
          foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1" || [$shape xMin] > $x || [$shape xMax] < $x} {
              continue
            }
            if {$edge eq "south" && [$shape yMax] <= $edge_y && ($reach eq "" || [$shape yMax] > [lindex $reach 1])} {
              set reach [list $swire [$shape yMax] [$shape xMin] [$shape xMax]]
            }
            if {$edge eq "north" && [$shape yMin] >= $edge_y && ($reach eq "" || [$shape yMin] < [lindex $reach 1])} {
              set reach [list $swire [$shape yMin] [$shape xMin] [$shape xMax]]
            }
          }
        }
        if {$reach eq ""} {
          puts "pdn: no top strap reaches $net of [$partition getName] at x = [microns $x] on its $edge edge"
          incr misses
          continue
        }
        lassign $reach swire end x0 x1
        if {abs(($x0 + $x1) / 2 - $x) > 1} {
          error "top strap at [microns [expr {($x0 + $x1) / 2}]] um is off the partition strap at [microns $x] um"
        }
        if {$end != $edge_y} {
          set layer [[[ord::get_db] getTech] findLayer TopMetal1]
          odb::dbSBox_create $swire $layer $x0 [expr {min($end, $edge_y)}] $x1 [expr {max($end, $edge_y)}] STRIPE
          incr bridges
        }
      }
    }
  }
}
puts "pdn: $bridges strap ends carried to the partition edges"
if {$misses > 0} {
  error "$misses partition strap ends are not met by the top's grid"
}

check_power_grid -net VDD
check_power_grid -net VSS
report_stage_summary pdn
save_stage pdn
