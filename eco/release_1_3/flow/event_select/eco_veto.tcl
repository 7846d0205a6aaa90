source flow/event_select/setup.tcl
source flow/event_select/procs.tcl

set base_build $::env(FLOW_ECO_BASE)
set eco_out $flow_build
set eco_reports $flow_reports

read_db $base_build/final.odb
set ::clock_tree_built 1
read_top_modes
set_routing_layers -signal $signal_layers -clock $clock_layers

# the base as routed, timed on its own extraction
extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
read_corner_parasitics $eco_out/base.spef
puts [format "base: worst setup %.3f ns, worst hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "eco_veto_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets [$net getName]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# a port's signal inside its input buffer
proc port_signal {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match "sg13g2_buf_*" [[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# nets that carry the same signal through buffers, down from a driver's net
proc buffered_copies {net {depth 6}} {
  set copies [list $net]
  if {$depth == 0} {
    return $copies
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]] && ![string match "clkbuf*" [$inst getName]]} {
      lappend copies {*}[buffered_copies [[$inst findITerm X] getNet] [expr {$depth - 1}]]
    }
  }
  return $copies
}

# logic left without loads, swept back to registers, macros and ports
set removed {}
proc sweep_named {names} {
  foreach name [lsort -unique $names] {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      sweep $net
    }
  }
}

