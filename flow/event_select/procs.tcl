# late arrival of the active rising edge at every register clock pin of a clock, macros left out
proc register_arrivals {clock corner} {
  set found [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set inst [[block] findInst [get_full_name [$pin instance]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [pin_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      dict set found $name $arrival
    }
  }
  return $found
}

proc pin_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return $late
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the partition's clock-tree path from its timing model, at the slew seen at its clock pin
proc model_tree_path {corner kind slew} {
  global model_tables
  if {![info exists model_tables($corner,$kind)]} {
    set library [lsearch -inline [set ::env(FLOW_[string toupper $corner]_LIBS)] "*lane_partition_*.lib"]
    set handle [open $library r]
    set text [read $handle]
    close $handle
    regexp {lu_table_template\(template_3\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index
    set start [string first {pin("clk_core")} $text]
    set block [string range $text $start [string first {pin(} $text [expr {$start + 10}]]]
    regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(template_3\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" $block -> values
    set model_tables($corner,$kind) [list [split $index ,] [split $values ,]]
  }
  lassign $model_tables($corner,$kind) slews delays
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set d0 [lindex $delays [expr {$i - 1}]]
  set d1 [lindex $delays $i]
  return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
}

# the partition's clock figures at one corner, written beside its timing model
proc partition_clock {corner key} {
  global partition_clock_figures
  if {![info exists partition_clock_figures($corner)]} {
    set file [lsearch -inline $::env(FLOW_PARTITION_CLOCKS) "*_$corner.clock"]
    if {$file eq ""} {
      error "no partition clock figures for the $corner corner in FLOW_PARTITION_CLOCKS"
    }
    set handle [open $file r]
    set figures [dict create]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^([a-z_]+) (-?[0-9.]+)$} $line -> name value]} {
        dict set figures $name $value
      } elseif {$line ne "" && ![string match "#*" $line]} {
        error "unread line in $file: $line"
      }
    }
    close $handle
    set partition_clock_figures($corner) $figures
  }
  if {![dict exists $partition_clock_figures($corner) $key]} {
    error "no $key in the partition clock figures of the $corner corner"
  }
  return [dict get $partition_clock_figures($corner) $key]
}

# mean arrival at one partition's registers: its pin, the model's latest tree path at the pin's slew, less the
# registers' mean distance before the latest
proc partition_register_mean {partition corner} {
  set pin [get_pins [$partition getName]/clk_core]
  set slew [get_property $pin slew_max]
  set latest [model_tree_path $corner max $slew]
  return [expr {[pin_arrival $pin clk_core $corner] + $latest - [partition_clock $corner mean_before_latest]}]
}

# mean arrival at the registers of all partitions
proc partition_mean {corner} {
  return [mean [lmap partition [instances_of_master $::partition_master] {partition_register_mean $partition $corner}]]
}

# clock pins of the registers on the host-link and stream ports
proc port_register_pins {} {
  set pins [dict create]
  foreach port [get_ports {host_link_* axis_*}] {
    if {[get_property $port direction] eq "input"} {
      set ends {}
      foreach path [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_full_name [[get_property $path endpoint] instance]]
      }
    } else {
      set ends {}
      foreach path [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1000] {
        lappend ends [get_full_name [[get_property $path startpoint] instance]]
      }
    }
    foreach name $ends {
      set inst [[block] findInst $name]
      if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        dict set pins "$name/CLK" 1
      }
    }
  }
  return [dict keys $pins]
}

