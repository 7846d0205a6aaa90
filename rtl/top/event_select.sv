module event_select
  import es_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          clk_cfg,
  input  logic                          rst_core_n,
  input  logic                          rst_cfg_n,
  input  logic                          scan_clk,
  input  logic                          scan_mode,
  input  logic                          scan_enable,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out,

  input  logic                          lclk0,
  input  logic                          lclk1,
  input  logic                          lclk2,
  input  logic                          lclk3,
  input  logic [LANE_WIDTH-1:0]         lane0_data,
  input  logic [LANE_WIDTH-1:0]         lane1_data,
  input  logic [LANE_WIDTH-1:0]         lane2_data,
  input  logic [LANE_WIDTH-1:0]         lane3_data,
  input  logic                          lane0_frame,
  input  logic                          lane1_frame,
  input  logic                          lane2_frame,
  input  logic                          lane3_frame,

  output logic [AXIS_DATA_WIDTH-1:0]    axis_tdata,
  output logic [AXIS_KEEP_WIDTH-1:0]    axis_tkeep,
  output logic                          axis_tlast,
  output logic                          axis_tvalid,
  input  logic                          axis_tready,

  input  logic [AXIL_ADDRESS_WIDTH-1:0] axil_awaddr,
  input  logic                          axil_awvalid,
  output logic                          axil_awready,
  input  logic [AXIL_DATA_WIDTH-1:0]    axil_wdata,
  input  logic [AXIL_DATA_WIDTH/8-1:0]  axil_wstrb,
  input  logic                          axil_wvalid,
  output logic                          axil_wready,
  output logic [1:0]                    axil_bresp,
  output logic                          axil_bvalid,
  input  logic                          axil_bready,
  input  logic [AXIL_ADDRESS_WIDTH-1:0] axil_araddr,
  input  logic                          axil_arvalid,
  output logic                          axil_arready,
  output logic [AXIL_DATA_WIDTH-1:0]    axil_rdata,
  output logic [1:0]                    axil_rresp,
  output logic                          axil_rvalid,
  input  logic                          axil_rready,

  input  logic [HOST_LINK_WIDTH-1:0]    host_link_in,
  output logic [HOST_LINK_WIDTH-1:0]    host_link_out
);

  // clock roots
  logic core_clk;
  logic cfg_clk;

  clock_mux u_clk_core_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  clock_mux u_clk_cfg_mux (
    .clk_func  (clk_cfg),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (cfg_clk)
  );

  // resets
  logic       core_rst_n;
  logic       core_sync_rst_n;
  logic       cfg_sync_rst_n;
  logic [1:0] partition_reset_pipe;
  logic       partition_rst_n;

  reset_sync u_rst_core_sync (
    .clk            (core_clk),
    .rst_n_in       (rst_core_n),
    .scan_mode      (scan_mode),
    .rst_n_out      (core_rst_n),
    .rst_n_sync_out (core_sync_rst_n)
  );

  // every configuration register takes its reset on a clock edge, so the asynchronous output is not used
  reset_sync u_rst_cfg_sync (
    .clk            (cfg_clk),
    .rst_n_in       (rst_cfg_n),
    .scan_mode      (scan_mode),
    .rst_n_out      (),
    .rst_n_sync_out (cfg_sync_rst_n)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partition_reset_pipe <= '0;
    end else begin
      partition_reset_pipe <= {partition_reset_pipe[0], 1'b1};
    end
  end

  // scan shift must not reset the partitions from a pipeline flop
  assign partition_rst_n = scan_mode ? rst_core_n : partition_reset_pipe[1];

  // partition buses
  logic [LANES-1:0]                          lane_clock;
  logic [LANES-1:0][LANE_WIDTH-1:0]          lane_data;
  logic [LANES-1:0]                          lane_frame;

  assign lane_clock = {lclk3, lclk2, lclk1, lclk0};
  assign lane_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign lane_frame = {lane3_frame, lane2_frame, lane1_frame, lane0_frame};

  logic [LANES-1:0]                          port_close_valid;
  logic [LANES-1:0][SLICE_NUMBER_WIDTH-1:0]  port_close_number;
  logic [LANES-1:0]                          port_close_half;
  logic [LANES-1:0]                          port_close_nohalf;
  logic [LANES-1:0]                          port_close_first;
  logic [LANES-1:0][HIT_COUNT_WIDTH-1:0]     port_close_hits;
  logic [LANES-1:0][CLOSE_FLAG_WIDTH-1:0]    port_close_flags;
  logic [LANES-1:0]                          port_slice_valid;
  logic [LANES-1:0]                          port_slice_kind;
  logic [LANES-1:0][BEAT_WIDTH-1:0]          port_slice_data;
  logic [LANES-1:0]                          port_slice_last;
  logic [LANES-1:0][6:0][STAT_WIDTH-1:0]     port_stat;

  logic [LANES-1:0]                          close_valid;
  logic [LANES-1:0][SLICE_NUMBER_WIDTH-1:0]  close_number;
  logic [LANES-1:0]                          close_half;
  logic [LANES-1:0]                          close_nohalf;
  logic [LANES-1:0]                          close_first;
  logic [LANES-1:0][HIT_COUNT_WIDTH-1:0]     close_hits;
  logic [LANES-1:0][CLOSE_FLAG_WIDTH-1:0]    close_flags;
  logic [LANES-1:0]                          slice_valid;
  logic [LANES-1:0]                          slice_kind;
  logic [LANES-1:0][BEAT_WIDTH-1:0]          slice_data;
  logic [LANES-1:0]                          slice_last;
  logic [LANES-1:0][6:0][STAT_WIDTH-1:0]     lane_counters;

  logic [LANES-1:0]                          sequencer_beats_valid;
  logic [LANES-1:0]                          sequencer_beats_half;
  logic [LANES-1:0]                          sequencer_copy_valid;
  logic [LANES-1:0]                          sequencer_copy_half;
  logic [LANES-1:0]                          sequencer_release_valid;
  logic [LANES-1:0]                          sequencer_release_half;
  logic                                      copy_hold;
  logic [LANES-1:0]                          lane_enable;

  logic [LANES-1:0]                          seq_beats_valid;
  logic [LANES-1:0]                          seq_beats_half;
  logic [LANES-1:0]                          seq_copy_valid;
  logic [LANES-1:0]                          seq_copy_half;
  logic [LANES-1:0]                          seq_copy_hold;
  logic [LANES-1:0]                          seq_release_valid;
  logic [LANES-1:0]                          seq_release_half;
  logic [LANES-1:0]                          cfg_lane_enable;

  // lane partitions
  lane_partition u_lane0 (
    .lclk               (lane_clock[0]),
    .lane_data          (lane_data[0]),
    .lane_frame         (lane_frame[0]),
    .clk_core           (core_clk),
    .rst_core_n         (partition_rst_n),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in[TOP_CHAINS+0*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS+0*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .cfg_lane_enable    (cfg_lane_enable[0]),
    .seq_beats_valid    (seq_beats_valid[0]),
    .seq_beats_half     (seq_beats_half[0]),
    .seq_copy_valid     (seq_copy_valid[0]),
    .seq_copy_half      (seq_copy_half[0]),
    .seq_copy_hold      (seq_copy_hold[0]),
    .seq_release_valid  (seq_release_valid[0]),
    .seq_release_half   (seq_release_half[0]),
    .slice_close_valid  (port_close_valid[0]),
    .slice_close_number (port_close_number[0]),
    .slice_close_half   (port_close_half[0]),
    .slice_close_nohalf (port_close_nohalf[0]),
    .slice_close_first  (port_close_first[0]),
    .slice_close_hits   (port_close_hits[0]),
    .slice_close_flags  (port_close_flags[0]),
    .slice_valid        (port_slice_valid[0]),
    .slice_kind         (port_slice_kind[0]),
    .slice_data         (port_slice_data[0]),
    .slice_last         (port_slice_last[0]),
    .stat_idle_words    (port_stat[0][0]),
    .stat_frame_errors  (port_stat[0][1]),
    .stat_fifo_drops    (port_stat[0][2]),
    .stat_lost_eos      (port_stat[0][3]),
    .stat_region_drops  (port_stat[0][4]),
    .stat_slot_drops    (port_stat[0][5]),
    .stat_nohalf_drops  (port_stat[0][6])
  );

  lane_partition u_lane1 (
    .lclk               (lane_clock[1]),
    .lane_data          (lane_data[1]),
    .lane_frame         (lane_frame[1]),
    .clk_core           (core_clk),
    .rst_core_n         (partition_rst_n),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in[TOP_CHAINS+1*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS+1*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .cfg_lane_enable    (cfg_lane_enable[1]),
    .seq_beats_valid    (seq_beats_valid[1]),
    .seq_beats_half     (seq_beats_half[1]),
    .seq_copy_valid     (seq_copy_valid[1]),
    .seq_copy_half      (seq_copy_half[1]),
    .seq_copy_hold      (seq_copy_hold[1]),
    .seq_release_valid  (seq_release_valid[1]),
    .seq_release_half   (seq_release_half[1]),
    .slice_close_valid  (port_close_valid[1]),
    .slice_close_number (port_close_number[1]),
    .slice_close_half   (port_close_half[1]),
    .slice_close_nohalf (port_close_nohalf[1]),
    .slice_close_first  (port_close_first[1]),
    .slice_close_hits   (port_close_hits[1]),
    .slice_close_flags  (port_close_flags[1]),
    .slice_valid        (port_slice_valid[1]),
    .slice_kind         (port_slice_kind[1]),
    .slice_data         (port_slice_data[1]),
    .slice_last         (port_slice_last[1]),
    .stat_idle_words    (port_stat[1][0]),
    .stat_frame_errors  (port_stat[1][1]),
    .stat_fifo_drops    (port_stat[1][2]),
    .stat_lost_eos      (port_stat[1][3]),
    .stat_region_drops  (port_stat[1][4]),
    .stat_slot_drops    (port_stat[1][5]),
    .stat_nohalf_drops  (port_stat[1][6])
  );

  lane_partition u_lane2 (
    .lclk               (lane_clock[2]),
    .lane_data          (lane_data[2]),
    .lane_frame         (lane_frame[2]),
    .clk_core           (core_clk),
    .rst_core_n         (partition_rst_n),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in[TOP_CHAINS+2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS+2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .cfg_lane_enable    (cfg_lane_enable[2]),
    .seq_beats_valid    (seq_beats_valid[2]),
    .seq_beats_half     (seq_beats_half[2]),
    .seq_copy_valid     (seq_copy_valid[2]),
    .seq_copy_half      (seq_copy_half[2]),
    .seq_copy_hold      (seq_copy_hold[2]),
    .seq_release_valid  (seq_release_valid[2]),
    .seq_release_half   (seq_release_half[2]),
    .slice_close_valid  (port_close_valid[2]),
    .slice_close_number (port_close_number[2]),
    .slice_close_half   (port_close_half[2]),
    .slice_close_nohalf (port_close_nohalf[2]),
    .slice_close_first  (port_close_first[2]),
    .slice_close_hits   (port_close_hits[2]),
    .slice_close_flags  (port_close_flags[2]),
    .slice_valid        (port_slice_valid[2]),
    .slice_kind         (port_slice_kind[2]),
    .slice_data         (port_slice_data[2]),
    .slice_last         (port_slice_last[2]),
    .stat_idle_words    (port_stat[2][0]),
    .stat_frame_errors  (port_stat[2][1]),
    .stat_fifo_drops    (port_stat[2][2]),
    .stat_lost_eos      (port_stat[2][3]),
    .stat_region_drops  (port_stat[2][4]),
    .stat_slot_drops    (port_stat[2][5]),
    .stat_nohalf_drops  (port_stat[2][6])
  );

  lane_partition u_lane3 (
    .lclk               (lane_clock[3]),
    .lane_data          (lane_data[3]),
    .lane_frame         (lane_frame[3]),
    .clk_core           (core_clk),
    .rst_core_n         (partition_rst_n),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in[TOP_CHAINS+3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out           (scan_out[TOP_CHAINS+3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .cfg_lane_enable    (cfg_lane_enable[3]),
    .seq_beats_valid    (seq_beats_valid[3]),
    .seq_beats_half     (seq_beats_half[3]),
    .seq_copy_valid     (seq_copy_valid[3]),
    .seq_copy_half      (seq_copy_half[3]),
    .seq_copy_hold      (seq_copy_hold[3]),
    .seq_release_valid  (seq_release_valid[3]),
    .seq_release_half   (seq_release_half[3]),
    .slice_close_valid  (port_close_valid[3]),
    .slice_close_number (port_close_number[3]),
    .slice_close_half   (port_close_half[3]),
    .slice_close_nohalf (port_close_nohalf[3]),
    .slice_close_first  (port_close_first[3]),
    .slice_close_hits   (port_close_hits[3]),
    .slice_close_flags  (port_close_flags[3]),
    .slice_valid        (port_slice_valid[3]),
    .slice_kind         (port_slice_kind[3]),
    .slice_data         (port_slice_data[3]),
    .slice_last         (port_slice_last[3]),
    .stat_idle_words    (port_stat[3][0]),
    .stat_frame_errors  (port_stat[3][1]),
    .stat_fifo_drops    (port_stat[3][2]),
    .stat_lost_eos      (port_stat[3][3]),
    .stat_region_drops  (port_stat[3][4]),
    .stat_slot_drops    (port_stat[3][5]),
    .stat_nohalf_drops  (port_stat[3][6])
  );

  // the top's own chains are stitched in layout
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // landing registers
  for (genvar k = 0; k < LANES; k++) begin : g_landing
    logic                          close_clk;
    logic                          slice_clk;
    logic                          close_valid_held;
    logic                          slice_valid_held;
    logic [SLICE_NUMBER_WIDTH-1:0] close_number_held;
    logic                          close_half_held;
    logic                          close_nohalf_held;
    logic                          close_first_held;
    logic [HIT_COUNT_WIDTH-1:0]    close_hits_held;
    logic [CLOSE_FLAG_WIDTH-1:0]   close_flags_held;
    logic                          slice_kind_held;
    logic [BEAT_WIDTH-1:0]         slice_data_held;
    logic                          slice_last_held;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        close_valid_held <= 1'b0;
        slice_valid_held <= 1'b0;
      end else begin
        close_valid_held <= port_close_valid[k];
        slice_valid_held <= port_slice_valid[k];
      end
    end

    clock_gate u_close_gate (
      .clk         (core_clk),
      .enable      (port_close_valid[k]),
      .scan_enable (scan_enable),
      .gated_clk   (close_clk)
    );

    always_ff @(posedge close_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        close_number_held <= '0;
        close_half_held <= 1'b0;
        close_nohalf_held <= 1'b0;
        close_first_held <= 1'b0;
        close_hits_held <= '0;
        close_flags_held <= '0;
      end else begin
        close_number_held <= port_close_number[k];
        close_half_held <= port_close_half[k];
        close_nohalf_held <= port_close_nohalf[k];
        close_first_held <= port_close_first[k];
        close_hits_held <= port_close_hits[k];
        close_flags_held <= port_close_flags[k];
      end
    end

    clock_gate u_slice_gate (
      .clk         (core_clk),
      .enable      (port_slice_valid[k]),
      .scan_enable (scan_enable),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        slice_kind_held <= 1'b0;
        slice_data_held <= '0;
        slice_last_held <= 1'b0;
      end else begin
        slice_kind_held <= port_slice_kind[k];
        slice_data_held <= port_slice_data[k];
        slice_last_held <= port_slice_last[k];
      end
    end

    // no reset, because the partition clears the counters and the slave answers them as zero during a core reset
    for (genvar i = 0; i < 7; i++) begin : g_stat
      if (i == 4 && REGIONS >= REGION_SPAN) begin : g_no_region_drops
        // with every region of the channel field built the partition ties this counter to zero
        assign lane_counters[k][i] = '0;
      end else begin : g_held
        logic [STAT_WIDTH-1:0] stat_held;

        always_ff @(posedge core_clk) begin
          stat_held <= port_stat[k][i];
        end

        assign lane_counters[k][i] = stat_held;
      end
    end

    assign close_valid[k] = close_valid_held;
    assign close_number[k] = close_number_held;
    assign close_half[k] = close_half_held;
    assign close_nohalf[k] = close_nohalf_held;
    assign close_first[k] = close_first_held;
    assign close_hits[k] = close_hits_held;
    assign close_flags[k] = close_flags_held;
    assign slice_valid[k] = slice_valid_held;
    assign slice_kind[k] = slice_kind_held;
    assign slice_data[k] = slice_data_held;
    assign slice_last[k] = slice_last_held;
  end

  // command registers toward the partitions
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seq_beats_valid <= '0;
      seq_beats_half <= '0;
      seq_copy_valid <= '0;
      seq_copy_half <= '0;
      seq_copy_hold <= '0;
      seq_release_valid <= '0;
      seq_release_half <= '0;
      cfg_lane_enable <= '0;
    end else begin
      seq_beats_valid <= sequencer_beats_valid;
      seq_beats_half <= sequencer_beats_half;
      seq_copy_valid <= sequencer_copy_valid;
      seq_copy_half <= sequencer_copy_half;
      seq_copy_hold <= {LANES{copy_hold}};
      seq_release_valid <= sequencer_release_valid;
      seq_release_half <= sequencer_release_half;
      cfg_lane_enable <= lane_enable;
    end
  end

  // configuration
  logic [CONDITIONS-1:0][MASK_WIDTH-1:0]      active_mask;
  logic [CONDITIONS-1:0][THRESHOLD_WIDTH-1:0] active_threshold;
  logic [CONDITIONS-1:0]                      active_enable;
  logic [CONDITIONS-1:0]                      active_veto;
  logic                                       active_update;
  logic                                       commit_pending;
  logic                                       commit_grant;
  logic [LANES-1:0]                           lanes_aligned;
  logic                                       sequencer_running;
  logic [SLICE_NUMBER_WIDTH-1:0]              next_expected;
  logic [31:0]                                slices_decided;
  logic [31:0]                                slices_selected;
  logic [31:0]                                halves_released;
  logic [31:0]                                parts_missing;
  logic [31:0]                                closes_dropped;
  logic [31:0]                                slices_vetoed;

  config_regs u_cfg (
    .clk               (cfg_clk),
    .rst_n             (cfg_sync_rst_n),
    .scan_enable       (scan_enable),
    .core_rst_n        (core_sync_rst_n),
    .axil_awaddr       (axil_awaddr),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_bresp        (axil_bresp),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_araddr       (axil_araddr),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .lane_enable       (lane_enable),
    .active_mask       (active_mask),
    .active_threshold  (active_threshold),
    .active_enable     (active_enable),
    .active_veto       (active_veto),
    .active_update     (active_update),
    .commit_pending    (commit_pending),
    .commit_grant      (commit_grant),
    .lanes_aligned     (lanes_aligned),
    .sequencer_running (sequencer_running),
    .next_expected     (next_expected),
    .slices_decided    (slices_decided),
    .slices_selected   (slices_selected),
    .halves_released   (halves_released),
    .parts_missing     (parts_missing),
    .closes_dropped    (closes_dropped),
    .slices_vetoed     (slices_vetoed),
    .lane_counters     (lane_counters)
  );

  // slice sequencer
  logic [LANES-1:0]                           lane_accumulated;
  logic                                       evaluate;
  logic                                       engine_idle;
  logic                                       decision_valid;
  logic                                       decision_selected;
  logic                                       decision_vetoed;
  logic [CONDITIONS-1:0]                      decision_results;
  logic                                       copy_start;
  logic [SLICE_NUMBER_WIDTH-1:0]              copy_number;
  logic [LANES-1:0][HIT_COUNT_WIDTH-1:0]      copy_hits;
  logic [LANES-1:0][3:0]                      copy_flags;
  logic [LANES-1:0]                           copy_lanes;
  logic                                       copy_ready;
  logic [LANES-1:0]                           copy_done;

  slice_sequencer u_seq (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .sync_rst_n        (core_sync_rst_n),
    .scan_enable       (scan_enable),
    .lane_enable       (lane_enable),
    .close_valid       (close_valid),
    .close_number      (close_number),
    .close_half        (close_half),
    .close_nohalf      (close_nohalf),
    .close_first       (close_first),
    .close_hits        (close_hits),
    .close_flags       (close_flags),
    .lane_accumulated  (lane_accumulated),
    .evaluate          (evaluate),
    .engine_idle       (engine_idle),
    .decision_valid    (decision_valid),
    .decision_selected (decision_selected),
    .decision_vetoed   (decision_vetoed),
    .beats_valid       (sequencer_beats_valid),
    .beats_half        (sequencer_beats_half),
    .copy_valid        (sequencer_copy_valid),
    .copy_half         (sequencer_copy_half),
    .release_valid     (sequencer_release_valid),
    .release_half      (sequencer_release_half),
    .copy_start        (copy_start),
    .copy_number       (copy_number),
    .copy_hits         (copy_hits),
    .copy_flags        (copy_flags),
    .copy_lanes        (copy_lanes),
    .copy_ready        (copy_ready),
    .copy_done         (copy_done),
    .commit_pending    (commit_pending),
    .commit_grant      (commit_grant),
    .lanes_aligned     (lanes_aligned),
    .running           (sequencer_running),
    .next_expected     (next_expected),
    .slices_decided    (slices_decided),
    .slices_selected   (slices_selected),
    .halves_released   (halves_released),
    .parts_missing     (parts_missing),
    .closes_dropped    (closes_dropped),
    .slices_vetoed     (slices_vetoed)
  );

  // coincidence engine
  coincidence_engine u_engine (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_enable       (scan_enable),
    .beat_valid        (slice_valid & ~slice_kind),
    .beat_last         (slice_last),
    .beat_data         (slice_data),
    .active_mask       (active_mask),
    .active_threshold  (active_threshold),
    .active_enable     (active_enable),
    .active_veto       (active_veto),
    .active_update     (active_update),
    .evaluate          (evaluate),
    .idle              (engine_idle),
    .lane_accumulated  (lane_accumulated),
    .decision_valid    (decision_valid),
    .decision_selected (decision_selected),
    .decision_vetoed   (decision_vetoed),
    .decision_results  (decision_results)
  );

  // output builder
  logic [LANES-1:0][HIT_WIDTH-1:0] word_data;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      word_data[k] = slice_data[k][HIT_WIDTH-1:0];
    end
  end

  output_builder u_out (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_enable  (scan_enable),
    .copy_start   (copy_start),
    .copy_number  (copy_number),
    .copy_results (decision_results),
    .copy_hits    (copy_hits),
    .copy_flags   (copy_flags),
    .copy_lanes   (copy_lanes),
    .copy_ready   (copy_ready),
    .copy_done    (copy_done),
    .word_valid   (slice_valid & slice_kind),
    .word_last    (slice_last),
    .word_data    (word_data),
    .copy_hold    (copy_hold),
    .axis_tdata   (axis_tdata),
    .axis_tkeep   (axis_tkeep),
    .axis_tlast   (axis_tlast),
    .axis_tvalid  (axis_tvalid),
    .axis_tready  (axis_tready)
  );

  // host link
  host_link_pipe u_host_link (
    .clk      (core_clk),
    .link_in  (host_link_in),
    .link_out (host_link_out)
  );

endmodule
