read_db $::env(PIN_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $units}]
set height [expr {double([$die yMax] - [$die yMin]) / $units}]

set handle [open $::env(PIN_OUT) w]
puts $handle [format "die %.2f %.2f" $width $height]

# every pin shape of every signal port, with the edge that it stands on
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
      set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
      set edges [list west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
      set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
      puts $handle [format "pin %s %s %s %s %.3f %.3f" [$bterm getName] [string tolower [$bterm getIoType]] $edge \
        [[$box getTechLayer] getName] $x $y]
    }
  }
}
close $handle
puts "PASS pin table [llength [$block getBTerms]] ports"