proc sweep {net} {
  if {[llength [$net getBTerms]] > 0 || [sinks $net] > 0} {
    return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![string match "sg13g2_*" $master] || [string match "sg13g2_s*df*" $master] || [string match "sg13g2_*lgcp*" $master]
      || [string match "sg13g2_dll*" $master] || [string match "sg13g2_tie*" $master] || [string match "clkbuf*" [$inst getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend ::removed [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

# patch plan from the two synthesized netlists
set registers {}
set gates {}
set gate_inputs [dict create]
set connections {}
set changed {}
set handle [open $::env(FLOW_ECO_PLAN) r]
foreach line [split [read $handle] "\n"] {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    register {
      lappend registers [lrange $words 1 2]
    }
    gate {
      set gate [lindex $words 1]
      lappend gates [lrange $words 1 4]
      dict set gate_inputs $gate {}
    }
    input {
      dict lappend gate_inputs $gate [lrange $words 1 end]
    }
    connect {
      lappend connections [lrange $words 1 end]
    }
    changed {
      lappend changed [lrange $words 1 2]
    }
  }
}
close $handle
puts "eco plan: [llength $registers] new registers, [llength $gates] new gates, [llength $changed] changed register pins"

# each new register stands beside the base register of the same role, on its clock, and in its part of the chains
set sibling_rules {
  {^(u_cfg\.g_condition\[\d+\])\.veto$} {\1.enable}
  {^(u_cfg\.g_condition\[\d+\])\.active_veto_held$} {\1.active_enable_held}
  {^u_engine\.veto_local(\[\d+\])$} {u_engine.enable_local\1}
  {^u_engine\.veto_4(\[\d+\])$} {u_engine.result_4\1}
  {^u_engine\.decision_vetoed$} {u_engine.decision_selected}
  {^u_seq\.counted_veto$} {u_seq.counted_select}
  {^u_seq\.slices_vetoed(\[\d+\])$} {u_seq.slices_selected\1}
}
set flops_by_register [dict create]
foreach inst [[block] getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    set plain [string map {\\ ""} [$inst getName]]
    dict set flops_by_register [lindex [split $plain \$] 0] $inst
  }
}
proc sibling_of {name} {
  set register [lindex [split $name \$] 0]
  foreach {pattern replacement} $::sibling_rules {
    if {[regsub $pattern $register $replacement base]} {
      if {![dict exists $::flops_by_register $base]} {
        error "no sibling $base for $name"
      }
      return [dict get $::flops_by_register $base]
    }
  }
  error "no sibling rule for $name"
}

# base state: every instance, and the fillers, which give way to new cells and come back elsewhere
set base_insts [dict create]
set fillers {}
foreach inst [[block] getInsts] {
  if {[string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set base_insts [$inst getName] 1
  }
}

set touched_nets {}

# new registers, as scan flops beside their siblings
set db [ord::get_db]
set new_flops [dict create]
foreach entry $registers {
  lassign $entry name master
  set scan_master [dict get $scan_flop_map $master]
  set sibling [sibling_of $name]
  set flop [odb::dbInst_create [block] [$db findMaster $scan_master] [db_name $name]]
  lassign [$sibling getLocation] x y
  $flop setLocation $x $y
  $flop setOrient [$sibling getOrient]
  $flop setPlacementStatus PLACED
  reconnect $flop SCE [[$sibling findITerm SCE] getNet]
  dict set new_flops $name [list $flop $sibling]
}

# references of the plan, resolved before any other edit
set nets [dict create]
proc resolve {ref} {
  lassign $ref kind name pin
  switch $kind {
    pin {
      return [pin_net [find_inst $name] $pin]
    }
    port {
      return [port_signal $name]
    }
    new {
      if {![dict exists $::nets $name]} {
        dict set ::nets $name [odb::dbNet_create [block] "eco_veto_net_[dict size $::nets]"]
      }
      return [dict get $::nets $name]
    }
  }
  error "bad reference $ref"
}
set resolved [dict create]
foreach gate [dict keys $gate_inputs] {
  foreach input [dict get $gate_inputs $gate] {
    set ref [lrange $input 1 end]
    dict set resolved $ref [resolve $ref]
  }
}
foreach connection $connections {
  set ref [lrange $connection 2 end]
  dict set resolved $ref [resolve $ref]
}

remove_fillers
global_route -start_incremental

# new gates and their nets
set new_gates [dict create]
set gate_number 0
foreach entry $gates {
  lassign $entry name master pin net
  set gate [odb::dbInst_create [block] [$db findMaster $master] "eco_veto_[incr gate_number]"]
  dict set new_gates $name $gate
  reconnect $gate $pin [resolve [list new $net]]
}
dict for {name inputs} $gate_inputs {
  set gate [dict get $new_gates $name]
  foreach input $inputs {
    reconnect $gate [lindex $input 0] [dict get $resolved [lrange $input 1 end]]
  }
}

# register inputs: a reset that the sibling takes through a buffer tree is taken there too
set old_nets {}
foreach connection $connections {
  lassign $connection name pin
  set net [dict get $resolved [lrange $connection 2 end]]
  if {[dict exists $new_flops $name]} {
    lassign [dict get $new_flops $name] inst sibling
    set sibling_net [[$sibling findITerm $pin] getNet]
    if {$pin ne "D" && $sibling_net ne "NULL" && [lsearch -exact [buffered_copies $net] $sibling_net] >= 0} {
      set net $sibling_net
    }
  } else {
    set inst [find_inst $name]
    lappend old_nets [[[$inst findITerm $pin] getNet] getName]
  }
  reconnect $inst $pin $net
}
sweep_named $old_nets
puts "eco logic: [dict size $new_flops] registers and $gate_number gates added, [llength $removed] cells removed"

# a gate that drives a register's data input stands beside that register, and the others at the middle of what they
# connect, in a few passes from the registers inward
set beside_register [dict create]
foreach gate [dict values $new_gates] {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "D" && [string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
          lassign [$inst getLocation] x y
          $gate setLocation $x $y
          $gate setPlacementStatus PLACED
          dict set beside_register $gate 1
        }
      }
    }
  }
}
# a gate whose only load is such a gate goes there too, two levels deep, so that a register's enable and hold
# multiplexer stay together and a late enable does not cross the die twice
for {set depth 0} {$depth < 2} {incr depth} {
  foreach gate [dict values $new_gates] {
    if {[dict exists $beside_register $gate]} {
      continue
    }
    set loads {}
    foreach iterm [$gate getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [$load getInst]
          }
        }
      }
    }
    if {[llength $loads] == 1 && [dict exists $beside_register [lindex $loads 0]]} {
      lassign [[lindex $loads 0] getLocation] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      dict set beside_register $gate 1
    }
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach gate [dict values $new_gates] {
    if {[dict exists $beside_register $gate]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst ne $gate && [$inst getPlacementStatus] ne "NONE"} {
          lassign [$inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      $gate setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $gate setPlacementStatus PLACED
    }
  }
}

