[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top fall_frame_miter es_pkg.sv formal_cells.sv clock_mux.sv reset_sync.sv clock_gate.sv lane_receiver.sv lane_receiver_mutant.sv fall_frame_miter.sv
prep -top fall_frame_miter
zinit -all

[files]
es_pkg.sv
formal_cells.sv
clock_mux.sv
reset_sync.sv
clock_gate.sv
lane_receiver.sv
lane_receiver_mutant.sv
fall_frame_miter.sv
