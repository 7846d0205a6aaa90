source flow/common/procs.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL account: $name is not set"
    exit 1
  }
  return $default
}

set level [setting ACCOUNT_LEVEL]
set stage [setting ACCOUNT_STAGE]
set build [setting ACCOUNT_BUILD build]
set out [setting ACCOUNT_OUT]/$level
set target_stage [setting ACCOUNT_TARGET_STAGE final]
set stages {floorplan place cts route eco final}
set failures 0

proc fail {text} {
  puts "FAIL account $::level $::stage $text"
  incr ::failures
}

proc readable {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or unreadable input $path"
    exit 1
  }
}

if {$stage ni $stages} {
  fail "stage is not one of $stages"
  exit 1
}
set previous [lindex $stages [expr {[lsearch $stages $stage] - 1}]]

# inputs
set database $build/$level/$stage.odb
readable $database
file mkdir $out
if {$stage eq "floorplan"} {
  set netlist $build/synth/$level/synth.v
  readable $netlist
} else {
  readable $out/floorplan_cells.tsv
  readable $out/${previous}_cells.tsv
  readable $out/${previous}_account.txt
}

# the stage before must have been accounted on the database that this build holds now
if {$stage ne "floorplan"} {
  set handle [open $out/${previous}_account.txt r]
  set earlier [dict create]
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set earlier {*}$line
  }
  close $handle
  set earlier_database $build/$level/$previous.odb
  readable $earlier_database
  set expected [list [file size $earlier_database] [file mtime $earlier_database]]
  if {![dict exists $earlier database_size] || ![dict exists $earlier database_time] ||
      [list [dict get $earlier database_size] [dict get $earlier database_time]] ne $expected} {
    fail "the account of $previous in $out is not of $earlier_database as it stands"
    exit 1
  }
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
  exit 1
}

proc read_cells {path} {
  set cells [dict create]
  set handle [open $path r]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name master class
    dict set cells $name [list $master $class]
  }
  close $handle
  return $cells
}

if {$stage eq "floorplan"} {
  set floorplan_cells [dict create]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      dict set floorplan_cells [$inst getName] [list [[$inst getMaster] getName] netlist]
    }
  }
  set previous_cells {}
} else {
  set floorplan_cells [read_cells $out/floorplan_cells.tsv]
  set previous_cells [read_cells $out/${previous}_cells.tsv]
}

# cell kinds by master
proc is_flop {master} {
  return [regexp {^sg13g2_s?df} $master]
}

proc is_latch {master} {
  return [regexp {^sg13g2_dl[lh]} $master]
}

proc is_clock_gate {master} {
  return [regexp {^sg13g2_s?lgcp} $master]
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf_|inv_|dlygate|clkbuf_|clkinv_)} $master]
}

proc is_partition {master} {
  return [expr {$master eq [setting ACCOUNT_PARTITION_MASTER lane_partition]}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# a load pin that ends a clock path
proc sink_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[is_partition $name]} {
      return [expr {$pin in {clk_core lclk scan_clk} ? "partition" : ""}]
    }
    return [expr {$pin eq "A_CLK" ? "sram" : ""}]
  }
  if {[is_flop $name] && $pin eq "CLK"} {
    return register
  }
  if {[is_latch $name] && $pin in {GATE GATE_N}} {
    return latch
  }
  return ""
}

# a load pin through which the clock passes on
proc passes_clock {iterm} {
  set name [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[is_buffer $name]} {
    return 1
  }
  if {[string match sg13g2_mux2_* $name] && $pin in {A0 A1}} {
    return 1
  }
  return [expr {[is_clock_gate $name] && $pin eq "CLK"}]
}

proc net_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [sink_kind $iterm] in {register latch sram}} {
      incr sinks
    }
  }
  return $sinks
}