# legal places for the new cells: the free runs of sites that the fillers held, taken nearest first
set leaf_fanout_limit 8
set leaf_fanout 8
set leaf_reach 60.0
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set spans [dict create]
foreach filler [lsort -integer -index 2 $fillers] {
  lassign $filler name master x y orient
  set width [[$db findMaster $master] getWidth]
  if {[dict exists $spans $y]} {
    set last [lindex [dict get $spans $y] end]
    if {[lindex $last 1] == $x} {
      dict set spans $y [lreplace [dict get $spans $y] end end [list [lindex $last 0] [expr {$x + $width}] $orient]]
      continue
    }
  }
  dict lappend spans $y [list $x [expr {$x + $width}] $orient]
}
set row_ys [lsort -integer [dict keys $spans]]
set row_height_dbu [[[lindex [[block] getRows] 0] getSite] getHeight]

# the nearest free place for a cell of this width, as {row span x orient cost}, or nothing
proc find_site {width x y} {
  set best ""
  set best_cost 1e18
  set index [lsearch -bisect -integer $::row_ys $y]
  set rows [llength $::row_ys]
  for {set step 0} {$step < $rows} {incr step} {
    set reach [expr {$step * $::row_height_dbu}]
    if {$reach > $best_cost} {
      break
    }
    foreach candidate [list [expr {$index - $step}] [expr {$index + $step + 1}]] {
      if {$candidate < 0 || $candidate >= $rows} {
        continue
      }
      set row_y [lindex $::row_ys $candidate]
      set span_index 0
      foreach span [dict get $::spans $row_y] {
        lassign $span x0 x1 orient
        if {$x1 - $x0 >= $width} {
          set place [expr {min(max($x, $x0), $x1 - $width)}]
          set place [expr {$x0 + (($place - $x0) / $::site_width) * $::site_width}]
          set cost [expr {abs($place - $x) + abs($row_y - $y)}]
          if {$cost < $best_cost} {
            set best [list $row_y $span_index $place $orient]
            set best_cost $cost
          }
        }
        incr span_index
      }
    }
  }
  if {$best ne ""} {
    lappend best $best_cost
  }
  return $best
}

proc take_site {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best [find_site $width $x $y]
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best row_y span_index place orient
  lassign [lindex [dict get $::spans $row_y] $span_index] x0 x1
  set pieces {}
  if {$place > $x0} {
    lappend pieces [list $x0 $place $orient]
  }
  if {$x1 > $place + $width} {
    lappend pieces [list [expr {$place + $width}] $x1 $orient]
  }
  dict set ::spans $row_y [lreplace [dict get $::spans $row_y] $span_index $span_index {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $place $row_y
  $inst setPlacementStatus PLACED
}

# the clock gate or clock root above a register, through the tree's buffers
proc clock_domain {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "net:[$net getName]"
    }
    set inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      return "cell:[$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}
set leaves [dict create]
foreach inst [[block] getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]] || [dict exists $new_flops [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  dict set leaves [clock_domain [$inst findITerm CLK]] [$net getName] $net
}
# a new register stands beside a leaf of its sibling's gate or domain that has room, the nearest to the sibling within
# reach, so that it takes that leaf's clock; with none it stands beside its sibling
set leaf_search 150.0
set planned [dict create]
set planned_leaf [dict create]
dict for {name entry} $new_flops {
  lassign $entry flop sibling
  set domain [clock_domain [$sibling findITerm CLK]]
  set home [location $sibling]
  set chosen ""
  set width [[$flop getMaster] getWidth]
  foreach search [list $leaf_search [expr {3 * $leaf_search}]] {
    if {$chosen ne ""} {
      break
    }
    set nearest $search
    dict for {leaf_name net} [dict get $leaves $domain] {
      set taken [expr {[sinks $net] + ([dict exists $planned $leaf_name] ? [dict get $planned $leaf_name] : 0)}]
      if {$taken >= $leaf_fanout} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      set far [distance [location $driver] $home]
      if {$far >= $nearest} {
        continue
      }
      # only where a free site lies close to the leaf's driver, so that the leaf's wire stays short
      lassign [$driver getLocation] x y
      set site [find_site $width $x $y]
      if {$site ne "" && [microns [lindex $site end]] <= 2 * $leaf_reach / 3} {
        set chosen $net
        set nearest $far
      }
    }
  }
  if {$chosen ne ""} {
    dict incr planned [$chosen getName]
    dict set planned_leaf $name $chosen
    lassign [[$chosen getFirstOutput] getInst] driver
    lassign [$driver getLocation] x y
  } else {
    lassign [$sibling getLocation] x y
  }
  take_site $flop $x $y
}
foreach gate [dict values $new_gates] {
  lassign [$gate getLocation] x y
  take_site $gate $x $y
}

# a new load goes on the nearest buffered copy of its signal with room under the fanout limit, so that no base net
# needs a new buffer in front of its own loads
proc signal_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]] || [string match "clk*" [$inst getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}
set moved_loads 0
foreach inst [concat [dict values $new_gates] [lmap entry [dict values $new_flops] {lindex $entry 0}]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD}
        || [$net getSigType] in {POWER GROUND CLOCK} || [sinks $net] <= $leaf_fanout_limit} {
      continue
    }
    set here [location $inst]
    set best ""
    set nearest 1e9
    foreach copy [buffered_copies [signal_root $net]] {
      if {[sinks $copy] >= $leaf_fanout_limit || [$copy getFirstOutput] eq "NULL"} {
        continue
      }
      set far [distance [location [[$copy getFirstOutput] getInst]] $here]
      if {$far < $nearest} {
        set best $copy
        set nearest $far
      }
    }
    if {$best ne ""} {
      reconnect $inst [[$iterm getMTerm] getName] $best
      incr moved_loads
    }
  }
}
puts "eco loads: $moved_loads new inputs moved to buffered copies with room"

