
# faults added to a copy of the functional constraints
set_false_path -to [get_ports no_such_port]
set_clock_uncertainty -setup 6.0 [get_clocks clk_core]
set_clock_uncertainty -hold 2.0 [get_clocks lclk]
set_disable_timing [get_cells {u_bank.g_bank[0].u_capture_gate.u_cell}]
