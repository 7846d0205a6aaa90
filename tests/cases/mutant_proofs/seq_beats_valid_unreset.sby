[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top beats_valid_miter es_pkg.sv formal_cells.sv clock_mux.sv clock_gate.sv reset_sync.sv sync_cell.sv partition_port.sv beats_valid_miter.sv
prep -top beats_valid_miter
zinit -all

[files]
es_pkg.sv
formal_cells.sv
clock_mux.sv
clock_gate.sv
reset_sync.sv
sync_cell.sv
partition_port.sv
beats_valid_miter.sv