# class of each cell
set name_rules {
  lane_delay {lane_delay*}
  clock_scan_delay {scan_clk_delay_*}
  clock_branch {clock_branch_* scan_branch_*}
  clock_balance {*_balance* partitions_delay* top_delay*}
  clock_sram {sram_clock_buffer_* sram_clock_repeater_*}
  clock_tree {clkbuf_*}
  clock_load {clkload*}
  lockup {scan_lockup_*}
  hold {hold*}
  setup_rebuffer {rebuffer*}
  setup_split {split*}
  setup_remap {remap*}
  design_slew {load_slew*}
  design_fanout {fanout*}
  design_wire {wire*}
  design_capacitance {max_*}
  design_other {place* repair* resize*}
  port_input {input*}
  port_output {output*}
  port_buffer {port_buffer_*}
}
set classes {
  netlist_logic netlist_register netlist_latch netlist_clock_gate
  clock_branch clock_upper clock_leaf clock_load clock_balance clock_sram clock_scan_delay clock_gate_copy
  lane_delay setup_rebuffer setup_split setup_remap
  design_slew design_fanout design_wire design_capacitance design_other
  hold antenna_partition antenna_repair port_input port_output port_buffer lockup tie spare unclassified
}
set macro_classes {sram partition}

proc account_class {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return [expr {[is_partition $master] ? "partition" : "sram"}]
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[dict exists $::floorplan_cells $name]} {
    if {[is_flop $master]} {
      return netlist_register
    }
    if {[is_latch $master]} {
      return netlist_latch
    }
    if {[is_clock_gate $master]} {
      return netlist_clock_gate
    }
    return netlist_logic
  }
  if {$master eq "sg13g2_antennanp"} {
    return [expr {[string match partition_diode_* $name] ? "antenna_partition" : "antenna_repair"}]
  }
  if {[string match sg13g2_tie* $master]} {
    return tie
  }
  if {[is_clock_gate $master]} {
    return clock_gate_copy
  }
  foreach {class patterns} $::name_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {$class eq "clock_tree"} {
          set sinks 0
          foreach net [output_nets $inst] {
            incr sinks [net_sinks $net]
          }
          return [expr {$sinks > 0 ? "clock_leaf" : "clock_upper"}]
        }
        return $class
      }
    }
  }
  return unclassified
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set cells [dict create]
set class_of [dict create]
set counts [dict create]
set areas [dict create]
foreach class [concat $classes $macro_classes] {
  dict set counts $class 0
  dict set areas $class 0.0
}
set masters [dict create]
set resized 0
set unclassified {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set class [account_class $inst]
  dict set cells $name [list $master $class]
  dict set class_of $inst $class
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [area $inst]}]
  dict incr masters "$class $master"
  if {[string match netlist_* $class] && [lindex [dict get $floorplan_cells $name] 0] ne $master} {
    incr resized
  }
  if {$class eq "unclassified"} {
    lappend unclassified $name
  }
}

set handle [open $out/${stage}_cells.tsv w]
puts $handle "instance\tmaster\tclass\tarea_um2"
dict for {name entry} $cells {
  lassign $entry master class
  set inst [[block] findInst $name]
  puts $handle [format "%s\t%s\t%s\t%.3f" $name $master $class [area $inst]]
}
close $handle