# clock of each new register, from its sibling's gate or domain: the leaf beside which it was placed, else a leaf
# with room under the fanout limit near it, else a new leaf buffer of its own. new leaf buffers drive only new
# registers, and no base sink changes its driver.
set tree_changes {}
set tree_cells {}
set clock_places {}
set new_leaves [dict create]
set far_leaves [dict create]
dict for {domain nets} $leaves {
  dict set new_leaves $domain {}
  dict set far_leaves $domain {}
}
set base_nets [dict create]
foreach net [[block] getNets] {
  dict set base_nets [$net getName] 1
}
dict for {name entry} $new_flops {
  lassign $entry flop sibling
  set domain [clock_domain [$sibling findITerm CLK]]
  set here [location $flop]
  set best ""
  set best_distance $leaf_reach
  if {[dict exists $planned_leaf $name] && [sinks [dict get $planned_leaf $name]] < $leaf_fanout
      && [distance [location [[[dict get $planned_leaf $name] getFirstOutput] getInst]] $here] <= $leaf_reach / 2} {
    set best [dict get $planned_leaf $name]
    set best_distance -1
  }
  dict for {leaf_name net} [dict get $leaves $domain] {
    if {$best_distance < 0 || [sinks $net] >= $leaf_fanout} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set far [distance [location $driver] $here]
    if {$far < $best_distance} {
      set best $net
      set best_distance $far
    }
  }
  if {$best eq ""} {
    # a new leaf of this domain near the register
    set best_distance $leaf_reach
    foreach leaf [dict get $new_leaves $domain] {
      set driver [[$leaf getFirstOutput] getInst]
      set far [distance [location $driver] $here]
      if {[sinks $leaf] < $leaf_fanout && $far < $best_distance} {
        set best $leaf
        set best_distance $far
      }
    }
  }
  if {$best eq ""} {
    # a new leaf beside the register, under the nearest parent of the domain's leaves with room. a new branch higher
    # up would load a net that many registers share, or the gate itself, and delay them all.
    set nearest $leaf_reach
    set parent ""
    dict for {leaf_name net} [dict get $leaves $domain] {
      set driver [[$net getFirstOutput] getInst]
      if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
        continue
      }
      set candidate [[$driver findITerm A] getNet]
      set upper [$candidate getFirstOutput]
      if {$upper eq "NULL" || ![string match "sg13g2_buf_*" [[[$upper getInst] getMaster] getName]]} {
        continue
      }
      set far [distance [location $driver] $here]
      if {[sinks $candidate] < $leaf_fanout && $far < $nearest} {
        set parent $candidate
        set nearest $far
        set template $driver
      }
    }
    if {$parent ne ""} {
      set buffer [odb::dbInst_create [block] [$template getMaster] "clkbuf_eco_veto_[llength $tree_cells]"]
      lassign [$flop getLocation] x y
      take_site $buffer $x $y
      reconnect $buffer A $parent
      set net [odb::dbNet_create [block] "clknet_eco_veto_[llength $tree_cells]"]
      reconnect $buffer X $net
      $net setSigType CLOCK
      lappend tree_cells [$buffer getName]
      lappend tree_changes [$parent getName]
      dict lappend new_leaves $domain $net
      set best $net
    }
  }
  if {$best eq ""} {
    # a register far from every room in its domain's tree shares a far leaf buffer with new registers near it
    foreach entry [dict get $far_leaves $domain] {
      lassign $entry net first
      if {[sinks $net] < $leaf_fanout && [distance [location $first] $here] <= $leaf_reach} {
        set best $net
        break
      }
    }
  }
  if {$best eq ""} {
    # else the nearest leaf with room takes a new buffer beside its driver, whose own net alone runs to the
    # register: the base leaf keeps its length and gains one load
    set nearest 1e9
    set leaf ""
    dict for {leaf_name net} [dict get $leaves $domain] {
      set far [distance [location [[$net getFirstOutput] getInst]] $here]
      if {[sinks $net] < $leaf_fanout && $far < $nearest} {
        set leaf $net
        set nearest $far
      }
    }
    if {$leaf eq ""} {
      error "no leaf with room for $name"
    }
    set buffer [odb::dbInst_create [block] [$db findMaster sg13g2_buf_4] "clkbuf_eco_veto_[llength $tree_cells]"]
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    take_site $buffer $x $y
    reconnect $buffer A $leaf
    set best [odb::dbNet_create [block] "clknet_eco_veto_[llength $tree_cells]"]
    reconnect $buffer X $best
    $best setSigType CLOCK
    lappend tree_cells [$buffer getName]
    lappend tree_changes [$leaf getName]
    dict lappend far_leaves $domain [list $best $flop]
  } elseif {[dict exists $base_nets [$best getName]]} {
    lappend tree_changes [$best getName]
  }
  reconnect $flop CLK $best
  lappend clock_places [list $name [$best getName] [format %.1f [distance [location [[$best getFirstOutput] getInst]] $here]]]
}
set tree_changes [lsort -unique $tree_changes]

