read_db $::env(BREAK_SOURCE)
set block [ord::get_db_block]
set wiring $::env(SPARE_WIRING)
set by_name {apply {{a b} {string compare [$a getName] [$b getName]}}}

# a tie-high and a tie-low cell whose nets are routed become the group's tie cells, so that the spare cells' inputs
# join routed nets
set ties {}
foreach inst [lsort -command $by_name [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo} || [dict exists $ties $master]} {
    continue
  }
  set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL" && ![llength [$net getBTerms]]} {
    dict set ties $master $net
    $inst rename [expr {$master eq "sg13g2_tiehi" ? "spare_g900_tiehi_0" : "spare_g900_tielo_0"}]
  }
}
if {[dict size $ties] != 2} {
  error "no routed tie-high and tie-low nets"
}
set high [dict get $ties sg13g2_tiehi]
set low [dict get $ties sg13g2_tielo]

# the flop and the clock gate stand on filler cells, which are removed
set db [ord::get_db]
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set gate_master [$db findMaster sg13g2_slgcp_1]
set width [expr {[$flop_master getWidth] + [$gate_master getWidth]}]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}
set site ""
foreach y [lsort -integer [dict keys $fillers]] {
  set start ""
  set run {}
  foreach filler [lsort -integer -index 0 [dict get $fillers $y]] {
    lassign $filler x0 x1 inst
    if {$start eq "" || $x0 != $end} {
      set start $x0
      set run {}
    }
    lappend run $inst
    set end $x1
    if {$end - $start >= $width} {
      set site [list $start $y [[lindex $run 0] getOrient] $run]
      break
    }
  }
  if {$site ne ""} {
    break
  }
}
if {$site eq ""} {
  error "no row of fillers wide enough for the spare cells"
}
lassign $site x y orient run
foreach inst $run {
  odb::dbInst_destroy $inst
}

set flop [odb::dbInst_create $block $flop_master spare_g900_flop_0]
set gate [odb::dbInst_create $block $gate_master spare_g900_gate_0]
$flop setOrient $orient
$flop setLocation $x $y
$gate setOrient $orient
$gate setLocation [expr {$x + [$flop_master getWidth]}] $y
foreach inst [list $flop $gate] {
  $inst setPlacementStatus "FIRM"
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
}
foreach pin {D SCD SCE CLK} {
  [$flop findITerm $pin] connect $low
}
[$flop findITerm RESET_B] connect $high
foreach pin {GATE SCE CLK} {
  [$gate findITerm $pin] connect $low
}
puts "spare flop and clock gate at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) on [$high getName] and [$low getName]"

# the faults: the flop's output drives a net, or its clock pin is on a clock
if {$wiring eq "driven"} {
  set net [odb::dbNet_create $block spare_g900_flop_0_q]
  [$flop findITerm Q] connect $net
  puts "spare_g900_flop_0/Q drives [$net getName]"
} elseif {$wiring eq "clocked"} {
  foreach inst [lsort -command $by_name [$block getInsts]] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![string match spare_* [$inst getName]]} {
      set clock [[$inst findITerm CLK] getNet]
      break
    }
  }
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $clock
  puts "spare_g900_flop_0/CLK on [$clock getName]"
} elseif {$wiring ne "tied"} {
  error "unknown wiring $wiring"
}

write_db $::env(BREAK_DB)
