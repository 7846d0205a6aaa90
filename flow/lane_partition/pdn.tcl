source flow/lane_partition/setup.tcl

load_stage floorplan

# supplies, the srams' array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: TopMetal1 straps over the Metal1 rails, pinned for the top to join
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# srams: their Metal4 supply stripes run east-west once turned, so Metal5 straps are laid along them
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo $sram_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pair_pitch \
  -spacing [expr {$sram_strap_pair_pitch / 2.0 - $sram_strap_width}] -offset $sram_strap_first -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# pdngen also pins the rails and sram straps where they meet the die edge; the top joins TopMetal1 only
foreach net [list [[block] findNet VDD] [[block] findNet VSS]] {
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set kept {}
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] eq "TopMetal1"} {
          lappend kept [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus FIRM
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS
report_stage_summary pdn
save_stage pdn
