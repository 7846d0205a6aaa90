module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_sync_out
);

  logic first_stage;
  logic second_stage;
  logic timed_first_stage;
  logic timed_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // a chain of its own, because a first stage may feed only its second. the last flop has no clear, so the
  // assertion leaves it on a clock edge, and it releases on the same edge as the second stage above.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      timed_first_stage <= 1'b0;
    end else begin
      timed_first_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    timed_stage <= timed_first_stage;
  end

  // scan bypass
  assign rst_n_out = scan_mode ? rst_n_in : second_stage;
  assign rst_n_sync_out = scan_mode ? rst_n_in : timed_stage;

endmodule
