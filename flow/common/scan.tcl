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
