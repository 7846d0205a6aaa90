module coincidence_engine
  import es_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_enable,
  input  logic [LANES-1:0]                            beat_valid,
  input  logic [LANES-1:0]                            beat_last,
  input  logic [LANES-1:0][BEAT_WIDTH-1:0]            beat_data,
  input  logic [CONDITIONS-1:0][MASK_WIDTH-1:0]       active_mask,
  input  logic [CONDITIONS-1:0][THRESHOLD_WIDTH-1:0]  active_threshold,
  input  logic [CONDITIONS-1:0]                       active_enable,
  input  logic [CONDITIONS-1:0]                       active_veto,
  input  logic                                        active_update,
  input  logic                                        evaluate,
  input  logic                                        idle,
  output logic [LANES-1:0]                            lane_accumulated,
  output logic                                        decision_valid,
  output logic                                        decision_selected,
  output logic                                        decision_vetoed,
  output logic [CONDITIONS-1:0]                       decision_results
);

  localparam int COUNT_WIDTH = 6;
  localparam int PARTIAL_WIDTH = 9;
  localparam int REGIONS_PER_BEAT = BEAT_WIDTH / REGION_CHANNELS;

  // balanced tree, so that the count settles in one cycle
  function automatic logic [COUNT_WIDTH-1:0] region_count(input logic [REGION_CHANNELS-1:0] channels);
    logic [1:0] pairs [16];
    logic [2:0] quads [8];
    logic [3:0] octets [4];
    logic [4:0] halves [2];
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, channels[2*i]} + {1'b0, channels[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i+1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  // beat number per lane
  logic [LANES-1:0][1:0] beat_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= '0;
    end else begin
      for (int p = 0; p < LANES; p++) begin
        if (beat_valid[p]) begin
          beat_index[p] <= beat_last[p] ? 2'd0 : beat_index[p] + 2'd1;
        end
      end
    end
  end

  // stage 1: region counts
  logic [LANES-1:0][REGIONS_PER_BEAT-1:0][COUNT_WIDTH-1:0] count_1;
  logic [LANES-1:0]                                        valid_1;
  logic [LANES-1:0]                                        last_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_1 <= '0;
      valid_1 <= '0;
      last_1 <= '0;
    end else begin
      for (int p = 0; p < LANES; p++) begin
        for (int r = 0; r < REGIONS_PER_BEAT; r++) begin
          count_1[p][r] <= beat_valid[p] ? region_count(beat_data[p][REGION_CHANNELS*r +: REGION_CHANNELS]) : '0;
        end
      end
      valid_1 <= beat_valid;
      last_1 <= beat_valid & beat_last;
    end
  end

  // stage 1: mask bits of the beat's regions
  logic [LANES-1:0][CONDITIONS-1:0][REGIONS_PER_BEAT-1:0] mask_1;

  for (genvar p = 0; p < LANES; p++) begin : g_mask_lane
    logic mask_clk;
    logic [CONDITIONS-1:0][REGIONS_PER_BEAT-1:0] mask_pick;
    logic [CONDITIONS-1:0][REGIONS_PER_BEAT-1:0] mask_held;

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (beat_valid[p]),
      .scan_enable (scan_enable),
      .gated_clk   (mask_clk)
    );

    always_comb begin
      for (int c = 0; c < CONDITIONS; c++) begin
        for (int r = 0; r < REGIONS_PER_BEAT; r++) begin
          mask_pick[c][r] = active_mask[c][REGION_SPAN * p + REGIONS_PER_BEAT * beat_index[p] + r];
        end
      end
    end

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_held <= '0;
      end else begin
        mask_held <= mask_pick;
      end
    end

    assign mask_1[p] = mask_held;
  end

  // stage 2: masked sum per lane group and condition
  localparam int GROUP_LANES = 2;
  localparam int GROUPS = LANES / GROUP_LANES;
  localparam int TERMS = GROUP_LANES * REGIONS_PER_BEAT;

  logic [GROUPS-1:0][CONDITIONS-1:0][PARTIAL_WIDTH-1:0] partial_2;
  logic [LANES-1:0]                                    valid_2;
  logic [LANES-1:0]                                    last_2;

  for (genvar g = 0; g < GROUPS; g++) begin : g_partial_group
    logic partial_clk;
    logic [CONDITIONS-1:0][PARTIAL_WIDTH-1:0] partial_held;

    // one more load after the burst clears the sum, since the counts are then zero
    clock_gate u_partial_gate (
      .clk         (clk),
      .enable      ((|valid_1[GROUP_LANES*g +: GROUP_LANES]) | (|valid_2[GROUP_LANES*g +: GROUP_LANES])),
      .scan_enable (scan_enable),
      .gated_clk   (partial_clk)
    );

    for (genvar c = 0; c < CONDITIONS; c++) begin : g_condition
      logic [PARTIAL_WIDTH-1:0] masked [TERMS];
      logic [PARTIAL_WIDTH-1:0] masked_sum;

      always_comb begin
        for (int t = 0; t < TERMS; t++) begin
          masked[t] = mask_1[GROUP_LANES*g + t/REGIONS_PER_BEAT][c][t%REGIONS_PER_BEAT] ? PARTIAL_WIDTH'(count_1[GROUP_LANES*g + t/REGIONS_PER_BEAT][t%REGIONS_PER_BEAT]) : '0;
        end
        masked_sum = '0;
        for (int t = 0; t < TERMS; t++) begin
          masked_sum = masked_sum + masked[t];
        end
      end

      always_ff @(posedge partial_clk or negedge rst_n) begin
        if (!rst_n) begin
          partial_held[c] <= '0;
        end else begin
          partial_held[c] <= masked_sum;
        end
      end
    end

    assign partial_2[g] = partial_held;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= '0;
      last_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      last_2 <= last_1;
    end
  end

  // stage 3: accumulation over the slice, cleared after the compare and while the sequencer is idle
  logic [CONDITIONS-1:0] result_4;
  logic                  valid_4;
  logic [CONDITIONS-1:0][THRESHOLD_WIDTH-1:0] accumulator;
  logic                                       accumulator_clk;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      ((|valid_2) | valid_4 | idle),
    .scan_enable (scan_enable),
    .gated_clk   (accumulator_clk)
  );

  logic [CONDITIONS-1:0][THRESHOLD_WIDTH-1:0] accumulator_sum;

  always_comb begin
    for (int c = 0; c < CONDITIONS; c++) begin
      accumulator_sum[c] = accumulator[c];
      for (int g = 0; g < GROUPS; g++) begin
        accumulator_sum[c] = accumulator_sum[c] + THRESHOLD_WIDTH'(partial_2[g][c]);
      end
    end
  end

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (valid_4 | idle) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_accumulated <= '0;
    end else begin
      lane_accumulated <= last_2;
    end
  end

  // local copy of thresholds and enables
  logic [CONDITIONS-1:0][THRESHOLD_WIDTH-1:0] threshold_local;
  logic [CONDITIONS-1:0]                      enable_local;
  logic [CONDITIONS-1:0]                      veto_local;
  logic                                       threshold_clk;

  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (active_update),
    .scan_enable (scan_enable),
    .gated_clk   (threshold_clk)
  );

  // no reset, because the copy must survive a core reset alone
  always_ff @(posedge threshold_clk) begin
    threshold_local <= active_threshold;
    enable_local <= active_enable;
    veto_local <= active_veto;
  end

  // stage 4: compare
  logic [CONDITIONS-1:0] veto_4;

  // the veto bits are taken with the compare, because a commit can load the local copy between compare and decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_4 <= '0;
      veto_4 <= '0;
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= evaluate;
      if (evaluate) begin
        for (int c = 0; c < CONDITIONS; c++) begin
          result_4[c] <= enable_local[c] & (accumulator[c] >= threshold_local[c]);
        end
        veto_4 <= veto_local;
      end
    end
  end

  // stage 5: decision register, with the veto beside the or of the results
  logic passed_4;
  logic vetoed_4;

  assign passed_4 = |(result_4 & ~veto_4);
  assign vetoed_4 = |(result_4 & veto_4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_selected <= 1'b0;
      decision_vetoed <= 1'b0;
      decision_results <= '0;
    end else begin
      decision_valid <= valid_4;
      if (valid_4) begin
        decision_selected <= passed_4 & ~vetoed_4;
        decision_vetoed <= passed_4 & vetoed_4;
        decision_results <= result_4;
      end
    end
  end

endmodule
