// the receiver and its mutant without the fall_frame reset, behind the lane clock mux and reset
// synchronizer that lane_partition puts in front of it. The lane FIFO takes the word outputs on the
// rising edge of the lane clock, through its own registers and clock gates, so they are compared
// there. The Gray counts go to synchronizers and are compared in every step.
module fall_frame_miter
  import es_pkg::*;
(
  input  logic                  lclk,
  input  logic                  scan_clk,
  input  logic                  scan_mode,
  input  logic                  scan_enable,
  input  logic                  lane_rst_n,
  input  logic [LANE_WIDTH-1:0] lane_data,
  input  logic                  lane_frame
);

  logic lane_clk;
  logic lane_clk_rst_n;

  clock_mux u_lane_clock_mux (
    .clk_func  (lclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk)
  );

  reset_sync u_lane_reset_sync (
    .clk            (lane_clk),
    .rst_n_in       (lane_rst_n),
    .scan_mode      (scan_mode),
    .rst_n_out      (lane_clk_rst_n),
    .rst_n_sync_out ()
  );

  logic                  reference_valid;
  logic                  reference_is_end;
  logic [HIT_WIDTH-1:0]  reference_body;
  logic [STAT_WIDTH-1:0] reference_idle;
  logic [STAT_WIDTH-1:0] reference_frame_errors;
  logic                  mutant_valid;
  logic                  mutant_is_end;
  logic [HIT_WIDTH-1:0]  mutant_body;
  logic [STAT_WIDTH-1:0] mutant_idle;
  logic [STAT_WIDTH-1:0] mutant_frame_errors;

  lane_receiver u_reference (
    .clk                    (lane_clk),
    .rst_n                  (lane_clk_rst_n),
    .scan_enable            (scan_enable),
    .lane_data              (lane_data),
    .lane_frame             (lane_frame),
    .word_valid             (reference_valid),
    .word_is_end            (reference_is_end),
    .word_body              (reference_body),
    .idle_count_gray        (reference_idle),
    .frame_error_count_gray (reference_frame_errors)
  );

  lane_receiver_mutant u_mutant (
    .clk                    (lane_clk),
    .rst_n                  (lane_clk_rst_n),
    .scan_enable            (scan_enable),
    .lane_data              (lane_data),
    .lane_frame             (lane_frame),
    .word_valid             (mutant_valid),
    .word_is_end            (mutant_is_end),
    .word_body              (mutant_body),
    .idle_count_gray        (mutant_idle),
    .frame_error_count_gray (mutant_frame_errors)
  );

  logic word_differs;

  always_ff @(posedge lane_clk) begin
    word_differs <= {reference_valid, reference_is_end, reference_body} != {mutant_valid, mutant_is_end, mutant_body};
  end

  always_comb begin
    assert (!word_differs);
    assert (reference_idle == mutant_idle);
    assert (reference_frame_errors == mutant_frame_errors);
  end

endmodule
