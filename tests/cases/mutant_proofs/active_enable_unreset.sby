[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang es_pkg.sv formal_cells.sv clock_gate.sv reset_sync.sv config_regs.sv config_regs_mutant.sv --top config_regs --top config_regs_mutant --top clock_gate --top reset_sync
read_verilog -formal active_enable_miter.v
prep -top active_enable_miter
zinit -all

[files]
es_pkg.sv
formal_cells.sv
clock_gate.sv
reset_sync.sv
config_regs.sv
config_regs_mutant.sv
active_enable_miter.v
