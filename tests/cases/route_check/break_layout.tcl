read_db $::env(BREAK_SOURCE)
set block [[[ord::get_db] getChip] getBlock]

# one routed signal net loses its wires
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    puts "unrouted [$net getName]"
    break
  }
}

# the second macro is put on top of the first
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
lassign $macros first second
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
puts "moved [$second getName] onto [$first getName]"

# the lowest power rail loses its vias, and one cell its power pin
set power [$block findNet VDD]
set vias {}
foreach swire [$power getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      lappend vias $box
    }
  }
}
set lowest [tcl::mathfunc::min {*}[lmap box $vias {$box yMin}]]
foreach box $vias {
  if {[$box yMin] == $lowest} {
    odb::dbSBox_destroy $box
  }
}
puts "removed the VDD vias at y [expr {$lowest / 1000.0}] um"
foreach inst [$block getInsts] {
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL" && ![[$inst getMaster] isBlock] && [$pin getNet] ne "NULL"} {
    $pin disconnect
    puts "disconnected [$inst getName]/VDD"
    break
  }
}

write_db $::env(BREAK_DB)
