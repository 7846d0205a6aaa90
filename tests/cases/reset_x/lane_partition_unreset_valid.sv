// a partition whose slice_valid comes from a register that no reset reaches, so it stays unknown
module lane_partition (
  input  logic         lclk,
  input  logic [15:0]  lane_data,
  input  logic         lane_frame,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_enable,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         cfg_lane_enable,
  input  logic         seq_beats_valid,
  input  logic         seq_beats_half,
  input  logic         seq_copy_valid,
  input  logic         seq_copy_half,
  input  logic         seq_copy_hold,
  input  logic         seq_release_valid,
  input  logic         seq_release_half,
  output logic         slice_close_valid,
  output logic [15:0]  slice_close_number,
  output logic         slice_close_half,
  output logic         slice_close_nohalf,
  output logic         slice_close_first,
  output logic [9:0]   slice_close_hits,
  output logic [2:0]   slice_close_flags,
  output logic         slice_valid,
  output logic         slice_kind,
  output logic [127:0] slice_data,
  output logic         slice_last,
  output logic [15:0]  stat_idle_words,
  output logic [15:0]  stat_frame_errors,
  output logic [15:0]  stat_fifo_drops,
  output logic [15:0]  stat_lost_eos,
  output logic [15:0]  stat_region_drops,
  output logic [15:0]  stat_slot_drops,
  output logic [15:0]  stat_nohalf_drops
);

  logic held;

  always_ff @(posedge clk_core) begin
    held <= held;
  end

  assign scan_out = '0;
  assign slice_close_valid = 1'b0;
  assign slice_close_number = '0;
  assign slice_close_half = 1'b0;
  assign slice_close_nohalf = 1'b0;
  assign slice_close_first = 1'b0;
  assign slice_close_hits = '0;
  assign slice_close_flags = '0;
  assign slice_valid = held;
  assign slice_kind = 1'b0;
  assign slice_data = '0;
  assign slice_last = 1'b0;
  assign stat_idle_words = '0;
  assign stat_frame_errors = '0;
  assign stat_fifo_drops = '0;
  assign stat_lost_eos = '0;
  assign stat_region_drops = '0;
  assign stat_slot_drops = '0;
  assign stat_nohalf_drops = '0;

endmodule
