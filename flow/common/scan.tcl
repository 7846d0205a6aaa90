set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# every flop becomes its scan twin, with the test enable on the scan_enable port
proc scan_swap_flops {scan_enable_port} {
  set db [ord::get_db]
  set enable [port_net $scan_enable_port]
  set flops {}
  foreach inst [[block] getInsts] {
    if {[dict exists $::scan_flop_map [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set master [$db findMaster [dict get $::scan_flop_map [[$inst getMaster] getName]]]
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    $inst rename "$name.unscanned"
    set twin [odb::dbInst_create [block] $master $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    [$twin findITerm SCE] connect $enable
    if {$status ne "NONE"} {
      $twin setOrient $orient
      $twin setLocation $x $y
      $twin setPlacementStatus $status
    }
  }
  return [llength $flops]
}

# clock of a register pin, traced back through buffers, inverters and clock gates
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list "port:[$bterm getName]" $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list "net:[$net getName]" $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_inv_*" $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "sg13g2_buf_*" $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "sg13g2_*lgcp_*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "cell:[$inst getName]" $inverted]
    }
  }
  return [list none $inverted]
}

proc is_synchronizer_first_stage {inst} {
  return [string match "*first_stage*" [$inst getName]]
}

# scan flops in one list: by clock domain, falling edges first, then a serpentine over the rows
proc scan_order {row_pitch} {
  global scan_falling_domains
  set scan_falling_domains {}
  set groups [dict create]
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match "sg13g2_sdf*" $master]} {
      continue
    }
    lassign [clock_source [$inst findITerm CLK]] domain falling
    lassign [$inst getLocation] x y
    set row [expr {int([microns $y] / $row_pitch)}]
    set position [expr {$row % 2 ? -$x : $x}]
    dict lappend groups [list $domain $falling] [list $row $position $inst]
    if {$falling && $domain ni $scan_falling_domains} {
      lappend scan_falling_domains $domain
    }
  }
  set keys [lsort -command compare_scan_groups [dict keys $groups]]
  set order {}
  foreach key $keys {
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 [dict get $groups $key]]] {
      lappend order [list [lindex $entry 2] {*}$key]
    }
  }
  return $order
}

proc compare_scan_groups {a b} {
  global scan_falling_domains
  lassign $a domain_a falling_a
  lassign $b domain_b falling_b
  set head_a [expr {$domain_a in $scan_falling_domains ? 0 : 1}]
  set head_b [expr {$domain_b in $scan_falling_domains ? 0 : 1}]
  if {$head_a != $head_b} {
    return [expr {$head_a - $head_b}]
  }
  set order [string compare $domain_a $domain_b]
  if {$order != 0} {
    return $order
  }
  return [expr {$falling_b - $falling_a}]
}

# a latch open while the launching clock is low holds the shifted bit past the next domain's edge
proc insert_lockup {chain count from_inst lockup_master tie_master} {
  set db [ord::get_db]
  set name "scan_lockup_${chain}_$count"
  set latch [odb::dbInst_create [block] [$db findMaster $lockup_master] $name]
  set tie [odb::dbInst_create [block] [$db findMaster $tie_master] "${name}_tie"]
  set tie_net [odb::dbNet_create [block] "${name}_reset_b"]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect [output_net $from_inst Q]
  [$latch findITerm GATE_N] connect [[$from_inst findITerm CLK] getNet]
  set out [odb::dbNet_create [block] "${name}_q"]
  [$latch findITerm Q] connect $out
  lassign [$from_inst getLocation] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $out
}

# drivers left without loads once a port is taken over by a chain
proc remove_unloaded_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  set inputs {}
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded_drivers $input
  }
}

proc scan_stitch {chains in_port out_port row_pitch lockup_master tie_master order_file} {
  set order [scan_order $row_pitch]
  set total [llength $order]
  if {$total < $chains} {
    error "only $total scan flops for $chains chains"
  }

  # balanced cuts, moved off synchronizer first stages
  set cuts {}
  for {set chain 1} {$chain <= $chains} {incr chain} {
    set end [expr {($total * $chain) / $chains - 1}]
    set start [expr {$chain == 1 ? 0 : [lindex $cuts end] + 1}]
    set last $end
    while {$last > $start && [is_synchronizer_first_stage [lindex $order $last 0]]} {
      incr last -1
    }
    if {$last != $end} {
      set entry [lindex $order $last]
      set order [lreplace $order $last $last]
      set order [linsert $order $end $entry]
    }
    lappend cuts $end
  }

  set handle [open $order_file w]
  set start 0
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [lindex $cuts $chain]
    set previous_net [port_net "$in_port\[$chain\]"]
    set previous {}
    set count 0
    puts $handle "chain $chain $in_port\[$chain\] $out_port\[$chain\] [expr {$end - $start + 1}]"
    for {set index $start} {$index <= $end} {incr index} {
      lassign [lindex $order $index] inst domain falling
      if {$previous ne ""} {
        lassign $previous previous_inst previous_domain previous_falling
        if {!$previous_falling && $falling} {
          error "chain $chain steps from a rising to a falling edge at [$inst getName]"
        }
        if {$domain ne $previous_domain} {
          set previous_net [insert_lockup $chain $count $previous_inst $lockup_master $tie_master]
          puts $handle "lockup scan_lockup_${chain}_$count $previous_domain"
          incr count
          incr lockups
        }
      }
      [$inst findITerm SCD] connect $previous_net
      puts $handle "flop [$inst getName] $domain [expr {$falling ? "fall" : "rise"}]"
      set previous_net [output_net $inst Q]
      set previous [lindex $order $index]
    }

    # the last flop drives the scan output port in place of its tie
    set bterm [[block] findBTerm "$out_port\[$chain\]"]
    set old_net [$bterm getNet]
    if {$old_net ne "NULL"} {
      $bterm disconnect
      remove_unloaded_drivers $old_net
    }
    $bterm connect $previous_net
    set start [expr {$end + 1}]
  }
  close $handle
  return [list $total $lockups]
}

