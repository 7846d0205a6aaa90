# design of the stage before, with the functional constraints
proc load_stage {previous} {
  global flow_build
  read_db $flow_build/$previous.odb
  read_functional_constraints
}

proc read_functional_constraints {} {
  read_sdc $::env(FLOW_SDC_FUNC)
  source $::flow_platform/setRC.tcl
  kit_via_resistance
}

# the platform's wire values set every via to a tenth of the kit's resistance, which makes long paths look up to
# 0.8 ns faster than extraction with the kit's vias shows, so the cut layers get the technology LEF's values back
proc kit_via_resistance {} {
  set tech_lef [lsearch -inline $::env(FLOW_LEFS) "*_tech.lef"]
  set handle [open $tech_lef r]
  set text [read $handle]
  close $handle
  set layer ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*LAYER (\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    }
  }
}

# both modes at both corners, so that repairs hold in scan shift too. the functional mode keeps the session's
# slow and fast scenes.
proc read_all_modes {} {
  set_mode func
  read_sdc -mode func $::env(FLOW_SDC_FUNC)
  set_mode scan_shift
  define_scene scan_shift_slow -mode scan_shift -liberty $::env(FLOW_SLOW_LIBS)
  define_scene scan_shift_fast -mode scan_shift -liberty $::env(FLOW_FAST_LIBS)
  read_sdc -mode scan_shift $::env(FLOW_SDC_SCAN_SHIFT)
  source $::flow_platform/setRC.tcl
  kit_via_resistance
  foreach mode {func scan_shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# the database is written under a new name and moved, so a failed stage leaves nothing behind
proc save_stage {stage {with_def 0}} {
  global flow_build
  write_db $flow_build/$stage.odb.new
  if {$with_def} {
    write_def $flow_build/$stage.def.new
    file rename -force $flow_build/$stage.def.new $flow_build/$stage.def
  }
  file rename -force $flow_build/$stage.odb.new $flow_build/$stage.odb
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc instances_of_master {pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# ports of a bus, lowest bit first
proc bus_ports {pattern} {
  set ports {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend ports [$bterm getName]
    }
  }
  return [lsort -command compare_bits $ports]
}

proc compare_bits {a b} {
  set base_a $a
  set base_b $b
  set bit_a -1
  set bit_b -1
  regexp {^(.*)\[(\d+)\]$} $a -> base_a bit_a
  regexp {^(.*)\[(\d+)\]$} $b -> base_b bit_b
  set order [string compare $base_a $base_b]
  if {$order != 0} {
    return $order
  }
  return [expr {$bit_a - $bit_b}]
}

# pins of one edge, in the given order, at a fixed pitch from a start point
proc place_edge_pins {ports edge layer start pitch} {
  set die [[block] getDieArea]
  set position $start
  foreach port $ports {
    switch $edge {
      bottom { set location [list $position [microns [$die yMin]]] }
      top { set location [list $position [microns [$die yMax]]] }
      left { set location [list [microns [$die xMin]] $position] }
      right { set location [list [microns [$die xMax]] $position] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# what added a cell, by its name and master: the clock tree builder and the flow's own clock cells, hold and
# design repair, antenna diodes and port buffers. everything else came from the netlist, scan cells included.
proc cell_class {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    return spare
  }
  if {[string match sg13g2_antennanp $master]} {
    return antenna
  }
  foreach pattern {clkbuf* clkload* clock_* *_balance* *_delay* sram_clock_buffer*} {
    if {[string match $pattern $name]} {
      return clock
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" &&
        [string match "sg13g2_buf_*" $master]} {
      return clock
    }
  }
  if {[string match hold* $name]} {
    return hold
  }
  foreach pattern {input* output* port_buffer_*} {
    if {[string match $pattern $name]} {
      return port
    }
  }
  foreach pattern {rebuffer* split* wire* max_* place* repair* gate_clone* resize* load_slew* fanout* remap*} {
    if {[string match $pattern $name]} {
      return repair
    }
  }
  return netlist
}

# routed length of the clock nets, or their half-perimeter before routing
proc clock_wire_length {} {
  set length 0
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {$length + [$wire getLength]}]
    } else {
      set box [$net getTermBBox]
      set length [expr {$length + [$box dx] + [$box dy]}]
    }
  }
  return [microns $length]
}

proc report_stage_summary {stage} {
  global flow_reports
  set handle [open $flow_reports/${stage}_summary.txt w]
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  set classes [dict create netlist 0 clock 0 hold 0 repair 0 antenna 0 port 0 spare 0]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      dict incr classes [cell_class $inst]
    }
  }
  puts $handle "cells $cells"
  foreach class {netlist clock hold repair antenna port spare} {
    puts $handle "cells_$class [dict get $classes $class]"
  }
  puts $handle "clock_wire_um [format %.0f [clock_wire_length]]"
  puts $handle "cell_area_um2 [format %.1f $cell_area]"
  puts $handle "macro_area_um2 [format %.1f $macro_area]"
  puts $handle "core_area_um2 [format %.1f $core_area]"
  puts $handle "utilization_pct [format %.2f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]"
  close $handle
}

# hold slack of every endpoint within a window, in the fast scene of each mode, for the comparison of estimated and
# extracted wires
proc write_hold_slacks {file scenes window} {
  set handle [open $file w]
  foreach {mode scene} $scenes {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -scene $scene -slack_max $window -group_path_count 1000000 \
        -endpoint_path_count 1] {
      set slack [get_property $path slack]
      puts $handle [format "%s %s %.4f" $mode [get_full_name [get_property $path endpoint]] $slack]
    }
  }
  set_mode func
  close $handle
}