# spare cells as placement fixed them: master, place and the net of every pin. no later stage may change one.
set spare_lines {}
dict for {inst class} $class_of {
  if {$class ne "spare"} {
    continue
  }
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  lappend spare_lines [join [list [$inst getName] [[$inst getMaster] getName] [format %.3f [microns $x]] \
    [format %.3f [microns $y]] [$inst getOrient] [$inst getPlacementStatus] [join [lsort $pins] " "]] "\t"]
}
set spare_lines [lsort $spare_lines]
set handle [open $out/${stage}_spares.tsv w]
puts $handle [join {instance master x_um y_um orient status pins} "\t"]
foreach line $spare_lines {
  puts $handle $line
}
close $handle
if {$stage ni {floorplan place}} {
  readable $out/place_spares.tsv
  set handle [open $out/place_spares.tsv r]
  gets $handle
  set placed [dict create]
  while {[gets $handle line] >= 0} {
    dict set placed [lindex [split $line "\t"] 0] $line
  }
  close $handle
  set changed {}
  foreach line $spare_lines {
    set name [lindex [split $line "\t"] 0]
    if {![dict exists $placed $name]} {
      lappend changed "$name added"
    } elseif {[dict get $placed $name] ne $line} {
      set fields {}
      foreach field {master x_um y_um orient status pins} before [lrange [split [dict get $placed $name] "\t"] 1 end] \
          after [lrange [split $line "\t"] 1 end] {
        if {$before ne $after} {
          lappend fields "$field '$before' to '$after'"
        }
      }
      lappend changed "$name [join $fields {, }]"
    }
    dict unset placed $name
  }
  foreach name [dict keys $placed] {
    lappend changed "$name removed"
  }
  if {[llength $changed]} {
    fail "[llength $changed] spare cells differ from placement: [join [lrange $changed 0 4] {; }]"
  }
}
if {$stage ne "floorplan" && ![llength $spare_lines]} {
  fail "no spare cells"
}

# the stage summary of the flow, for utilization and as a check of the classes
set ::flow_reports $out/summary
file mkdir $::flow_reports
report_stage_summary $stage
set summary [dict create]
set handle [open $::flow_reports/${stage}_summary.txt r]
foreach line [split [string trim [read $handle]] "\n"] {
  dict set summary {*}$line
}
close $handle

# clock network from each root, with the cells passed on the way to every register
set default_roots [expr {$level eq "event_select" ? "u_clk_core_mux.u_cell u_clk_cfg_mux.u_cell" : "lclk clk_core"}]
set roots [setting ACCOUNT_CLOCK_ROOTS $default_roots]
set clock_nets [dict create]
set levels [dict create]
foreach root $roots {
  set bterm [[block] findBTerm $root]
  if {$bterm ne "NULL"} {
    set start [$bterm getNet]
  } else {
    set inst [[block] findInst $root]
    if {$inst eq "NULL"} {
      fail "clock root $root not found"
      continue
    }
    set start [lindex [output_nets $inst] 0]
  }
  if {$start eq "" || $start eq "NULL"} {
    fail "clock root $root drives no net"
    continue
  }
  set front [list $start]
  set depth 0
  set seen [dict create]
  while {[llength $front] && $depth < 64} {
    set next {}
    foreach net $front {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      dict set clock_nets $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set kind [sink_kind $iterm]
        if {$kind in {register latch}} {
          dict incr levels "$root $depth"
        } elseif {$kind eq "" && [passes_clock $iterm]} {
          lappend next {*}[output_nets [$iterm getInst]]
        }
      }
    }
    set front $next
    incr depth
  }
}

# leaf drivers: tree and flow clock cells, clock gates of the netlist, and any other driver
set leaf_sinks [dict create clock {} gate {} other {}]
set clock_tree_wire 0
foreach net [dict keys $clock_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr clock_tree_wire [$wire getLength]
  } else {
    set box [$net getTermBBox]
    incr clock_tree_wire [expr {[$box dx] + [$box dy]}]
  }
  set sinks [net_sinks $net]
  set driver [$net getFirstOutput]
  if {$sinks == 0 || $driver eq "NULL"} {
    continue
  }
  set class [dict get $class_of [$driver getInst]]
  if {[string match clock_* $class]} {
    dict lappend leaf_sinks clock $sinks
  } elseif {$class eq "netlist_clock_gate"} {
    dict lappend leaf_sinks gate $sinks
  } else {
    dict lappend leaf_sinks other $sinks
  }
}

# floor on the tree buffers under the fanout limit of 8
proc tree_floor {sinks} {
  set buffers 0
  while {$sinks > 8} {
    set sinks [expr {($sinks + 7) / 8}]
    incr buffers $sinks
  }
  return $buffers
}