# a new leaf drives fewer registers than the base's, so it comes early, and one far from its parent late: an early
# leaf gets copies of its own buffer in front, a late one larger new buffers, until its registers' mean arrival at the
# fast corner is within a step of their siblings'
set balance_step 0.04
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc arrival_mean {flops} {
  set values {}
  foreach flop $flops {
    set clock [expr {[string match "u_cfg.*" [$flop getName]] ? "clk_cfg" : "clk_core"}]
    set value [pin_arrival [timing_pin $flop CLK] $clock fast]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return [expr {[llength $values] ? [mean $values] : ""}]
}
set balance_cells 0
for {set pass 0} {$pass < 4} {incr pass} {
  estimate_parasitics -placement
  set added 0
  dict for {domain leaf_nets} $new_leaves {
    foreach leaf $leaf_nets {
      set flops {}
      set siblings {}
      foreach iterm [$leaf getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $new_flops [string map {\\ ""} [$inst getName]]]} {
          lappend flops $inst
          lappend siblings [lindex [dict get $new_flops [string map {\\ ""} [$inst getName]]] 1]
        }
      }
      set early [arrival_mean $flops]
      set target [arrival_mean $siblings]
      if {$early eq "" || $target eq ""} {
        continue
      }
      set leaf_buffer [[$leaf getFirstOutput] getInst]
      if {$early > $target + $balance_step} {
        # a late leaf gets the smallest of its new buffers one size up
        set smallest ""
        set driver $leaf_buffer
        while {[string match "clkbuf_eco_veto_*" [$driver getName]]} {
          set size [lsearch $buffer_sizes [[$driver getMaster] getName]]
          if {$size >= 0 && $size < [llength $buffer_sizes] - 1
              && ($smallest eq "" || $size < [lsearch $buffer_sizes [[$smallest getMaster] getName]])} {
            set smallest $driver
          }
          set driver [[[$driver findITerm A] getNet] getFirstOutput]
          if {$driver eq "NULL"} {
            break
          }
          set driver [$driver getInst]
        }
        if {$smallest ne ""} {
          set size [lsearch $buffer_sizes [[$smallest getMaster] getName]]
          $smallest swapMaster [$db findMaster [lindex $buffer_sizes [expr {$size + 1}]]]
          incr added
        }
        continue
      }
      if {$early > $target - $balance_step} {
        continue
      }
      set parent [[$leaf_buffer findITerm A] getNet]
      set buffer [odb::dbInst_create [block] [$leaf_buffer getMaster] "clkbuf_eco_veto_[llength $tree_cells]"]
      lassign [$leaf_buffer getLocation] x y
      take_site $buffer $x $y
      reconnect $buffer A $parent
      set net [odb::dbNet_create [block] "clknet_eco_veto_[llength $tree_cells]"]
      $net setSigType CLOCK
      reconnect $buffer X $net
      reconnect $leaf_buffer A $net
      lappend tree_cells [$buffer getName]
      incr added
    }
  }
  incr balance_cells $added
  if {$added == 0} {
    break
  }
}
puts "eco clock: [llength $tree_cells] new tree buffers, $balance_cells of them for balance, [llength $tree_changes] base tree nets with new sinks"