# the memories' constant pins come from synthesis with a tie cell each. neighbouring pins of one value share one tie
# cell here, up to the fanout limit and within a short span, placed under the middle of its pins. repair would give
# each pin of a block its own tie cell again, so the shared ones are kept from it.
proc share_macro_ties {fanout span} {
  set removed 0
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    set pins [dict create]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
        continue
      }
      set tie [$driver getInst]
      set master [[$tie getMaster] getName]
      if {![string match "sg13g2_tie*" $master]} {
        continue
      }
      set box [$iterm getBBox]
      dict lappend pins $master [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm $tie]
    }
    dict for {master entries} $pins {
      set group {}
      foreach entry [concat [lsort -integer -index 0 $entries] {{}}] {
        set first [lindex $group 0 0]
        if {[llength $group] < $fanout && $entry ne "" && ($first eq "" || [lindex $entry 0] - $first <= [database_units $span])} {
          lappend group $entry
          continue
        }
        if {[llength $group] > 1} {
          lassign [lindex $group 0] first_x first_iterm keep
          set net [$first_iterm getNet]
          foreach other [lrange $group 1 end] {
            lassign $other x iterm tie
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $net
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $old
            incr removed
          }
          set centre [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
          lassign [$keep getLocation] x y
          $keep setLocation [expr {$centre - [[$keep getMaster] getWidth] / 2}] $y
          $keep setDoNotTouch 1
          $net setDoNotTouch 1
        }
        set group [expr {$entry eq "" ? {} : [list $entry]}]
      }
    }
  }
  return $removed
}

# a net that keeps the name of a port it no longer reaches, such as the tie of a scan output that its chain took
# over, is renamed, because a reader of the DEF or netlist takes a net of a port's name for that port
proc rename_port_named_nets {} {
  set renamed 0
  foreach bterm [[block] getBTerms] {
    set net [[block] findNet [$bterm getName]]
    if {$net eq "NULL" || [$bterm getNet] eq $net} {
      continue
    }
    $net rename "[string map {[ _ ] {}} [$bterm getName]]_former"
    incr renamed
  }
  return $renamed
}