proc tree_cell {inst} {
  set class [dict get $::class_of $inst]
  return [expr {[string match clock_* $class] && $class ne "clock_gate_copy"}]
}

# each clock net of the netlist, with the tree cells on it taken out, counts its register, latch, gate and
# inverter pins. macro clock pins are left out, as the memories and partitions take tree buffers of their own.
set clock_floor 0
set clock_leaf_floor 0
set floor_nets 0
set floor_seen [dict create]
foreach root $roots {
  set bterm [[block] findBTerm $root]
  if {$bterm ne "NULL"} {
    set front [list [$bterm getNet]]
  } elseif {[[block] findInst $root] ne "NULL"} {
    set front [lrange [output_nets [[block] findInst $root]] 0 0]
  } else {
    continue
  }
  while {[llength $front]} {
    set next {}
    foreach start $front {
      set sinks 0
      set nets [list $start]
      while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [dict exists $floor_seen $net]} {
          continue
        }
        dict set floor_seen $net 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            continue
          }
          if {[tree_cell $inst]} {
            lappend nets {*}[output_nets $inst]
            continue
          }
          incr sinks
          if {[passes_clock $iterm]} {
            lappend next {*}[output_nets $inst]
          }
        }
      }
      if {$sinks} {
        incr floor_nets
        incr clock_floor [tree_floor $sinks]
        incr clock_leaf_floor [expr {$sinks > 8 ? ($sinks + 7) / 8 : 0}]
      }
    }
    set front $next
  }
}

# repair cells that a path passes through on its way to an endpoint
set through_classes {hold setup_rebuffer setup_split design_slew design_fanout design_wire design_capacitance
  design_other port_input port_output port_buffer lane_delay}
proc passes_repair {inst} {
  return [expr {[lsearch $::through_classes [dict get $::class_of $inst]] >= 0 &&
    [is_buffer [[$inst getMaster] getName]]}]
}

# loads of a net through its repair cells, with the cells and nets of that tree
proc repair_tree {net} {
  set ends {}
  set passed {}
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
          lappend ends [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[passes_repair [$iterm getInst]]} {
          lappend passed [$iterm getInst]
          lappend next {*}[output_nets [$iterm getInst]]
        } else {
          lappend ends [list pin $iterm]
        }
      }
    }
    set front $next
  }
  return [list $ends $passed [dict keys $seen]]
}

# timing endpoints behind a cell: register, latch, macro and clock gate pins and ports, through logic and
# buffers, with the search held to a few hundred nets
proc timing_ends {inst {limit 300}} {
  return [timing_ends_from [output_nets $inst] $limit]
}

proc timing_ends_from {front limit} {
  set ends {}
  set seen [dict create]
  while {[llength $front] && [dict size $seen] < $limit} {
    set next {}
    foreach net $front {
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        lappend ends [list port [$bterm getName]]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        set name [$master getName]
        if {[$master isBlock] || [is_flop $name] || [is_latch $name] || [is_clock_gate $name]} {
          lappend ends [list pin $iterm]
        } else {
          lappend next {*}[output_nets [$iterm getInst]]
        }
      }
    }
    set front $next
  }
  return $ends
}

# first netlist driver or port behind a cell, through repair cells
proc source_of {inst} {
  for {set step 0} {$step < 256} {incr step} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq ""} {
      return "none"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
      }
      return "net [$net getName]"
    }
    set inst [$driver getInst]
    if {![passes_repair $inst]} {
      return "[$inst getName]/[[$driver getMTerm] getName] [[$inst getMaster] getName] [$net getName]"
    }
  }
  return "none"
}

