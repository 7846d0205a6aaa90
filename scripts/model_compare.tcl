set side $::env(COMPARE_SIDE)
set top $::env(COMPARE_TOP)
set figures $::env(COMPARE_FIGURES)
set skip_cells [expr {[info exists ::env(COMPARE_SKIP_CELLS)] ? $::env(COMPARE_SKIP_CELLS) : ""}]

foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}

# the partition flat from its netlist and parasitics, or its model alone in a shell with the same ports
if {$side eq "flat"} {
  read_verilog $::env(COMPARE_NETLIST)
  link_design $top
} else {
  set shell $::env(COMPARE_SHELL)
  file mkdir [file dirname $shell]
  set handle [open $::env(COMPARE_NETLIST) r]
  set declarations {}
  set names {}
  set inside 0
  while {[gets $handle line] >= 0} {
    if {[regexp "^module $top\\s*\\(" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([^\s;]+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {$inside && [regexp {^\s*(wire|sg13g2|\\|endmodule)} $line]} {
      break
    }
  }
  close $handle
  if {[llength $names] == 0} {
    puts "FAIL model compare: no ports of $top in $::env(COMPARE_NETLIST)"
    exit 1
  }
  set output [open $shell w]
  puts $output "module ${top}_shell ([join $names {, }]);"
  puts $output [join $declarations "\n"]
  puts $output "  $top u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $shell
  link_design ${top}_shell
}

set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
  read_spef $::env(COMPARE_SPEF)
}

# worst setup and hold slack of the paths through each port, in ns
proc worst {side args} {
  set slack ""
  foreach end [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set value [expr {[$end slack] * 1e9}]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

set handle [open $figures w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set from [expr {$direction eq "input" ? "-from" : "-to"}]
  puts $handle [format "port %s %s setup %s hold %s" $name $direction \
    [worst max $from $port] [worst min $from $port]]
}

# insertion of each clock: its earliest and latest arrival at a register, inside the model for the model
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {$side eq "flat"} {
    set early ""
    set late ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      set cell [get_property [$pin instance] ref_name]
      set skipped 0
      foreach pattern $skip_cells {
        if {[string match $pattern $cell]} {
          set skipped 1
        }
      }
      if {$skipped} {
        continue
      }
      foreach vertex [$pin vertices] {
        foreach {extreme value} {min early max late} {
          set path [sta::vertex_worst_arrival_path_rf $vertex rise $extreme]
          if {$path eq "NULL" || $path eq ""} {
            continue
          }
          set delay [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
          if {[set $value] eq "" || ($extreme eq "min" ? $delay < [set $value] : $delay > [set $value])} {
            set $value $delay
          }
        }
      }
    }
  } else {
    # the model's own insertion is read from its library at the slew of its clock pin, on top of the arrival there
    set early ""
    set late ""
    foreach source [get_property $clock sources] {
      set name [get_full_name $source]
      set pin [get_pins u_model/$name]
      set arrival {}
      foreach extreme {min max} {
        set delay 0.0
        foreach vertex [$pin vertices] {
          set path [sta::vertex_worst_arrival_path_rf $vertex rise $extreme]
          if {$path ne "NULL" && $path ne ""} {
            set delay [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
          }
        }
        lappend arrival $delay
      }
      puts $handle [format "pin %s early %.4f late %.4f slew %s" $name {*}$arrival [get_property $pin slew_max]]
    }
  }
  set sources [join [lmap source [get_property $clock sources] {get_full_name $source}] ","]
  puts $handle [format "clock %s %s early %s late %s" $clock_name $sources $early $late]
}
close $handle
puts "PASS model compare $side [file tail $figures]"
