module lane_receiver_unit
  import es_pkg::*;
(
  input  logic                  lclk,
  input  logic                  scan_clk,
  input  logic                  scan_mode,
  input  logic                  scan_enable,
  input  logic                  lane_rst_n,
  input  logic [LANE_WIDTH-1:0] lane_data,
  input  logic                  lane_frame,
  output logic                  word_valid,
  output logic                  word_is_end,
  output logic [HIT_WIDTH-1:0]  word_body,
  output logic [STAT_WIDTH-1:0] idle_count_gray,
  output logic [STAT_WIDTH-1:0] frame_error_count_gray,
  output logic                  reset_seen_low,
  output logic                  frame_sampled
);

  logic lane_clk;
  logic lane_clk_rst_n;

  // lane clock and reset, wired as in lane_partition
  clock_mux u_lane_clock_mux (
    .clk_func  (lclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk)
  );

  reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (lane_clk_rst_n)
  );

  // observer latch, open while the lane clock is low, so that the proof's relation can tell the first
  // high phase after the reset ends, the only one in which fall_frame of the two designs may differ
  always_latch begin
    if (!lane_clk) begin
      reset_seen_low = ~lane_clk_rst_n;
    end
  end

  // observer: the frame of every falling edge, which the mutant's fall_frame always holds
  always_ff @(negedge lane_clk) begin
    frame_sampled <= lane_frame;
  end

  lane_receiver u_receiver (
    .clk                    (lane_clk),
    .rst_n                  (lane_clk_rst_n),
    .scan_enable            (scan_enable),
    .lane_data              (lane_data),
    .lane_frame             (lane_frame),
    .word_valid             (word_valid),
    .word_is_end            (word_is_end),
    .word_body              (word_body),
    .idle_count_gray        (idle_count_gray),
    .frame_error_count_gray (frame_error_count_gray)
  );

endmodule