# insertion, skew and spread of both clocks at both corners, the partitions by their models
proc report_clock_figures {stage} {
  global flow_reports
  set handle [open $flow_reports/${stage}_clocks.txt w]
  set port_pins [port_register_pins]
  foreach corner {slow fast} {
    set means {}
    foreach clock {clk_core clk_cfg} {
      set arrivals [register_arrivals $clock $corner]
      set values [dict values $arrivals]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      lappend means [mean $values]
      puts $handle [format "clocks %s %s %s top insertion %.3f min %.3f mean %.3f skew %.3f registers %d" \
        $stage $corner $clock $high $low [mean $values] [expr {$high - $low}] [llength $values]]
      if {$clock ne "clk_core"} {
        continue
      }
      set latest {}
      foreach partition [instances_of_master $::partition_master] {
        set pin [get_pins [$partition getName]/clk_core]
        set arrival [pin_arrival $pin clk_core $corner]
        set slew [get_property $pin slew_max]
        lappend latest [expr {$arrival + [model_tree_path $corner max $slew]}]
        puts $handle [format "clocks %s %s clk_core %s pin %.3f slew %.3f mean register %.3f latest register %.3f" \
          $stage $corner [$partition getName] $arrival $slew [partition_register_mean $partition $corner] \
          [lindex $latest end]]
      }
      puts $handle [format "clocks %s %s clk_core register means: top %.3f, partitions %.3f" \
        $stage $corner [mean $values] [partition_mean $corner]]
      set flat_high [tcl::mathfunc::max $high {*}$latest]
      puts $handle [format "clocks %s %s clk_core flat insertion %.3f, partitions' latest %.3f to %.3f against the top's %.3f to %.3f" \
        $stage $corner $flat_high [tcl::mathfunc::min {*}$latest] [tcl::mathfunc::max {*}$latest] $low $high]
      set ports {}
      foreach name $port_pins {
        if {[dict exists $arrivals $name]} {
          lappend ports [dict get $arrivals $name]
        }
      }
      set port_mean [mean $ports]
      set offset 0.0
      foreach value $ports {
        set offset [expr {max($offset, abs($value - $port_mean))}]
      }
      puts $handle [format "clocks %s %s clk_core port registers %d mean %.3f spread %.3f to %.3f offset %.3f" \
        $stage $corner [llength $ports] $port_mean [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] $offset]
    }
    puts $handle [format "clocks %s %s clk_cfg minus clk_core mean %.3f" $stage $corner [expr {[lindex $means 1] - [lindex $means 0]}]]
  }
  close $handle
  puts [exec cat $flow_reports/${stage}_clocks.txt]
}

# timing pin of an instance pin, with the brackets of bus names taken literally
proc timing_pin {inst pin} {
  return [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/$pin]
}

# every mode of the top at both corners, scan capture included, with the kit's via resistance
proc read_top_modes {} {
  set constraints [file dirname $::env(FLOW_SDC_FUNC)]
  set_mode func
  read_sdc -mode func $::env(FLOW_SDC_FUNC)
  foreach mode {scan_shift scan_capture} {
    set_mode $mode
    define_scene ${mode}_slow -mode $mode -liberty $::env(FLOW_SLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FLOW_FAST_LIBS)
    read_sdc -mode $mode $constraints/$mode.sdc
  }
  source $::flow_platform/setRC.tcl
  kit_via_resistance
  foreach mode {func scan_shift scan_capture} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# the kit's extraction rules are nominal, so the slow corner is timed with 12 % more capacitance and the fast corner
# with 12 % less; the scan modes keep the nominal file
set corner_capacitance {slow 1.12 fast 0.88}
proc read_corner_parasitics {spef} {
  write_spef $spef
  read_spef $spef
  dict for {corner factor} $::corner_capacitance {
    set scaled [file rootname $spef]_$corner.spef
    puts [exec python3 scripts/scale_spef.py $spef $scaled $factor]
    read_spef -corner $corner $scaled
  }
}

# scan_clk budget at the partitions' scan_clk and clk_core pins from the partition's scan constraints, counted at the
# fast corner
proc scan_budget {} {
  set handle [open $::env(FLOW_PARTITION_SCAN_SDC) r]
  set budget {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set\s+(scan|core)_pin_(min|max)\s+([0-9.]+)\s*$} $line -> side bound value]} {
      dict set budget [dict get {scan scan_clk core clk_core} $side] $bound $value
    }
  }
  close $handle
  foreach pin {scan_clk clk_core} {
    if {![dict exists $budget $pin min] || ![dict exists $budget $pin max]} {
      error "no $pin pin budget in $::env(FLOW_PARTITION_SCAN_SDC)"
    }
  }
  return $budget
}

