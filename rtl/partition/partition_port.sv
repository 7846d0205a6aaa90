module partition_port
  import es_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_mode,
  input  logic                                        scan_enable,

  input  logic                                        cfg_lane_enable,
  input  logic                                        seq_beats_valid,
  input  logic                                        seq_beats_half,
  input  logic                                        seq_copy_valid,
  input  logic                                        seq_copy_half,
  input  logic                                        seq_copy_hold,
  input  logic                                        seq_release_valid,
  input  logic                                        seq_release_half,
  output logic                                        lane_active,
  output logic                                        copy_valid,
  output logic                                        copy_half,
  output logic                                        release_valid,
  output logic                                        release_half,

  input  logic                                        close_valid,
  input  logic [SLICE_NUMBER_WIDTH-1:0]               close_number,
  input  logic                                        close_half,
  input  logic                                        close_nohalf,
  input  logic                                        close_first,
  input  logic [HIT_COUNT_WIDTH-1:0]                  close_hits,
  input  logic [CLOSE_FLAG_WIDTH-1:0]                 close_flags,
  output logic                                        slice_close_valid,
  output logic [SLICE_NUMBER_WIDTH-1:0]               slice_close_number,
  output logic                                        slice_close_half,
  output logic                                        slice_close_nohalf,
  output logic                                        slice_close_first,
  output logic [HIT_COUNT_WIDTH-1:0]                  slice_close_hits,
  output logic [CLOSE_FLAG_WIDTH-1:0]                 slice_close_flags,

  input  logic [2*REGION_SPAN*REGION_CHANNELS-1:0]    bitmap,
  input  logic                                        word_valid,
  input  logic [HIT_WIDTH-1:0]                        word_data,
  input  logic                                        word_last,
  output logic                                        word_pop,
  output logic                                        slice_valid,
  output logic                                        slice_kind,
  output logic [BEAT_WIDTH-1:0]                       slice_data,
  output logic                                        slice_last,

  input  logic [STAT_WIDTH-1:0]                       idle_count_gray,
  input  logic [STAT_WIDTH-1:0]                       frame_error_count_gray,
  input  logic [STAT_WIDTH-1:0]                       fifo_drop_count_gray,
  input  logic [STAT_WIDTH-1:0]                       lost_end_count_gray,
  input  logic                                        region_drop,
  input  logic                                        slot_drop,
  input  logic                                        nohalf_drop,
  output logic [STAT_WIDTH-1:0]                       stat_idle_words,
  output logic [STAT_WIDTH-1:0]                       stat_frame_errors,
  output logic [STAT_WIDTH-1:0]                       stat_fifo_drops,
  output logic [STAT_WIDTH-1:0]                       stat_lost_eos,
  output logic [STAT_WIDTH-1:0]                       stat_region_drops,
  output logic [STAT_WIDTH-1:0]                       stat_slot_drops,
  output logic [STAT_WIDTH-1:0]                       stat_nohalf_drops
);

  logic                   beats_valid;
  logic                   beats_half;
  logic                   copy_hold;
  logic                   beat_active;
  logic [1:0]             beat_count;
  logic                   beat_now;
  logic [1:0]             beat_index;
  logic                   slice_load;
  logic                   slice_clk;
  logic                   close_clk;

  // command inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_active <= 1'b0;
      beats_valid <= 1'b0;
      beats_half <= 1'b0;
      copy_valid <= 1'b0;
      copy_half <= 1'b0;
      copy_hold <= 1'b0;
      release_valid <= 1'b0;
      release_half <= 1'b0;
    end else begin
      lane_active <= cfg_lane_enable;
      beats_valid <= seq_beats_valid;
      copy_valid <= seq_copy_valid;
      copy_hold <= seq_copy_hold;
      release_valid <= seq_release_valid;
      if (seq_beats_valid) begin
        beats_half <= seq_beats_half;
      end
      if (seq_copy_valid) begin
        copy_half <= seq_copy_half;
      end
      if (seq_release_valid) begin
        release_half <= seq_release_half;
      end
    end
  end

  // beat burst, the count rests at zero so the wide select comes straight from flops
  assign beat_now = beats_valid | beat_active;
  assign beat_index = beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_active <= 1'b0;
      beat_count <= '0;
    end else begin
      if (beat_now) begin
        beat_active <= beat_index != 2'd3;
        beat_count <= beat_index + 1'b1;
      end
    end
  end

  // slice bus, beats before words
  assign word_pop = ~beat_now & word_valid & ~copy_hold;
  assign slice_load = beat_now | word_pop;

  clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_load),
    .scan_enable (scan_enable),
    .gated_clk   (slice_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= slice_load;
    end
  end

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_kind <= 1'b0;
      slice_last <= 1'b0;
    end else begin
      slice_kind <= ~beat_now;
      slice_last <= beat_now ? beat_index == 2'd3 : word_last;
    end
  end

  always_ff @(posedge slice_clk) begin
    if (beat_now) begin
      slice_data <= bitmap[{beats_half, beat_index} * BEAT_WIDTH +: BEAT_WIDTH];
    end else begin
      slice_data <= {{(BEAT_WIDTH-HIT_WIDTH){1'b0}}, word_data};
    end
  end

  // slice close
  clock_gate u_close_gate (
    .clk         (clk),
    .enable      (close_valid),
    .scan_enable (scan_enable),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_close_valid <= 1'b0;
    end else begin
      slice_close_valid <= close_valid;
    end
  end

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_close_number <= '0;
      slice_close_half <= 1'b0;
      slice_close_nohalf <= 1'b0;
      slice_close_first <= 1'b0;
      slice_close_hits <= '0;
      slice_close_flags <= '0;
    end else begin
      slice_close_number <= close_number;
      slice_close_half <= close_half;
      slice_close_nohalf <= close_nohalf;
      slice_close_first <= close_first;
      slice_close_hits <= close_hits;
      slice_close_flags <= close_flags;
    end
  end

  // lane clock counters
  logic [STAT_WIDTH-1:0] idle_sync;
  logic [STAT_WIDTH-1:0] frame_error_sync;
  logic [STAT_WIDTH-1:0] fifo_drop_sync;
  logic [STAT_WIDTH-1:0] lost_end_sync;

  sync_cell #(
    .WIDTH (STAT_WIDTH)
  ) u_idle_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (~lane_active),
    .scan_mode (scan_mode),
    .d         (idle_count_gray),
    .q         (idle_sync)
  );

  sync_cell #(
    .WIDTH (STAT_WIDTH)
  ) u_frame_error_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (~lane_active),
    .scan_mode (scan_mode),
    .d         (frame_error_count_gray),
    .q         (frame_error_sync)
  );

  sync_cell #(
    .WIDTH (STAT_WIDTH)
  ) u_fifo_drop_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (~lane_active),
    .scan_mode (scan_mode),
    .d         (fifo_drop_count_gray),
    .q         (fifo_drop_sync)
  );

  sync_cell #(
    .WIDTH (STAT_WIDTH)
  ) u_lost_end_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (~lane_active),
    .scan_mode (scan_mode),
    .d         (lost_end_count_gray),
    .q         (lost_end_sync)
  );

  // the lane counters clear with the lane on a clock edge, so that the top's copies of them only see timed paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_idle_words <= '0;
      stat_frame_errors <= '0;
      stat_fifo_drops <= '0;
      stat_lost_eos <= '0;
    end else if (!lane_active) begin
      stat_idle_words <= '0;
      stat_frame_errors <= '0;
      stat_fifo_drops <= '0;
      stat_lost_eos <= '0;
    end else begin
      stat_idle_words <= gray_to_binary(idle_sync);
      stat_frame_errors <= gray_to_binary(frame_error_sync);
      stat_fifo_drops <= gray_to_binary(fifo_drop_sync);
      stat_lost_eos <= gray_to_binary(lost_end_sync);
    end
  end

  // core clock counters, clocked while the lane is held so that its clear takes effect
  logic slot_drop_clk;
  logic nohalf_drop_clk;

  clock_gate u_slot_drop_gate (
    .clk         (clk),
    .enable      (~lane_active | slot_drop),
    .scan_enable (scan_enable),
    .gated_clk   (slot_drop_clk)
  );

  always_ff @(posedge slot_drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_slot_drops <= '0;
    end else if (!lane_active) begin
      stat_slot_drops <= '0;
    end else begin
      stat_slot_drops <= stat_slot_drops + 1'b1;
    end
  end

  clock_gate u_nohalf_drop_gate (
    .clk         (clk),
    .enable      (~lane_active | nohalf_drop),
    .scan_enable (scan_enable),
    .gated_clk   (nohalf_drop_clk)
  );

  always_ff @(posedge nohalf_drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_nohalf_drops <= '0;
    end else if (!lane_active) begin
      stat_nohalf_drops <= '0;
    end else begin
      stat_nohalf_drops <= stat_nohalf_drops + 1'b1;
    end
  end

  // region drops exist only below the full bank geometry
  if (REGIONS < REGION_SPAN) begin : g_region_drops
    logic region_drop_clk;

    clock_gate u_region_drop_gate (
      .clk         (clk),
      .enable      (~lane_active | region_drop),
      .scan_enable (scan_enable),
      .gated_clk   (region_drop_clk)
    );

    always_ff @(posedge region_drop_clk or negedge rst_n) begin
      if (!rst_n) begin
        stat_region_drops <= '0;
      end else if (!lane_active) begin
        stat_region_drops <= '0;
      end else begin
        stat_region_drops <= stat_region_drops + 1'b1;
      end
    end
  end else begin : g_no_region_drops
    assign stat_region_drops = '0;
  end

endmodule