proc end_class {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return port
  }
  set master [[$object getInst] getMaster]
  set name [$master getName]
  set pin [[$object getMTerm] getName]
  if {[$master isBlock]} {
    if {[is_partition $name]} {
      return [expr {[regexp {^(lane_data|lane_frame|lclk)} $pin] ? "lane" : "partition"}]
    }
    return sram
  }
  if {[is_flop $name] && $pin eq "SCD"} {
    return scan_input
  }
  if {[is_flop $name] && $pin eq "SCE"} {
    return scan_enable
  }
  if {[is_flop $name]} {
    return register
  }
  if {[is_latch $name]} {
    return register
  }
  return other
}

proc end_name {end} {
  lassign $end kind object
  if {$kind eq "port"} {
    return "port $object"
  }
  return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

# names of one bus or array as one group
proc group_name {text} {
  regsub -all {\\?\[[0-9]+\\?\]} $text {[*]} text
  regsub -all {u_lane[0-9]} $text {u_lane*} text
  regsub -all {lane[0-9]_} $text {lane*_} text
  regsub -all {(^|[ ./])_[0-9]+_} $text {\1_*_} text
  return $text
}

# hold cells by the class of their endpoints
set hold_order {lane sram partition register scan_input scan_enable port other}
set hold_classes [dict create]
set hold_ends [dict create]
foreach class $hold_order {
  dict set hold_classes $class 0
  dict set hold_ends $class 0
}
set lane_source {^port (lane_data|lane_frame)}
if {$level eq "event_select"} {
  set lane_source {^port lane[0-9]_(data|frame)}
}
dict for {inst class} $class_of {
  if {$class ne "hold"} {
    continue
  }
  set found {}
  if {[regexp $lane_source [source_of $inst]]} {
    lappend found lane
  }
  foreach end [timing_ends $inst] {
    set end_class [end_class $end]
    lappend found $end_class
    dict incr hold_ends $end_class
  }
  foreach class $hold_order {
    if {$class in $found} {
      dict incr hold_classes $class
      break
    }
  }
}

# setup repair cells by the driver they serve and by the endpoints behind them
set source_groups [dict create]
set source_drivers [dict create]
set end_groups [dict create]
set setup_handle [open $out/${stage}_setup_cells.tsv w]
puts $setup_handle "instance\tgroup"
set driver_cells [dict create]
set driver_source [dict create]
dict for {inst class} $class_of {
  if {$class ni {setup_rebuffer setup_split}} {
    continue
  }
  set source [source_of $inst]
  set group [group_name [lindex $source 0]/[lindex $source 1]]
  if {[string match "port *" $source]} {
    set group [group_name $source]
  }
  dict incr source_groups $group
  puts $setup_handle "[$inst getName]\t$group"
  dict set source_drivers $group [lindex $source 0] 1
  set driver [lrange $source 0 [expr {[string match "port *" $source] ? 1 : 0}]]
  dict incr driver_cells $driver
  dict set driver_source $driver $source
  set groups {}
  foreach end [timing_ends $inst] {
    lappend groups [group_name [end_name $end]]
  }
  foreach group [lsort -unique $groups] {
    dict incr end_groups $group
  }
}

close $setup_handle

proc top_entries {counts limit} {
  set list {}
  dict for {key count} $counts {
    lappend list [list $count $key]
  }
  return [lrange [lsort -integer -decreasing -index 0 $list] 0 [expr {$limit - 1}]]
}

# netlist net behind a repair cell, through the repair cells before it
proc served_net {inst} {
  for {set step 0} {$step < 256} {incr step} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
          return $net
        }
      }
      return NULL
    }
    set inst [$driver getInst]
    if {![passes_repair $inst]} {
      return $net
    }
  }
  return NULL
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# least buffers for N loads when every driver drives at most 8 pins. b buffers and the driver have 8 (b + 1)
# pins to drive, the N loads and the b buffer inputs, so b = ceil((N - 8) / 7), and none for 8 loads or fewer.
proc fanout_floor {sinks} {
  return [expr {$sinks > 8 ? ($sinks - 8 + 6) / 7 : 0}]
}