# earliest and latest arrival of scan_clk at one pin of every partition at the fast corner
proc scan_pin_arrivals {pin_name} {
  set early ""
  set late ""
  foreach partition [instances_of_master $::partition_master] {
    set pin [get_pins [$partition getName]/$pin_name]
    with_output_to_variable text {report_arrival -scene scan_shift_fast -digits 4 $pin}
    if {![regexp {\(scan_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> pin_early pin_late]} {
      error "no scan_clk arrival at [get_full_name $pin]"
    }
    if {$early eq "" || $pin_early < $early} {
      set early $pin_early
    }
    if {$late eq "" || $pin_late > $late} {
      set late $pin_late
    }
  }
  return [list $early $late]
}

set ::scan_delay_cell sg13g2_buf_2
# a delay cell takes the first steps where a pin lies far under its budget, about 0.2 ns at the fast corner each
set ::scan_coarse_cell sg13g2_dlygate4sd3_1
set ::scan_coarse_gap 0.3
set ::scan_budget_margin 0.02
# the session that inserts the delay cells reads the pins about 0.04 ns earlier than the next round does on their
# routed wires, so the cells stop that much short of the middle of the budget
set ::scan_budget_short 0.05
set ::scan_sides {
  clk_core {u_clk_core_mux.u_cell/A1 u_clk_cfg_mux.u_cell/A1}
  scan_clk {scan_branch_root/A}
}
proc scan_budget_met {} {
  set budget [scan_budget]
  set met 1
  foreach side {clk_core scan_clk} {
    lassign [scan_pin_arrivals $side] early late
    puts [format "scan budget: %s pins %.3f to %.3f ns at the fast corner against %.2f to %.2f" $side $early $late \
      [dict get $budget $side min] [dict get $budget $side max]]
    if {$early < [dict get $budget $side min] + $::scan_budget_margin
        || $late > [dict get $budget $side max] - $::scan_budget_margin} {
      set met 0
    }
  }
  return $met
}
proc hold_scan_budget {} {
  set budget [scan_budget]
  foreach {side loads} $::scan_sides {
    for {set count 0} {1} {incr count} {
      lassign [scan_pin_arrivals $side] early late
      set centre [expr {([dict get $budget $side min] + [dict get $budget $side max] - ($late - $early)) / 2.0}]
      set floor [expr {max($centre - $::scan_budget_short, [dict get $budget $side min] + $::scan_budget_margin)}]
      if {$early >= $floor} {
        break
      }
      if {$count >= 12} {
        error "scan_clk stays under the $side pin budget after $count cells"
      }
      set cell [expr {$floor - $early > $::scan_coarse_gap ? $::scan_coarse_cell : $::scan_delay_cell}]
      # one cell in front of all loads of a side, so that both clock muxes share the delay and its variation
      set pins [get_pins $loads]
      set nets [lsort -unique [lmap pin $pins {get_full_name [get_nets -of_objects $pin]}]]
      if {[llength $nets] != 1} {
        error "the $side side's loads $loads lie on [llength $nets] nets"
      }
      set load_insts [lmap pin $pins {[block] findInst [get_full_name [$pin instance]]}]
      # the scan_clk branch is kept from repair, but not from its budget
      set kept [lmap inst $load_insts {$inst isDoNotTouch}]
      foreach inst $load_insts {
        $inst setDoNotTouch 0
      }
      set name scan_clk_delay_${side}_${::round}_$count
      set buffer [insert_buffer -buffer_cell $cell -net [get_nets $nets] -load_pins $pins -buffer_name $name \
        -net_name $name]
      foreach inst $load_insts flag $kept {
        $inst setDoNotTouch $flag
      }
      set inst [[block] findInst [get_name $buffer]]
      lassign [centre_of $load_insts] x y
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
      [[$inst findITerm X] getNet] setSigType CLOCK
      set_dont_touch $buffer
    }
    puts [format "scan budget: %d cells in front of the %s side, its pins now %.3f to %.3f ns" $count $side $early $late]
  }
}

# nets and buffers between the host link's ports and its two stages
proc host_link_port_objects {} {
  set objects {}
  foreach bterm [[block] getBTerms] {
    if {![string match host_link_* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    lappend objects $net
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      lappend objects $buffer
      foreach pin [$buffer getITerms] {
        if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && [$pin getSigType] eq "SIGNAL"} {
          lappend objects [$pin getNet]
        }
      }
    }
  }
  return $objects
}