# scan: each new flop joins the chain order beside a flop on its leaf, and the chain cuts move so that the chains
# stay within one flop of each other
set chains {}
set handle [open $base_build/scan_chains.txt r]
foreach line [split [read $handle] "\n"] {
  set words [regexp -inline -all {\S+} $line]
  switch -- [lindex $words 0] {
    chain {
      lappend chains [list [lindex $words 2] [lindex $words 3] {}]
    }
    flop - lockup {
      set chain [lindex $chains end]
      lset chain 2 [concat [lindex $chain 2] [list [lrange $words 0 end]]]
      lset chains end $chain
    }
  }
}
close $handle
set order {}
set chain_of [dict create]
set old_inputs [dict create]
foreach chain $chains {
  lassign $chain in_port out_port elements
  set first 1
  foreach element $elements {
    lappend order $element
    set inst [[block] findInst [lindex $element 1]]
    set pin [expr {[lindex $element 0] eq "lockup" ? "D" : "SCD"}]
    dict set old_inputs [lindex $element 1] [[[$inst findITerm $pin] getNet] getName]
  }
}
proc element_index {name} {
  set index 0
  foreach element $::order {
    if {[lindex $element 1] eq $name} {
      return $index
    }
    incr index
  }
  return -1
}
dict for {name entry} $new_flops {
  lassign $entry flop sibling
  set leaf [[$flop findITerm CLK] getNet]
  set anchor ""
  set here [location $flop]
  set nearest 1e9
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ![$iterm isInputSignal] || ![dict exists $base_insts [$inst getName]]} {
      continue
    }
    set far [distance [location $inst] $here]
    if {$far < $nearest} {
      set anchor $inst
      set nearest $far
    }
  }
  if {$anchor eq ""} {
    set anchor $sibling
  }
  set index [element_index [$anchor getName]]
  if {$index < 0} {
    error "[$anchor getName] is in no chain"
  }
  set domain [lindex [lindex $order $index] 2]
  set order [linsert $order [expr {$index + 1}] [list flop [$flop getName] $domain rise]]
}

# new cuts, balanced to within one flop; the change of domain and its lockup latch stay inside the second chain
set total 0
foreach element $order {
  if {[lindex $element 0] eq "flop"} {
    incr total
  }
}
set cuts {}
set count 0
set index 0
set chain 1
foreach element $order {
  if {[lindex $element 0] eq "flop"} {
    incr count
    if {$chain < [llength $chains] && $count == ($total * $chain + [llength $chains] - 1) / [llength $chains]} {
      lappend cuts $index
      incr chain
    }
  }
  incr index
}
lappend cuts [expr {[llength $order] - 1}]

