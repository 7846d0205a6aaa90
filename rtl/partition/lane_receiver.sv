module lane_receiver
  import es_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_enable,
  input  logic [LANE_WIDTH-1:0] lane_data,
  input  logic                  lane_frame,
  output logic                  word_valid,
  output logic                  word_is_end,
  output logic [HIT_WIDTH-1:0]  word_body,
  output logic [STAT_WIDTH-1:0] idle_count_gray,
  output logic [STAT_WIDTH-1:0] frame_error_count_gray
);

  logic [LANE_WIDTH-1:0] rise_data;
  logic                  rise_frame;
  logic [LANE_WIDTH-1:0] fall_data;
  logic                  fall_frame;
  logic                  halves_valid;
  logic [WORD_WIDTH-1:0] word;
  logic                  framed;
  logic                  frame_error;
  logic                  idle_word;
  logic                  idle_clk;
  logic                  frame_error_clk;

  // rising half, word bits 31:16
  always_ff @(posedge clk) begin
    rise_data <= lane_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_frame <= 1'b0;
    end else begin
      rise_frame <= lane_frame;
    end
  end

  // falling half, word bits 15:0
  always_ff @(negedge clk) begin
    fall_data <= lane_data;
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_frame <= 1'b0;
    end else begin
      fall_frame <= lane_frame;
    end
  end

  // the reset ends just after a rising edge, so the first word pairs a rising half still in reset with a
  // sampled falling half, and frame errors wait for the first rising half taken after the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halves_valid <= 1'b0;
    end else begin
      halves_valid <= 1'b1;
    end
  end

  // word decode, taken by the next rising edge
  assign word = {rise_data, fall_data};
  assign framed = rise_frame & fall_frame;
  assign frame_error = halves_valid & (rise_frame ^ fall_frame);
  assign word_valid = framed & (word[31:30] == WORD_HIT || word[31:30] == WORD_END);
  assign word_is_end = word[31];
  assign word_body = word[HIT_WIDTH-1:0];
  assign idle_word = framed & (word[31] == word[30]);

  // idle words, the count gates open in reset because a reset low from power-up has no edge to clear them
  clock_gate u_idle_gate (
    .clk         (clk),
    .enable      (~rst_n | idle_word),
    .scan_enable (scan_enable),
    .gated_clk   (idle_clk)
  );

  always_ff @(posedge idle_clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count_gray <= '0;
    end else begin
      idle_count_gray <= binary_to_gray(gray_to_binary(idle_count_gray) + 16'd1);
    end
  end

  // frame errors
  clock_gate u_frame_error_gate (
    .clk         (clk),
    .enable      (~rst_n | frame_error),
    .scan_enable (scan_enable),
    .gated_clk   (frame_error_clk)
  );

  always_ff @(posedge frame_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error_count_gray <= '0;
    end else begin
      frame_error_count_gray <= binary_to_gray(gray_to_binary(frame_error_count_gray) + 16'd1);
    end
  end

endmodule
