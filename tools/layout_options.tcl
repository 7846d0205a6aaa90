# options of the place and route tool that OpenROAD's commands lack. the flow's steps ask for them by purpose, so
# that another tool only needs its own answers here.
proc tool_options {purpose args} {
  switch $purpose {
    tree_leaf_slew {
      # set_max_transition -clock_path would hold the aim to twice the libraries' pace, 139 ps
      return [list -max_slew [lindex $args 0]]
    }
    tree_keep_gates {
      return {-no_gate_clones}
    }
    repair_case_ports {
      return {-case_ports}
    }
    default {
      error "no tool option for $purpose"
    }
  }
}

# hold repair to a margin. with a margin of zero or more the tool's repair also pads ends that already meet it but
# narrowly, for coupling and variation that the sign-off does not model (RSZ-9495, up to 0.6 % of the area and 3 %
# where the tree skews on purpose), and a margin below zero turns that off. the margin therefore goes into every
# clock's hold uncertainty of every mode while the repair runs with a margin just under zero. an uncertainty
# between two clocks takes the place of the clocks' own, so each such pair (from, to, hold) that the constraints
# set gets the margin too, in the modes that have both clocks.
proc repair_hold_to_margin {margin uncertainty modes {pairs {}}} {
  foreach mode $modes {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$uncertainty + $margin}] [all_clocks]
    foreach {from to pair_uncertainty} $pairs {
      if {[llength [get_clocks -quiet $from]] && [llength [get_clocks -quiet $to]]} {
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {$pair_uncertainty + $margin}]
      }
    }
  }
  set_mode [lindex $modes 0]
  repair_timing -hold -hold_margin -0.0001
  foreach mode $modes {
    set_mode $mode
    set_clock_uncertainty -hold $uncertainty [all_clocks]
    foreach {from to pair_uncertainty} $pairs {
      if {[llength [get_clocks -quiet $from]] && [llength [get_clocks -quiet $to]]} {
        set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold $pair_uncertainty
      }
    }
  }
  set_mode [lindex $modes 0]
}

# timing through the clear-to-output arcs of registers, which the timer leaves out by default
proc time_clear_arcs {on} {
  set ::sta_preset_clear_arcs_enabled [expr {$on ? 1 : 0}]
}

# register inputs and other ends that a pin reaches through wires and combinational cells
proc fanout_endpoints {pins} {
  return [get_fanout -from $pins -endpoints_only -flat]
}