# links: each element's scan input from the element before it, the first from the chain's scan input
set start 0
set new_chains {}
foreach end $cuts chain $chains {
  lassign $chain in_port out_port
  set elements [lrange $order $start $end]
  lappend new_chains [list $in_port $out_port $elements]
  set start [expr {$end + 1}]
}
foreach chain $new_chains {
  set previous ""
  foreach element [lindex $chain 2] {
    if {$previous eq "" && [lindex $element 0] eq "lockup"} {
      error "a chain would begin with a lockup latch"
    }
    if {$previous ne "" && [lindex $element 0] eq "flop" && [lindex $previous 0] eq "flop"
        && [lindex $element 2] ne [lindex $previous 2]} {
      error "a chain would change domain without a lockup latch at [lindex $element 1]"
    }
    set previous $element
  }
}

set chain_inputs {}
set chain_outputs {}
set old_next_input [dict create]
set old_previous [dict create]
foreach chain $chains {
  lassign $chain in_port out_port elements
  set previous_name "start:$in_port"
  foreach element $elements {
    dict set old_previous [lindex $element 1] $previous_name
    set previous_name [lindex $element 1]
  }
  lappend chain_inputs [[block] findNet [dict get $old_inputs [lindex $elements 0 1]]]
  set port_net [[[block] findBTerm $out_port] getNet]
  set driver [[$port_net getFirstOutput] getInst]
  if {![string match "sg13g2_buf_*" [[$driver getMaster] getName]]} {
    error "$out_port has no output buffer"
  }
  lappend chain_outputs [$driver findITerm A]
  foreach this [lrange $elements 0 end-1] next [lrange $elements 1 end] {
    dict set old_next_input [lindex $this 1] [dict get $old_inputs [lindex $next 1]]
  }
}
set relinked 0
set number 0
foreach chain $new_chains {
  lassign $chain in_port out_port elements
  set previous ""
  foreach element $elements {
    lassign $element kind name domain
    set inst [[block] findInst $name]
    set pin [expr {$kind eq "lockup" ? "D" : "SCD"}]
    set previous_name [expr {$previous eq "" ? "start:$in_port" : [lindex $previous 1]}]
    if {[dict exists $old_previous $name] && [dict get $old_previous $name] eq $previous_name} {
      # an unchanged link keeps its net, hold cells and all
      set previous $element
      continue
    }
    if {$previous eq ""} {
      set source [lindex $chain_inputs $number]
    } elseif {![dict exists $old_inputs $name] && [dict exists $old_next_input [lindex $previous 1]]} {
      # a new flop takes the link that left the flop before it, with any hold cells on that link
      set source [[block] findNet [dict get $old_next_input [lindex $previous 1]]]
    } else {
      set source [[[[block] findInst [lindex $previous 1]] findITerm Q] getNet]
    }
    if {[[$inst findITerm $pin] getNet] ne $source} {
      reconnect $inst $pin $source
      incr relinked
    }
    set previous $element
  }
  set out_pin [lindex $chain_outputs $number]
  set last_q [[[[block] findInst [lindex $previous 1]] findITerm Q] getNet]
  if {[$out_pin getNet] ne $last_q} {
    reconnect [$out_pin getInst] A $last_q
    incr relinked
  }
  incr number
}
sweep_named [dict values $old_inputs]
set handle [open $eco_out/scan_chains.txt w]
set lengths {}
set number 0
foreach chain $new_chains {
  lassign $chain in_port out_port elements
  set flops [llength [lsearch -all -index 0 $elements flop]]
  lappend lengths $flops
  puts $handle "chain $number $in_port $out_port $flops"
  foreach element $elements {
    puts $handle [join $element " "]
  }
  incr number
}
close $handle
puts "eco scan: chains of [join $lengths {, }] flops, $relinked links changed"

