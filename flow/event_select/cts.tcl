source flow/event_select/setup.tcl
source flow/event_select/procs.tcl

load_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# the srams leave the tree while it is built. on it they would share the partitions' early branch and be clocked
# about 1.2 ns ahead of the registers, which costs the input paths into them (axis_tready to A_MEN) their setup.
set srams [instances_of_master $sram_master]
foreach sram $srams {
  [$sram findITerm A_CLK] disconnect
}

# the partitions' clk_core pins leave it too. as sinks they would make the builder delay every leaf of the top by the
# partitions' own insertion, so they get an early branch of their own after the tree is built, and the two are
# matched at their roots.
set partitions [instances_of_master $partition_master]
foreach partition $partitions {
  [$partition findITerm clk_core] disconnect
}

# the host link's first stage leaves it as well, and gets a tree of its own below
set core_mux u_clk_core_mux.u_cell
set core_root [[[[block] findInst $core_mux] findITerm X] getNet]
set host_link_registers [dict create]
foreach side {west east} pattern [list $host_link_first $host_link_second] {
  set found {}
  foreach inst [[block] getInsts] {
    if {[regexp $pattern [$inst getName] -> bit] && [$inst findITerm CLK] ne "NULL"} {
      lappend found [list $bit $inst]
    }
  }
  if {[llength $found] != $host_link_width} {
    error "found [llength $found] host link registers for $pattern, expected $host_link_width"
  }
  set found [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
  foreach inst $found {
    if {[[$inst findITerm CLK] getNet] ne $core_root} {
      error "[$inst getName] is not clocked by the clk_core mux"
    }
  }
  dict set host_link_registers $side $found
}
foreach inst [dict get $host_link_registers west] {
  [$inst findITerm CLK] disconnect
}

# each clock mux stands at the centre of the top's registers of its clock, so that the tree's trunk reaches every
# side alike. placement left clk_core's mux 310 um east of the block's centre in a trial of release 1.4, and the
# builder's tree came out one level deeper and 0.18 ns later at the slow corner than on a placement 90 um east of it.
foreach {clock mux} {clk_core u_clk_core_mux.u_cell clk_cfg u_clk_cfg_mux.u_cell} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set inst [[block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  set inst [[block] findInst $mux]
  $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  $inst setPlacementStatus PLACED
  puts [format "clock mux: %s at the centre of %d %s registers, (%.1f, %.1f) um" $mux $count $clock \
    [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}
detailed_placement

# trees of clk_core and clk_cfg from their clock muxes, which scan_clk also passes through, clustered for slew and
# skew alone. the muxes are not copied into the trees, because a copy fed from the port side would escape the
# balancing of the roots below.
set cts_cluster_size 8
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# leaves aim at 0.18 ns at the slow corner, under the sign-off's 150 ps at typical (Clock tree, section Design values)
set cts_leaf_slew 0.18
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -buf_list $cts_buffers \
  {*}[tool_options tree_leaf_slew $cts_leaf_slew] {*}[tool_options tree_keep_gates]
detailed_placement

# first register behind the sram's read data, through buffers and logic
proc read_data_register {sram} {
  set front [list [[$sram findITerm {A_DOUT[0]}] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || $inst eq $sram} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          return $inst
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  error "no read-data register found for [$sram getName]"
}

# each sram hangs on a buffer of its own, on the ungated clk_core tree net nearest to its clock pin whose arrival is
# sram_lead to sram_lead + sram_window ahead of its read-data register. the lead adds margin to the 5.19 ns read
# path and to the srams' long input hold, and is taken from the input setup, which has about 4 ns to spare. the
# srams had the ungated clock in the netlist, so a net behind a clock gate cannot take them. the buffer stands
# beside the net's driver, because a long stub there would delay the registers on the same net; its own wire to
# the sram takes about 0.1 ns of the lead.
set sram_lead 0.4
set sram_window 0.2
estimate_parasitics -placement
set ungated {}
set front [list [[[[block] findInst $core_mux] findITerm X] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    lappend ungated $net
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" $master]} {
        lappend next [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  set front $next
}
set tree_nets {}
foreach net $ungated {
  set driver [$net getFirstOutput]
  set arrival [pin_arrival [timing_pin [$driver getInst] [[$driver getMTerm] getName]] clk_core slow]
  if {$arrival ne ""} {
    lappend tree_nets [list $net $arrival {*}[[$driver getInst] getLocation]]
  }
}
puts "sram clock: [llength $tree_nets] ungated clk_core nets"
# the builder's upper levels need not pass near every sram: a net found far away gets repeaters at most
# sram_feed_span apart, the last beside the clock pin, and where the measured arrival still falls more than
# sram_tolerance after the target, the choice is made again that much earlier
set sram_reach 300.0
set sram_feed_span 600.0
set sram_tolerance 0.1
set db [ord::get_db]
set index 0
foreach sram $srams {
  set capture [read_data_register $sram]
  set target [expr {[pin_arrival [timing_pin $capture CLK] clk_core slow] - $sram_lead}]
  set pin [[$sram findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set shift 0.0
  for {set attempt 0} {1} {incr attempt} {
    set chosen ""
    set nearest ""
    foreach entry $tree_nets {
      lassign $entry net arrival x y
      if {$arrival > $target - $shift || $arrival < $target - $shift - $sram_window ||
          [llength [$net getITerms]] > $cts_cluster_size} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set chosen $net
        set chosen_arrival $arrival
      }
    }
    if {$chosen eq ""} {
      error "no ungated clk_core net is $sram_lead to [expr {$sram_lead + $sram_window}] ns ahead of [$capture getName]"
    }
    lassign [[[$chosen getFirstOutput] getInst] getLocation] driver_x driver_y
    set feed_steps [expr {[microns $nearest] > $sram_reach ? int(ceil([microns $nearest] / $sram_feed_span)) : 0}]
    set chain {}
    set input $chosen
    for {set step 0} {$step <= $feed_steps} {incr step} {
      set share [expr {$feed_steps ? double($step) / $feed_steps : 0.0}]
      set name [expr {$step ? "sram_clock_repeater_${index}_$step" : "sram_clock_buffer_$index"}]
      set buffer [odb::dbInst_create [block] [$db findMaster sg13g2_buf_8] $name]
      set output [odb::dbNet_create [block] [expr {$step ? "${name}_out" : "sram_clock_$index"}]]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {round($driver_x + $share * ($pin_x - $driver_x))}] \
        [expr {round($driver_y + $share * ($pin_y - $driver_y))}]
      $buffer setPlacementStatus PLACED
      lappend chain $buffer $output
      set input $output
    }
    [$sram findITerm A_CLK] connect $input
    detailed_placement
    estimate_parasitics -placement
    set reached [pin_arrival [timing_pin $sram A_CLK] clk_core slow]
    puts [format "sram clock: %s on %s with %d repeaters, %.3f ns against %.3f ns at %s" [$sram getName] \
      [$chosen getName] $feed_steps $reached [expr {$target + $sram_lead}] [$capture getName]]
    if {$reached <= $target + $sram_tolerance || $attempt >= 2} {
      break
    }
    # too late by the chain's own delay: taken out, and chosen again that much earlier
    set shift [expr {$shift + $reached - $target}]
    [$sram findITerm A_CLK] disconnect
    foreach {buffer output} $chain {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
  }
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach sram $srams {
  set capture [read_data_register $sram]
  puts [format "sram clock: %s at %.3f ns, its read-data register at %.3f ns" [$sram getName] \
    [pin_arrival [timing_pin $sram A_CLK] clk_core slow] [pin_arrival [timing_pin $capture CLK] clk_core slow]]
}

proc branch_buffer {name master x y input} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [block] ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation [database_units $x] [database_units $y]
  $inst setPlacementStatus PLACED
  return $net
}

# a delay cell in front of the given loads of a net, beside the net's driver
# a delay cell taken out again, its loads back on its input net, which is returned
proc remove_delay_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  estimate_parasitics -placement
  return $input
}

proc delay_loads {net loads cell name} {
  set location [[[$net getFirstOutput] getInst] getLocation]
  set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
    -buffer_name $name -net_name $name]
  set inst [[block] findInst [get_name $buffer]]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [[$inst findITerm X] getNet] setSigType CLOCK
  detailed_placement
  estimate_parasitics -placement
  return $inst
}

# host link stages. the port budgets count from the mean arrival of clk_core's registers, and both ports keep
# their hold without delay cells once the west stage, which captures host_link_in, is clocked host_link_lead ahead of
# that mean and the east stage, which drives host_link_out, host_link_lag behind it, at the fast corner (Clock tree,
# section Host link). the west stage gets a tree of its own, hung on the nearest register tree net that is early
# enough, with delay cells in front of its root for the rest. the east stage stays on the register tree, and delay
# cells in front of it on each of its leaf nets move it back.
set host_link_lead 0.12
set host_link_lag 0.02
set host_link_tolerance 0.02
set host_link_reach 500.0
set host_link_leaf_cell sg13g2_buf_2
set host_link_upper_cell sg13g2_buf_4
set host_link_root_cell sg13g2_buf_8
set host_link_delay_cell sg13g2_buf_2
set host_link_feed_cell sg13g2_buf_16
set host_link_feed_span 600.0

proc fast_arrival {pin} {
  with_output_to_variable text {report_arrival -scene fast -digits 4 $pin}
  if {![regexp {\(clk_core \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no clk_core arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# mean arrival at the fast corner, midway between early and late, of the top's clk_core registers and of one stage
proc core_mean_fast {} {
  set values {}
  foreach pin [all_registers -clock [get_clocks clk_core] -rise_clock [get_clocks clk_core] -clock_pins -edge_triggered] {
    if {![get_property [$pin instance] is_macro]} {
      lappend values [fast_arrival $pin]
    }
  }
  return [mean $values]
}
proc stage_offset {registers} {
  return [expr {[mean [lmap inst $registers {fast_arrival [timing_pin $inst CLK]}]] - [core_mean_fast]}]
}

# a buffer at the centre of its loads, driving their clock or buffer inputs
proc host_link_level {name master loads} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [block] ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach load $loads {
    set pin [expr {[$load findITerm CLK] ne "NULL" ? [$load findITerm CLK] : [$load findITerm A]}]
    $pin connect $net
  }
  lassign [centre_of $loads] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# groups of at most size items, in order and as even as they come
proc even_groups {items size} {
  set count [expr {int(ceil([llength $items] / double($size)))}]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    lappend groups [lrange $items [expr {$index * [llength $items] / $count}] \
      [expr {($index + 1) * [llength $items] / $count - 1}]]
  }
  return $groups
}

# west tree: leaves of 7 or 8 registers in bit order, an upper buffer for up to 8 leaves, one root
set west_registers [dict get $host_link_registers west]
set leaves {}
foreach group [even_groups $west_registers 8] {
  lappend leaves [host_link_level clock_branch_host_leaf[llength $leaves] $host_link_leaf_cell $group]
}
set uppers {}
foreach group [even_groups $leaves 8] {
  lappend uppers [host_link_level clock_branch_host_upper[llength $uppers] $host_link_upper_cell $group]
}
set west_root [host_link_level clock_branch_host_root $host_link_root_cell $uppers]
detailed_placement
estimate_parasitics -placement

# ungated clk_core tree nets with a free load, the srams' own nets left out, and their arrival at the fast corner
set core_root [[[[block] findInst $core_mux] findITerm X] getNet]
set hang_nets {}
set front [list $core_root]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] <= $cts_cluster_size && $net ne $core_root &&
        ![string match sram_clock_* [[$driver getInst] getName]]} {
      lappend hang_nets [list $net [fast_arrival [timing_pin [$driver getInst] [[$driver getMTerm] getName]]] \
        {*}[[$driver getInst] getLocation]]
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" $master]} {
        lappend next [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  set front $next
}
puts "host link clock: [llength $hang_nets] ungated clk_core nets with a free load"

# the root hangs on the nearest of them first, which gives the west tree's delay, and then on the latest net within
# reach that is early enough
set root_input [$west_root findITerm A]
set centre [centre_of $west_registers]
set by_distance [lsort -real -index 0 [lmap entry $hang_nets {
  lassign $entry net arrival x y
  list [manhattan $centre [list $x $y]] $net $arrival
}]]
lassign [lindex $by_distance 0] distance net arrival
$root_input connect $net
estimate_parasitics -placement
set core_mean [core_mean_fast]
set tree_delay [expr {[stage_offset $west_registers] + $core_mean - $arrival}]
set wanted [expr {$core_mean - $host_link_lead - $tree_delay}]
for {set attempt 0} {1} {incr attempt} {
  set chosen ""
  foreach entry $by_distance {
    lassign $entry distance net arrival
    if {[microns $distance] <= $host_link_reach && $arrival <= $wanted &&
        ($chosen eq "" || $arrival > $chosen_arrival + $host_link_tolerance)} {
      set chosen $net
      set chosen_arrival $arrival
    }
  }
  if {$chosen eq "" && $attempt == 0} {
    # no tree net near the stage is early enough, since the builder's upper levels need not pass by the west end of
    # the band. the root then takes a feed of its own from the mux: a buffer there and repeaters at most
    # host_link_feed_span apart, the last beside the root, so that the delay cells below, which stand beside the
    # last repeater, drive a short wire and step finely.
    lassign [[[block] findInst $core_mux] getLocation] mux_x mux_y
    lassign [$west_root getLocation] root_x root_y
    set feed_length [microns [expr {abs($root_x - $mux_x) + abs($root_y - $mux_y)}]]
    set feed_steps [expr {max(1, int(ceil($feed_length / $host_link_feed_span)))}]
    set feed [branch_buffer clock_branch_host_feed0 $host_link_feed_cell [microns $mux_x] [microns $mux_y] $core_root]
    for {set step 1} {$step <= $feed_steps} {incr step} {
      set share [expr {double($step) / $feed_steps}]
      set feed [branch_buffer clock_branch_host_feed$step $host_link_feed_cell \
        [microns [expr {$mux_x + $share * ($root_x - $mux_x)}]] [microns [expr {$mux_y + $share * ($root_y - $mux_y)}]] $feed]
    }
    $root_input disconnect
    $root_input connect $feed
    detailed_placement
    estimate_parasitics -placement
    puts [format "host link clock: no tree net within %.0f um was %.3f ns early enough, the west root has a feed of its own" \
      $host_link_reach $wanted]
    break
  }
  if {$chosen eq ""} {
    error [format "no ungated clk_core net within %.0f um is %.3f ns early enough for the west host link stage" \
      $host_link_reach $wanted]
  }
  $root_input disconnect
  $root_input connect $chosen
  $west_root setLocation {*}[[[$chosen getFirstOutput] getInst] getLocation]
  detailed_placement
  estimate_parasitics -placement
  # the root's new place changes the tree's delay: a stage still late takes an earlier net
  set late [expr {[stage_offset $west_registers] + $host_link_lead}]
  if {$late <= $host_link_tolerance || $attempt >= 3} {
    break
  }
  set wanted [expr {$chosen_arrival - $late}]
}
set offset [stage_offset $west_registers]
for {set count 0} {$offset < -$host_link_lead - $host_link_tolerance} {incr count} {
  if {$count >= 12} {
    error [format "the west host link stage stays %.3f ns from the mean after %d delay cells" $offset $count]
  }
  set cell [delay_loads [$root_input getNet] [timing_pin $west_root A] $host_link_delay_cell \
    clock_branch_host_delay_$count]
  set last $offset
  set offset [stage_offset $west_registers]
  # a step past the target stays only if it came nearer
  if {$offset > -$host_link_lead && abs($offset + $host_link_lead) > abs($last + $host_link_lead)} {
    remove_delay_cell $cell
    set offset [stage_offset $west_registers]
    break
  }
}
puts [format "host link clock: west stage on %s with %d delay cells, %.3f ns from the mean at the fast corner" \
  [[$root_input getNet] getName] $count $offset]

# east stage: one delay cell in front of its registers on each of their leaf nets, a step at a time
set east_registers [dict get $host_link_registers east]
for {set count 0} {[set offset [stage_offset $east_registers]] < $host_link_lag - $host_link_tolerance} {incr count} {
  if {$count >= 4} {
    error [format "the east host link stage stays %.3f ns from the mean after %d steps" $offset $count]
  }
  set leaf_loads [dict create]
  foreach inst $east_registers {
    dict lappend leaf_loads [[$inst findITerm CLK] getNet] [get_full_name [timing_pin $inst CLK]]
  }
  set index 0
  dict for {net pins} $leaf_loads {
    set location [[[$net getFirstOutput] getInst] getLocation]
    set name host_link_balance_${count}_$index
    set buffer [insert_buffer -buffer_cell $host_link_delay_cell -net [get_nets [$net getName]] \
      -load_pins [get_pins $pins] -buffer_name $name -net_name $name]
    set inst [[block] findInst [get_name $buffer]]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [[$inst findITerm X] getNet] setSigType CLOCK
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
}
puts [format "host link clock: east stage behind %d delay steps, %.3f ns from the mean at the fast corner" \
  $count $offset]

# early branch to the partitions: a buffer at the mux, one at the middle of the partition row, one for each pair and
# one above each partition's pin, at the same offset in all four, so the partitions see the same branch
set branch_cell sg13g2_buf_16
set branch_leaf_cell sg13g2_buf_8
set branch_rise 3
set pin_xs {}
foreach partition $partitions {
  set pin [[$partition findITerm clk_core] getBBox]
  lappend pin_xs [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
}
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]
set branch_y [expr {$strip_height + $partition_height + $macro_halo_y + $branch_rise * $row_height}]
lassign [[[block] findInst $core_mux] getLocation] mux_x mux_y
set root_net [branch_buffer clock_branch_root $branch_cell [microns $mux_x] [microns $mux_y] $core_root]
set centre_net [branch_buffer clock_branch_centre $branch_cell [mean $pin_xs] $branch_y $root_net]
foreach pair {0 1} {
  set pair_x [mean [lrange $pin_xs [expr {2 * $pair}] [expr {2 * $pair + 1}]]]
  set pair_net [branch_buffer clock_branch_pair$pair $branch_cell $pair_x $branch_y $centre_net]
  foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set partition [lindex $partitions $lane]
    set leaf_net [branch_buffer clock_branch_lane$lane $branch_leaf_cell [lindex $pin_xs $lane] $branch_y $pair_net]
    [$partition findITerm clk_core] connect $leaf_net
  }
}
# scan_clk to the partitions: the same four levels from the port's input buffer, two rows above the clk_core
# branch. placement left the partitions' scan_clk pins on a chain of repair buffers that treats them as data, and
# their arrival moved by 0.4 ns between builds, while the partitions' scan hold is repaired for a budget. the old
# chain is taken out, and the branch is kept from later repair.
set scan_loads [[[[block] findBTerm scan_clk] getNet] getITerms]
if {[llength $scan_loads] != 1} {
  error "scan_clk should drive its input buffer alone"
}
set scan_input [[lindex $scan_loads 0] getInst]
set scan_root [[$scan_input findITerm X] getNet]

# the port's input buffer drives the branch and the wires to both clock muxes. sized as a data port's buffer it
# gave scan_clk 0.44 ns of slew at the fast corner and held the partitions' scan_clk pins over their budget until a
# design repair to 40 % of the slew limit resized it, so it is a clock buffer here and kept from repair.
set scan_input_cell sg13g2_buf_8
$scan_input swapMaster [[ord::get_db] findMaster $scan_input_cell]
$scan_input setDoNotTouch 1
set scan_pin_xs {}
set stale {}
foreach partition $partitions {
  set iterm [$partition findITerm scan_clk]
  set pin [$iterm getBBox]
  lappend scan_pin_xs [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  lappend stale [[$iterm getNet] getName]
  $iterm disconnect
}

# repair buffers and inverters left without a load
while {[llength $stale]} {
  set next {}
  foreach name [lsort -unique $stale] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || $net eq $scan_root || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  set stale $next
}

set scan_branch_y [expr {$branch_y + 2 * $row_height}]
lassign [$scan_input getLocation] scan_x scan_y
set scan_branch_root [branch_buffer scan_branch_root $branch_cell [microns $scan_x] [microns $scan_y] $scan_root]
set scan_centre [branch_buffer scan_branch_centre $branch_cell [mean $scan_pin_xs] $scan_branch_y $scan_branch_root]
foreach pair {0 1} {
  set pair_x [mean [lrange $scan_pin_xs [expr {2 * $pair}] [expr {2 * $pair + 1}]]]
  set pair_net [branch_buffer scan_branch_pair$pair $branch_cell $pair_x $scan_branch_y $scan_centre]
  foreach lane [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set leaf_net [branch_buffer scan_branch_lane$lane $branch_leaf_cell [lindex $scan_pin_xs $lane] $scan_branch_y \
      $pair_net]
    [[lindex $partitions $lane] findITerm scan_clk] connect $leaf_net
  }
}
set scan_branch_nets {}
set scan_branch_cells {}
foreach name {root centre pair0 pair1 lane0 lane1 lane2 lane3} {
  lappend scan_branch_nets scan_branch_${name}_out
  lappend scan_branch_cells scan_branch_$name
}
global_connect
detailed_placement

# scan chains stitched again by leaf, now that the leaves are known
lassign [scan_reorder $scan_chains scan_in scan_out $flow_build/scan_chains.txt] hops shared
puts "scan: $shared of $hops shift paths between flops on one leaf"
global_connect
detailed_placement

# the constraints again, now with the tree's latency
set ::clock_tree_built 1
read_functional_constraints
set_propagated_clock [all_clocks]
set_dont_touch [get_nets $scan_branch_nets]
set_dont_touch [get_cells $scan_branch_cells]

# the lane inputs run from their pins through one input buffer each to the partitions, whose own delay chains set
# the capture window. hold repair on the estimated wires put delay cells on a few of them, which spread the window's
# data arrivals by up to 0.7 ns at the slow corner, while their hold at the partitions' pins keeps 0.6 ns at the
# fast corner on the final wires. they are kept from repair.
set lane_nets 0
set lane_buffers 0
foreach port [get_ports {lane*_data[*] lane*_frame}] {
  set net [[[block] findBTerm [get_full_name $port]] getNet]
  $net setDoNotTouch 1
  incr lane_nets
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    $buffer setDoNotTouch 1
    [[$buffer findITerm X] getNet] setDoNotTouch 1
    incr lane_buffers
    incr lane_nets
  }
}
puts "lane inputs: $lane_buffers input buffers and $lane_nets nets kept from repair"
estimate_parasitics -placement

# the top's own tree and the early branch both hang on the mux, and the earlier of the two is delayed at its root
# until the means of their registers lie within the tolerance, or at the nearer of the last two steps once the order
# turns. the partitions' mean is their registers' mean from the figures beside the model, not the middle of the
# model's earliest and latest paths, which an sram's early clock pin pulls 0.25 ns early at the slow corner
# (Top-level floorplan, section Clocks)
set balance_cell sg13g2_buf_4
set balance_tolerance 0.05
set branch_input [get_full_name [timing_pin [[block] findInst clock_branch_root] A]]
set branch_count 0
while {$branch_count < 40} {
  set top_mean [mean [dict values [register_arrivals clk_core slow]]]
  set part_mean [partition_mean slow]
  puts [format "branch: top registers %.3f ns, partition registers %.3f ns, %d cells" $top_mean $part_mean $branch_count]
  set early [expr {$part_mean < $top_mean ? "partitions" : "top"}]
  set branch_error [expr {$top_mean - $part_mean}]
  if {abs($branch_error) < $balance_tolerance} {
    break
  }
  if {$branch_count > 0 && $early ne $last_branch_early} {
    # the last cell went past the balance: it stays only if it came nearer
    if {abs($branch_error) > abs($last_branch_error)} {
      remove_delay_cell $inst
      if {$last_branch_early eq "partitions"} {
        set branch_input $last_branch_input
      }
      incr branch_count -1
      puts [format "branch: the last cell taken out again, %.3f ns nearer without it" \
        [expr {abs($branch_error) - abs($last_branch_error)}]]
    }
    break
  }
  set last_branch_early $early
  set last_branch_error $branch_error
  set last_branch_input $branch_input
  set loads {}
  foreach iterm [$core_root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [get_full_name [timing_pin [$iterm getInst] [[$iterm getMTerm] getName]]]
    if {($name eq $branch_input) == ($early eq "partitions")} {
      lappend loads $name
    }
  }
  set inst [delay_loads $core_root [get_pins $loads] $balance_cell ${early}_delay]
  if {$early eq "partitions"} {
    set branch_input [get_full_name [timing_pin $inst A]]
  }
  incr branch_count
}

# clk_cfg and clk_core are one synchronous pair, so the root of the earlier tree is delayed until clk_cfg's mean
# arrival lies the offset behind clk_core's at the fast corner, within the tolerance, or at the nearer of the last
# two steps once the order turns. most paths from clk_cfg into clk_core are register copies of the configuration
# into the engine, with no logic between, whose hold at the fast corner the offset keeps (Clock tree, section
# Configuration clock). the constraints give those paths 0.1 ns more hold uncertainty for the misalignment that the
# chip may bring, so the offset is 0.1 ns more than the 0.08 ns that the copies' hold took without it. the paths the
# other way are mostly status reads through the AXI4-Lite read mux, and the hold repair takes care of the few short
# ones (the timed core reset into the slave, the commit grant).
set cfg_offset 0.18
set cfg_tolerance 0.02
set roots [dict create]
foreach clock {clk_core clk_cfg} mux {u_clk_core_mux.u_cell u_clk_cfg_mux.u_cell} {
  dict set roots $clock [[[[block] findInst $mux] findITerm X] getNet]
}
proc cfg_offset_error {} {
  set core_mean [mean [dict values [register_arrivals clk_core fast]]]
  set cfg_mean [mean [dict values [register_arrivals clk_cfg fast]]]
  puts [format "balance: clk_core mean %.3f ns, clk_cfg mean %.3f ns at the fast corner" $core_mean $cfg_mean]
  return [expr {$cfg_mean - $core_mean - $::cfg_offset}]
}
set balance_count 0
set offset_error [cfg_offset_error]
while {abs($offset_error) >= $cfg_tolerance && $balance_count < 40} {
  set early [expr {$offset_error > 0 ? "clk_core" : "clk_cfg"}]
  set root [dict get $roots $early]
  set location [[[$root getFirstOutput] getInst] getLocation]
  set buffer [insert_buffer -buffer_cell $balance_cell -net [get_nets [$root getName]] \
    -buffer_name ${early}_balance -net_name ${early}_balance]
  set inst [[block] findInst [get_name $buffer]]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  dict set roots $early [[$inst findITerm X] getNet]
  [dict get $roots $early] setSigType CLOCK
  incr balance_count
  detailed_placement
  estimate_parasitics -placement
  set last_error $offset_error
  set offset_error [cfg_offset_error]
  if {($offset_error > 0) != ($last_error > 0)} {
    # the last step went past the offset, and of the two steps the one that leaves clk_cfg at or behind its offset
    # stays, since the copies into the engine take their hold from it and the reads the other way have hold to
    # spare. by the nearer step a trial of release 1.4 kept clk_cfg 0.054 ns behind at the fast corner, and the
    # global route's hold repair put 260 delay cells on the engine's threshold copies alone.
    if {$offset_error < 0} {
      dict set roots $early [remove_delay_cell $inst]
      incr balance_count -1
      estimate_parasitics -placement
      set offset_error [cfg_offset_error]
    }
    break
  }
}
puts [format "balance: %d cells, clk_cfg %.3f ns from its offset behind clk_core at the fast corner" $balance_count \
  $offset_error]

# every mode at both corners. hold is repaired where it fails on the placement estimate, and the margin for the
# wires to come is added on the global routes, where its size was measured.
read_top_modes
estimate_parasitics -placement

# scan_clk at the partitions' pins is brought up to its budget here already, because the scan modes time the lane
# inputs from the mean arrival at the top's registers, which the muxes' scan delay moves too. the placement
# estimate reads these pins late, so this takes fewer cells than the extracted wires ask for, and the ECO stage
# adds the rest.
# the host link's ports keep their hold by the stages' clock offsets, which the estimated wires of this stage and
# the global routes read up to 0.04 ns smaller than the extracted wires do, so their nets and port buffers are
# left to the eco stage's repair
foreach object [host_link_port_objects] {
  $object setDoNotTouch 1
}

set ::round cts
hold_scan_budget
estimate_parasitics -placement
set hold_margin 0.0
repair_design
repair_timing -setup
repair_hold_to_margin $hold_margin $::hold_uncertainty $top_modes $::inter_clock_hold_uncertainty
detailed_placement
check_placement
write_hold_slacks $flow_reports/hold_placement.txt \
  {func fast scan_shift scan_shift_fast scan_capture scan_capture_fast} 0.5

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
report_clock_figures cts
report_stage_summary cts
save_stage cts
