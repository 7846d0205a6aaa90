# far below any cell, so every clock-tree pin is over it
set_max_transition 0.01 -clock_path [all_clocks]
