set level $::env(VIEW_LEVEL)
set out $::env(VIEW_OUT)
set_thread_count $::env(FLOW_THREADS)
file mkdir $out

read_db $::env(VIEW_DB)

# netlists without the cells that have no signal pin, such as fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      incr signals [expr {[$terminal getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v.new
file rename -force $out/$level.v.new $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${level}_pg.v.new
file rename -force $out/${level}_pg.v.new $out/${level}_pg.v

# abstract of a level that has none from its flow
if {![info exists ::env(VIEW_LEF)]} {
  exit
}
set work $::env(VIEW_WORK)
file mkdir $work
write_abstract_lef -bloat_occupied_layers $work/$level.lef.written

# the abstract gives the supply pins only where they meet the die edge. the chip lands its TopMetal2 on the
# TopMetal1 straps, so each strap column, the top's own segments and the partitions' straps between them, becomes
# pin metal of its net, and the obstruction of that layer is opened over it.
set block [ord::get_db_block]
set strap_layer TopMetal1
set columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $strap_layer} {
        dict lappend columns [list $net_name [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [set terminal [$master findMTerm $net_name]] eq "NULL"} {
      continue
    }
    set bounds [$inst getBBox]
    foreach mpin [$terminal getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} {
          continue
        }
        set shape [$box getBox]
        [$inst getTransform] apply $shape
        dict lappend columns [list $net_name [$shape xMin] [$shape xMax]] [list [$bounds yMin] [$bounds yMax]]
      }
    }
  }
}
set units [$block getDbUnitsPerMicron]
set handle [open $work/$level.straps w]
dict for {column spans} $columns {
  lassign $column net_name x0 x1
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {[llength $merged] && $y0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $y1)}]
    } else {
      lappend merged [list $y0 $y1]
    }
  }
  foreach span $merged {
    puts $handle [format "strap %s %s %.3f %.3f %.3f %.3f" $net_name $strap_layer [expr {double($x0) / $units}] \
      [expr {double([lindex $span 0]) / $units}] [expr {double($x1) / $units}] [expr {double([lindex $span 1]) / $units}]]
  }
}
close $handle
puts [exec python3 scripts/views_lef.py $work/$level.lef.written $work/$level.straps $out/$level.lef]
