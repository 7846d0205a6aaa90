# the correction sits between the configuration registers, on clk_cfg
create_clock -name clk_cfg -period 13.333
set_input_delay 4.0 -clock clk_cfg [all_inputs]
set_output_delay 4.0 -clock clk_cfg [all_outputs]
