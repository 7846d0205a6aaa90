rtl/common/es_pkg.sv
rtl/common/sram_256x32.sv
rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/common/sync_cell.sv
rtl/common/reset_sync.sv
rtl/partition/lane_receiver.sv
rtl/partition/lane_fifo.sv
rtl/partition/hit_sorter.sv
rtl/partition/slice_bitmap.sv
rtl/partition/slice_bank.sv
rtl/partition/partition_port.sv
rtl/partition/lane_partition.sv
rtl/top/host_link_pipe.sv
rtl/top/config_regs.sv
rtl/top/coincidence_engine.sv
rtl/top/output_builder.sv
rtl/top/slice_sequencer.sv
rtl/top/event_select.sv