# design repair cells by the netlist net that they serve
set design_classes {design_slew design_fanout design_capacitance design_wire design_other}
set served [dict create]
set design_cells 0
dict for {inst class} $class_of {
  if {$class ni $design_classes} {
    continue
  }
  incr design_cells
  set net [served_net $inst]
  if {$net eq "NULL"} {
    fail "design repair cell [$inst getName] serves no driven net"
    continue
  }
  dict lappend served $net $class
}

set design_rows {}
set design_floor 0
set over_nets 0
set over_cells 0
set small_nets 0
set small_cells 0
dict for {net cell_classes} $served {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set label "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set master [[[$driver getInst] getMaster] getName]
    lassign [centre [[$driver getInst] getBBox]] x y
  } else {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        break
      }
    }
    set label "port [$bterm getName]"
    set master port
    lassign [centre [$bterm getBBox]] x y
  }
  lassign [repair_tree $net] ends passed nets
  set wire 0
  foreach tree_net $nets {
    if {[$tree_net getWire] ne "NULL"} {
      incr wire [[$tree_net getWire] getLength]
    } else {
      set box [$tree_net getTermBBox]
      incr wire [expr {[$box dx] + [$box dy]}]
    }
  }
  set load_pins [dict create]
  set xs {}
  set ys {}
  foreach end $ends {
    lassign $end kind object
    dict incr load_pins [expr {$kind eq "port" ? "port" : [[$object getMTerm] getName]}]
    lassign [centre [expr {$kind eq "port" ? [$object getBBox] : [[$object getInst] getBBox]}]] end_x end_y
    lappend xs $end_x
    lappend ys $end_y
  }
  if {![llength $xs]} {
    set xs [list $x]
    set ys [list $y]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]
  set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
  set span [expr {max($x, $x1) - min($x, $x0) + max($y, $y1) - min($y, $y0)}]
  set sinks [llength $ends]
  set floor [fanout_floor $sinks]
  set net_cells [llength $cell_classes]
  incr design_floor $floor
  if {4 * $net_cells > 5 * $floor} {
    incr over_nets
    incr over_cells $net_cells
    if {$floor == 0} {
      incr small_nets
      incr small_cells $net_cells
    }
  }
  set row [list [$net getName] $label $master $net_cells]
  foreach class $design_classes {
    lappend row [llength [lsearch -all -exact $cell_classes $class]]
  }
  if {![dict size $load_pins]} {
    dict set load_pins none 0
  }
  lassign [lindex [top_entries $load_pins 1] 0] main_count main_pin
  lappend row [expr {[llength $passed] - $net_cells}] $sinks $main_pin $main_count $floor
  foreach value [list $wire $span $distance $x $y $x0 $y0 $x1 $y1] {
    lappend row [format %.0f [microns $value]]
  }
  lappend design_rows $row
}

set handle [open $out/${stage}_design_nets.tsv w]
puts $handle [join {net driver master cells slew fanout capacitance wire design_other other_buffers sinks main_load
  main_load_pins floor wire_um span_um driver_distance_um driver_x_um driver_y_um sinks_x0_um sinks_y0_um
  sinks_x1_um sinks_y1_um} "\t"]
foreach row [lsort -integer -decreasing -index 3 [lsort -index 0 $design_rows]] {
  puts $handle [join $row "\t"]
}
close $handle