# the chain element that a net feeds: a scan input, a lockup latch or a scan output port, seen through buffers and
# through pairs of inverters, which repair and synthesis may have put on the way. a functional output port on the
# net of a chain flop is passed by, or the chain would end there.
proc scan_successor {net {inverted 0}} {
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        return [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list flop $iterm]
      }
      if {[string match "scan_lockup_*" [$inst getName]] && $pin eq "D"} {
        return [list lockup $iterm]
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_dlygate*" $master]} {
      set found [scan_successor [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match "sg13g2_inv_*" $master]} {
      set found [scan_successor [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } else {
      continue
    }
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# a buffer left without loads by the rewiring goes, and so do the buffers in front of it
proc remove_unloaded_buffers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_dlygate*" $master] &&
      ![string match "sg13g2_inv_*" $master]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_unloaded_buffers $input
  }
}

# chains in the order that the netlist wires them, each a list of segments of flops between lockups
proc scan_trace {chains in_port} {
  set traced {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set segments {}
    set segment {}
    set lockups {}
    set net [port_net "$in_port\[$chain\]"]
    while {1} {
      set found [scan_successor $net]
      if {$found eq ""} {
        error "scan chain $chain breaks after [$net getName]"
      }
      lassign $found kind object
      if {$kind eq "port"} {
        break
      }
      set inst [$object getInst]
      if {$kind eq "lockup"} {
        lappend segments $segment
        lappend lockups $inst
        set segment {}
        set net [[$inst findITerm Q] getNet]
        continue
      }
      lappend segment $inst
      set net [output_net $inst Q]
    }
    lappend segments $segment
    lappend traced [list $segments $lockups]
  }
  return $traced
}

# once the tree is built, each run of flops between lockups is stitched again leaf by leaf, so that neighbours on
# a chain share a leaf driver and their shift paths see no skew. the last flop of each run stays last, so the
# lockups keep their clocks and no chain ends on another flop.
proc scan_reorder {chains in_port out_port order_file} {
  set traced [scan_trace $chains $in_port]
  set handle [open $order_file w]
  set hops 0
  set shared 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $traced $chain] segments lockups
    set length 0
    foreach segment $segments {
      incr length [llength $segment]
    }
    puts $handle "chain $chain $in_port\[$chain\] $out_port\[$chain\] $length"
    set index 0
    foreach segment $segments {
      set last [lindex $segment end]
      set leaves [dict create]
      foreach inst [lrange $segment 0 end-1] {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      }
      set falling_groups {}
      set rising_groups {}
      dict for {leaf members} $leaves {
        set falling [lindex [clock_source [[lindex $members 0] findITerm CLK]] 1]
        lappend [expr {$falling ? "falling_groups" : "rising_groups"}] [list [centre_of $members] $members]
      }

      # nearest leaf next, and inside a leaf the nearest flop next, from where the run enters. falling-edge flops
      # come first, since a shift from a rising to a falling edge would pass a bit on twice in one cycle.
      set here [centre_of [list [lindex $segment 0]]]
      set order {}
      foreach groups [list $falling_groups $rising_groups] {
        while {[llength $groups]} {
          set best 0
          set best_distance ""
          set position 0
          foreach group $groups {
            set distance [manhattan $here [lindex $group 0]]
            if {$best_distance eq "" || $distance < $best_distance} {
              set best $position
              set best_distance $distance
            }
            incr position
          }
          set members [lindex $groups $best 1]
          set groups [lreplace $groups $best $best]
          while {[llength $members]} {
            set best 0
            set best_distance ""
            set position 0
            foreach inst $members {
              set distance [manhattan $here [$inst getLocation]]
              if {$best_distance eq "" || $distance < $best_distance} {
                set best $position
                set best_distance $distance
              }
              incr position
            }
            set inst [lindex $members $best]
            set members [lreplace $members $best $best]
            lappend order $inst
            set here [$inst getLocation]
          }
        }
      }
      lappend order $last

      # the first flop keeps the net that fed the run, each next one takes the flop before it
      set first [lindex $segment 0]
      set source [[$first findITerm SCD] getNet]
      set stale {}
      foreach inst $order {
        set scan_input [$inst findITerm SCD]
        set old [$scan_input getNet]
        if {$old ne $source} {
          $scan_input disconnect
          $scan_input connect $source
          lappend stale $old
        }
        set source [output_net $inst Q]
      }
      foreach net [lsort -unique $stale] {
        remove_unloaded_buffers $net
      }

      set previous ""
      set previous_falling 1
      foreach inst $order {
        lassign [clock_source [$inst findITerm CLK]] domain falling
        if {!$previous_falling && $falling} {
          error "chain $chain steps from a rising to a falling edge at [$inst getName]"
        }
        set previous_falling $falling
        puts $handle "flop [$inst getName] $domain [expr {$falling ? "fall" : "rise"}]"
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous ne ""} {
          incr hops
          if {$leaf eq $previous} {
            incr shared
          }
        }
        set previous $leaf
      }
      if {$index < [llength $lockups]} {
        set lockup [lindex $lockups $index]
        puts $handle "lockup [$lockup getName] [lindex [clock_source [$last findITerm CLK]] 0]"
      }
      incr index
    }
  }
  close $handle
  return [list $hops $shared]
}

proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