# placement: base cells stay where they are, new cells take the nearest free sites
foreach inst [[block] getInsts] {
  if {[dict exists $base_insts [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
set base_cells {}
foreach inst [[block] getInsts] {
  if {[dict exists $base_insts [$inst getName]]} {
    lappend base_cells [$inst getName]
  }
}
set_dont_touch [get_cells $base_cells]

# the fillers that no new cell covers come back where they were
proc restore_fillers {} {
  set taken {}
  foreach inst [[block] getInsts] {
    if {![dict exists $::base_insts [$inst getName]]} {
      lappend taken [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]
    }
  }
  set db [ord::get_db]
  set restored 0
  set dropped {}
  foreach filler $::fillers {
    lassign $filler name master x y orient
    set cell [$db findMaster $master]
    set x_end [expr {$x + [$cell getWidth]}]
    set y_end [expr {$y + [$cell getHeight]}]
    set free 1
    foreach {x0 y0 x1 y1} $taken {
      if {$x < $x1 && $x_end > $x0 && $y < $y1 && $y_end > $y0} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create [block] $cell $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr restored
    } else {
      lappend dropped $name
    }
  }
  return [list $restored $dropped]
}

# repair of the new and touched paths with new cells, the base cells being held; hold keeps the release's margin
# for the sign-off's extraction, setup a little more than the release's. the base's nets keep their extracted
# parasitics, so that estimates of global routes, which read hold worse, pad no base register, and hold is repaired
# only once the new wires are extracted too.
set hold_margin 0.04
set setup_margin 0.06
set route_threads 6
for {set round 1} {1} {incr round} {
  repair_design -slew_margin 40
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal {*}[tool_options repair_keep_placement]
  if {$round > 1} {
    repair_hold_to_margin $hold_margin $::hold_uncertainty $top_modes
  }
  detailed_placement
  foreach inst [[block] getInsts] {
    if {![dict exists $base_insts [$inst getName]] && ![string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend touched_nets [[$iterm getNet] getName]
        }
      }
    }
  }
  foreach name [lsort -unique $touched_nets] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set touched_nets {}
  global_route -end_incremental

  lassign [restore_fillers] restored dropped
  filler_placement -prefix ECO_FILLER_ {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  check_placement
  puts "eco fill: $restored base fillers kept, [llength $dropped] gave way"

  set_thread_count $route_threads
  detailed_route -output_drc $eco_reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
  set_thread_count $::env(FLOW_THREADS)
  check_antennas -report_file $eco_reports/eco_antennas.rpt

  extract_parasitics -ext_model_file $flow_platform/rcx_patterns.rules
  read_corner_parasitics $eco_out/eco_round$round.spef
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "eco round %d: worst setup %.3f ns, worst hold %.3f ns" $round $setup $hold]
  report_checks -path_delay max -group_path_count 12 -format end
  report_checks -path_delay min -group_path_count 6 -format end
  if {($setup >= $setup_margin - 0.01 && $hold >= 0.02) || $round >= 3} {
    break
  }
  foreach inst [[block] getInsts] {
    if {[string match "ECO_FILLER_*" [$inst getName]] || ([string match "sg13g2_fill_*" [[$inst getMaster] getName]])} {
      odb::dbInst_destroy $inst
    }
  }
  global_route -start_incremental
}

# record of the change, for the frozen check's exceptions and the run record
set handle [open $eco_reports/eco_changes.txt w]
foreach entry $removed {
  puts $handle "removed [join $entry { }]"
}
foreach name $tree_cells {
  puts $handle "tree_cell $name"
}
foreach name $tree_changes {
  puts $handle "tree_net $name"
}
foreach entry $clock_places {
  puts $handle "clock [join $entry { }]"
}
foreach name $dropped {
  puts $handle "filler $name"
}
set added 0
foreach inst [[block] getInsts] {
  if {![dict exists $base_insts [$inst getName]] && ![string match "sg13g2_fill_*" [[$inst getMaster] getName]]} {
    puts $handle "added [$inst getName] [[$inst getMaster] getName]"
    incr added
  }
}
close $handle
puts "eco record: $added cells added, [llength $removed] removed, [llength $dropped] fillers gave way"

report_clock_figures eco_veto
report_stage_summary eco_veto
save_stage eco_veto

# hand-off as the base's final stage writes it
write_def $flow_build/final.def.new
file rename -force $flow_build/final.def.new $flow_build/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_build/final.v.new
file rename -force $flow_build/final.v.new $flow_build/final.v
set ::env(MERGE_LEFS) $::env(FLOW_LEFS)
set ::env(MERGE_GDS) $::env(FLOW_GDS)
set ::env(MERGE_BLOCK_GDS) build/lane_partition/final.gds
puts [exec $::env(PYTHON_EXE) scripts/merge_top_gds.py $flow_build/final.def $flow_platform/sg13g2.map $flow_build/final.gds]