# key-value record of the stage
set record [dict create]
dict set record level $level
dict set record stage $stage
dict set record database $database
dict set record database_size [file size $database]
dict set record database_time [file mtime $database]
set total 0
set total_area 0.0
foreach class $classes {
  dict set record cells_$class [dict get $counts $class]
  dict set record area_um2_$class [format %.1f [dict get $areas $class]]
  incr total [dict get $counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
foreach class $macro_classes {
  dict set record macros_$class [dict get $counts $class]
}
dict set record cells $total
dict set record cell_area_um2 [format %.1f $total_area]
foreach key {macro_area_um2 core_area_um2 utilization_pct clock_wire_um} {
  dict set record $key [dict get $summary $key]
}
foreach class {netlist clock hold repair antenna port spare} {
  dict set record summary_cells_$class [dict get $summary cells_$class]
}
if {[dict get $summary cells] != $total} {
  fail "stage summary counts [dict get $summary cells] cells, the account $total"
}
if {$stage eq "floorplan"} {
  set count 0
  set handle [open $netlist r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s+[A-Za-z_]\w*\s+\S+\s*\($} $line]} {
      incr count
    }
  }
  close $handle
  set synthesized [expr {$count - [dict get $counts sram] - [dict get $counts partition]}]
  dict set record synth_cells $synthesized
  if {$synthesized != $total} {
    fail "synthesis netlist has $synthesized cells, the floorplan $total"
  }
}
set clock_total 0
foreach class $classes {
  if {[string match clock_* $class]} {
    incr clock_total [dict get $counts $class]
  }
}
dict set record clock_tree_buffers $clock_total
dict set record clock_tree_floor $clock_floor
dict set record clock_leaf_floor $clock_leaf_floor
dict set record clock_floor_nets $floor_nets
dict set record design_repair_cells $design_cells
dict set record design_repair_nets [dict size $served]
dict set record design_repair_floor $design_floor
dict set record design_repair_over_nets $over_nets
dict set record design_repair_over_cells $over_cells
dict set record design_repair_small_nets $small_nets
dict set record design_repair_small_cells $small_cells
dict set record netlist_resized $resized

# added and removed since the stage before
foreach class $classes {
  dict set record added_$class 0
  dict set record removed_$class 0
}
dict for {name entry} $cells {
  if {$stage ne "floorplan" && ![dict exists $previous_cells $name]} {
    dict incr record added_[lindex $entry 1]
  }
}
dict for {name entry} $previous_cells {
  if {![dict exists $cells $name]} {
    set class [lindex $entry 1]
    if {![dict exists $record removed_$class]} {
      set class unclassified
    }
    dict incr record removed_$class
  }
}

# clock tree figures
dict set record clock_tree_wire_um [format %.0f [microns $clock_tree_wire]]
dict set record clock_nets [dict size $clock_nets]
foreach column {clock gate other} {
  set list [dict get $leaf_sinks $column]
  dict set record leaf_drivers_$column [llength $list]
  dict set record leaf_sinks_$column [expr {[llength $list] ? [tcl::mathop::+ {*}$list] : 0}]
  dict set record leaf_sinks_mean_$column [expr {[llength $list] ? [format %.2f [expr {double([tcl::mathop::+ {*}$list]) / [llength $list]}]] : 0}]
  dict set record leaf_sinks_max_$column [expr {[llength $list] ? [tcl::mathfunc::max {*}$list] : 0}]
  set histogram [dict create]
  foreach sinks $list {
    dict incr histogram [expr {$sinks > 16 ? "over16" : $sinks}]
  }
  foreach bin [lsort -dictionary [dict keys $histogram]] {
    dict set record leaf_sinks_${column}_$bin [dict get $histogram $bin]
  }
}
foreach root $roots {
  set key [string map {. _ / _} $root]
  set depths {}
  dict for {entry count} $levels {
    lassign $entry entry_root depth
    if {$entry_root eq $root} {
      dict set record levels_${key}_$depth $count
      lappend depths $depth
    }
  }
  dict set record levels_${key}_min [expr {[llength $depths] ? [tcl::mathfunc::min {*}$depths] : 0}]
  dict set record levels_${key}_max [expr {[llength $depths] ? [tcl::mathfunc::max {*}$depths] : 0}]
}

# masters of the added classes
dict for {entry count} $masters {
  lassign $entry class master
  if {![string match netlist_* $class] && $class ni $macro_classes} {
    dict set record master_${class}_$master $count
  }
}

foreach class $hold_order {
  dict set record hold_cells_$class [dict get $hold_classes $class]
  dict set record hold_ends_$class [dict get $hold_ends $class]
}

set handle [open $out/${stage}_account.txt w]
dict for {key value} $record {
  puts $handle "$key $value"
}
close $handle

set handle [open $out/${stage}_setup_groups.txt w]
foreach entry [top_entries $source_groups 25] {
  lassign $entry count group
  puts $handle "source $count drivers [dict size [dict get $source_drivers $group]] $group"
}
foreach entry [top_entries $end_groups 25] {
  puts $handle "endpoint [join $entry { }]"
}

# the nets that take the most setup repair cells, each with the endpoints that its repair tree reaches
foreach entry [top_entries $driver_cells 20] {
  lassign $entry count driver
  set source [dict get $driver_source $driver]
  if {[string match "port *" $source]} {
    set net [[[block] findBTerm [lindex $source 1]] getNet]
  } else {
    set net [[block] findNet [lindex $source 2]]
  }
  set ends [timing_ends_from [list $net] 20000]
  set groups [dict create]
  foreach end $ends {
    dict incr groups [group_name [end_name $end]]
  }
  set main [lindex [top_entries $groups 1] 0]
  puts $handle "net $count ends [llength $ends] $source main [lindex $main 1] [lindex $main 0]"
}
close $handle

# verdict
if {[llength $unclassified]} {
  fail "unclassified [llength $unclassified] cells: [lrange [lsort $unclassified] 0 9]"
}
# a target that stays missed stands in the pending list as cell_account/LEVEL/FIGURE, and is then printed, not failed
set pending_file [setting ACCOUNT_PENDING signoff/pending]
if {![file readable $pending_file]} {
  fail "missing or unreadable pending list $pending_file"
  exit 1
}
set pending [dict create]
set handle [open $pending_file r]
foreach line [split [read $handle] "\n"] {
  set key [lindex [split [string trim $line]] 0]
  if {[string match "cell_account/$level/*" $key]} {
    dict set pending $key 0
  }
}
close $handle

set aliases {rebuffer cells_setup_rebuffer hold cells_hold}
if {$stage eq $target_stage} {
  foreach target [setting ACCOUNT_TARGETS none] {
    if {$target eq "none"} {
      continue
    }
    if {![regexp {^([a-z0-9_]+)=([0-9.]+)$} $target -> figure limit]} {
      fail "target $target is not figure=value"
      continue
    }
    set key [expr {[dict exists $aliases $figure] ? [dict get $aliases $figure] : $figure}]
    if {![dict exists $record $key]} {
      fail "target $figure names no figure"
      continue
    }
    set value [dict get $record $key]
    set row cell_account/$level/$figure
    if {$value <= $limit} {
      puts "account $level $figure $value within $limit"
    } elseif {[dict exists $pending $row]} {
      puts "PENDING account $level $figure $value over $limit"
      dict incr pending $row
    } else {
      puts "FAIL account $level $figure $value over $limit"
      incr failures
    }
  }
  dict for {row uses} $pending {
    if {!$uses} {
      fail "pending row $row matches no missed target and must be removed"
    }
  }
}
puts [format "account %s %s: %d cells, %d added, %d removed, %d clock, %d hold, %d setup repair, %d design repair" \
  $level $stage $total [expr {[tcl::mathop::+ {*}[lmap class $classes {dict get $record added_$class}]]}] \
  [expr {[tcl::mathop::+ {*}[lmap class $classes {dict get $record removed_$class}]]}] $clock_total \
  [dict get $counts hold] \
  [expr {[dict get $counts setup_rebuffer] + [dict get $counts setup_split] + [dict get $counts setup_remap]}] \
  [expr {[tcl::mathop::+ {*}[lmap class {design_slew design_fanout design_wire design_capacitance design_other} {dict get $counts $class}]]}]]
if {$failures} {
  exit 1
}
puts "PASS account $level $stage"
