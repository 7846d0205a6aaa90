// the command register toward the partitions and its mutant without a reset, each read by its own
// partition port behind the top's core clock mux, core reset synchronizer and partition reset
// pipeline. Every other input of the ports is free and shared, so equal port outputs in every step
// make the two blocks equal. The reset pipeline is written as event_select has it. Functional mode
// only: in scan mode the tester sets scan_mode before the reset and holds it.
module beats_valid_miter
  import es_pkg::*;
(
  input  logic                                        clk_core,
  input  logic                                        scan_clk,
  input  logic                                        scan_mode,
  input  logic                                        scan_enable,
  input  logic                                        rst_core_n,
  input  logic                                        sequencer_beats_valid,
  input  logic                                        cfg_lane_enable,
  input  logic                                        seq_beats_half,
  input  logic                                        seq_copy_valid,
  input  logic                                        seq_copy_half,
  input  logic                                        seq_copy_hold,
  input  logic                                        seq_release_valid,
  input  logic                                        seq_release_half,
  input  logic                                        close_valid,
  input  logic [SLICE_NUMBER_WIDTH-1:0]                 close_number,
  input  logic                                        close_half,
  input  logic                                        close_nohalf,
  input  logic                                        close_first,
  input  logic [HIT_COUNT_WIDTH-1:0]                    close_hits,
  input  logic [CLOSE_FLAG_WIDTH-1:0]                   close_flags,
  input  logic [2*REGION_SPAN*REGION_CHANNELS-1:0]      bitmap,
  input  logic                                        word_valid,
  input  logic [HIT_WIDTH-1:0]                          word_data,
  input  logic                                        word_last,
  input  logic [STAT_WIDTH-1:0]                         idle_count_gray,
  input  logic [STAT_WIDTH-1:0]                         frame_error_count_gray,
  input  logic [STAT_WIDTH-1:0]                         fifo_drop_count_gray,
  input  logic [STAT_WIDTH-1:0]                         lost_end_count_gray,
  input  logic                                        region_drop,
  input  logic                                        slot_drop,
  input  logic                                        nohalf_drop
);

  logic       core_clk;
  logic       core_rst_n;
  logic [1:0] partition_reset_pipe;
  logic       partition_rst_n;

  clock_mux u_clk_core_mux (
    .clk_func  (clk_core),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk)
  );

  reset_sync u_rst_core_sync (
    .clk            (core_clk),
    .rst_n_in       (rst_core_n),
    .scan_mode      (scan_mode),
    .rst_n_out      (core_rst_n),
    .rst_n_sync_out ()
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      partition_reset_pipe <= '0;
    end else begin
      partition_reset_pipe <= {partition_reset_pipe[0], 1'b1};
    end
  end

  assign partition_rst_n = scan_mode ? rst_core_n : partition_reset_pipe[1];

  // the register as event_select has it, and the mutant
  logic reference_beats_valid;
  logic mutant_beats_valid;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reference_beats_valid <= 1'b0;
    end else begin
      reference_beats_valid <= sequencer_beats_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    mutant_beats_valid <= sequencer_beats_valid;
  end

  logic reference_lane_active;
  logic reference_copy_valid;
  logic reference_copy_half;
  logic reference_release_valid;
  logic reference_release_half;
  logic reference_slice_close_valid;
  logic [SLICE_NUMBER_WIDTH-1:0] reference_slice_close_number;
  logic reference_slice_close_half;
  logic reference_slice_close_nohalf;
  logic reference_slice_close_first;
  logic [HIT_COUNT_WIDTH-1:0] reference_slice_close_hits;
  logic [CLOSE_FLAG_WIDTH-1:0] reference_slice_close_flags;
  logic reference_word_pop;
  logic reference_slice_valid;
  logic reference_slice_kind;
  logic [BEAT_WIDTH-1:0] reference_slice_data;
  logic reference_slice_last;
  logic [STAT_WIDTH-1:0] reference_stat_idle_words;
  logic [STAT_WIDTH-1:0] reference_stat_frame_errors;
  logic [STAT_WIDTH-1:0] reference_stat_fifo_drops;
  logic [STAT_WIDTH-1:0] reference_stat_lost_eos;
  logic [STAT_WIDTH-1:0] reference_stat_region_drops;
  logic [STAT_WIDTH-1:0] reference_stat_slot_drops;
  logic [STAT_WIDTH-1:0] reference_stat_nohalf_drops;

  logic mutant_lane_active;
  logic mutant_copy_valid;
  logic mutant_copy_half;
  logic mutant_release_valid;
  logic mutant_release_half;
  logic mutant_slice_close_valid;
  logic [SLICE_NUMBER_WIDTH-1:0] mutant_slice_close_number;
  logic mutant_slice_close_half;
  logic mutant_slice_close_nohalf;
  logic mutant_slice_close_first;
  logic [HIT_COUNT_WIDTH-1:0] mutant_slice_close_hits;
  logic [CLOSE_FLAG_WIDTH-1:0] mutant_slice_close_flags;
  logic mutant_word_pop;
  logic mutant_slice_valid;
  logic mutant_slice_kind;
  logic [BEAT_WIDTH-1:0] mutant_slice_data;
  logic mutant_slice_last;
  logic [STAT_WIDTH-1:0] mutant_stat_idle_words;
  logic [STAT_WIDTH-1:0] mutant_stat_frame_errors;
  logic [STAT_WIDTH-1:0] mutant_stat_fifo_drops;
  logic [STAT_WIDTH-1:0] mutant_stat_lost_eos;
  logic [STAT_WIDTH-1:0] mutant_stat_region_drops;
  logic [STAT_WIDTH-1:0] mutant_stat_slot_drops;
  logic [STAT_WIDTH-1:0] mutant_stat_nohalf_drops;

  partition_port u_reference_port (
    .clk                     (core_clk),
    .rst_n                   (partition_rst_n),
    .scan_mode               (scan_mode),
    .scan_enable             (scan_enable),
    .cfg_lane_enable         (cfg_lane_enable),
    .seq_beats_valid         (reference_beats_valid),
    .seq_beats_half          (seq_beats_half),
    .seq_copy_valid          (seq_copy_valid),
    .seq_copy_half           (seq_copy_half),
    .seq_copy_hold           (seq_copy_hold),
    .seq_release_valid       (seq_release_valid),
    .seq_release_half        (seq_release_half),
    .lane_active             (reference_lane_active),
    .copy_valid              (reference_copy_valid),
    .copy_half               (reference_copy_half),
    .release_valid           (reference_release_valid),
    .release_half            (reference_release_half),
    .close_valid             (close_valid),
    .close_number            (close_number),
    .close_half              (close_half),
    .close_nohalf            (close_nohalf),
    .close_first             (close_first),
    .close_hits              (close_hits),
    .close_flags             (close_flags),
    .slice_close_valid       (reference_slice_close_valid),
    .slice_close_number      (reference_slice_close_number),
    .slice_close_half        (reference_slice_close_half),
    .slice_close_nohalf      (reference_slice_close_nohalf),
    .slice_close_first       (reference_slice_close_first),
    .slice_close_hits        (reference_slice_close_hits),
    .slice_close_flags       (reference_slice_close_flags),
    .bitmap                  (bitmap),
    .word_valid              (word_valid),
    .word_data               (word_data),
    .word_last               (word_last),
    .word_pop                (reference_word_pop),
    .slice_valid             (reference_slice_valid),
    .slice_kind              (reference_slice_kind),
    .slice_data              (reference_slice_data),
    .slice_last              (reference_slice_last),
    .idle_count_gray         (idle_count_gray),
    .frame_error_count_gray  (frame_error_count_gray),
    .fifo_drop_count_gray    (fifo_drop_count_gray),
    .lost_end_count_gray     (lost_end_count_gray),
    .region_drop             (region_drop),
    .slot_drop               (slot_drop),
    .nohalf_drop             (nohalf_drop),
    .stat_idle_words         (reference_stat_idle_words),
    .stat_frame_errors       (reference_stat_frame_errors),
    .stat_fifo_drops         (reference_stat_fifo_drops),
    .stat_lost_eos           (reference_stat_lost_eos),
    .stat_region_drops       (reference_stat_region_drops),
    .stat_slot_drops         (reference_stat_slot_drops),
    .stat_nohalf_drops       (reference_stat_nohalf_drops)
  );

  partition_port u_mutant_port (
    .clk                     (core_clk),
    .rst_n                   (partition_rst_n),
    .scan_mode               (scan_mode),
    .scan_enable             (scan_enable),
    .cfg_lane_enable         (cfg_lane_enable),
    .seq_beats_valid         (mutant_beats_valid),
    .seq_beats_half          (seq_beats_half),
    .seq_copy_valid          (seq_copy_valid),
    .seq_copy_half           (seq_copy_half),
    .seq_copy_hold           (seq_copy_hold),
    .seq_release_valid       (seq_release_valid),
    .seq_release_half        (seq_release_half),
    .lane_active             (mutant_lane_active),
    .copy_valid              (mutant_copy_valid),
    .copy_half               (mutant_copy_half),
    .release_valid           (mutant_release_valid),
    .release_half            (mutant_release_half),
    .close_valid             (close_valid),
    .close_number            (close_number),
    .close_half              (close_half),
    .close_nohalf            (close_nohalf),
    .close_first             (close_first),
    .close_hits              (close_hits),
    .close_flags             (close_flags),
    .slice_close_valid       (mutant_slice_close_valid),
    .slice_close_number      (mutant_slice_close_number),
    .slice_close_half        (mutant_slice_close_half),
    .slice_close_nohalf      (mutant_slice_close_nohalf),
    .slice_close_first       (mutant_slice_close_first),
    .slice_close_hits        (mutant_slice_close_hits),
    .slice_close_flags       (mutant_slice_close_flags),
    .bitmap                  (bitmap),
    .word_valid              (word_valid),
    .word_data               (word_data),
    .word_last               (word_last),
    .word_pop                (mutant_word_pop),
    .slice_valid             (mutant_slice_valid),
    .slice_kind              (mutant_slice_kind),
    .slice_data              (mutant_slice_data),
    .slice_last              (mutant_slice_last),
    .idle_count_gray         (idle_count_gray),
    .frame_error_count_gray  (frame_error_count_gray),
    .fifo_drop_count_gray    (fifo_drop_count_gray),
    .lost_end_count_gray     (lost_end_count_gray),
    .region_drop             (region_drop),
    .slot_drop               (slot_drop),
    .nohalf_drop             (nohalf_drop),
    .stat_idle_words         (mutant_stat_idle_words),
    .stat_frame_errors       (mutant_stat_frame_errors),
    .stat_fifo_drops         (mutant_stat_fifo_drops),
    .stat_lost_eos           (mutant_stat_lost_eos),
    .stat_region_drops       (mutant_stat_region_drops),
    .stat_slot_drops         (mutant_stat_slot_drops),
    .stat_nohalf_drops       (mutant_stat_nohalf_drops)
  );

  always_comb begin
    assume (!scan_mode);
    assert (reference_lane_active == mutant_lane_active);
    assert (reference_copy_valid == mutant_copy_valid);
    assert (reference_copy_half == mutant_copy_half);
    assert (reference_release_valid == mutant_release_valid);
    assert (reference_release_half == mutant_release_half);
    assert (reference_slice_close_valid == mutant_slice_close_valid);
    assert (reference_slice_close_number == mutant_slice_close_number);
    assert (reference_slice_close_half == mutant_slice_close_half);
    assert (reference_slice_close_nohalf == mutant_slice_close_nohalf);
    assert (reference_slice_close_first == mutant_slice_close_first);
    assert (reference_slice_close_hits == mutant_slice_close_hits);
    assert (reference_slice_close_flags == mutant_slice_close_flags);
    assert (reference_word_pop == mutant_word_pop);
    assert (reference_slice_valid == mutant_slice_valid);
    assert (reference_slice_kind == mutant_slice_kind);
    assert (reference_slice_data == mutant_slice_data);
    assert (reference_slice_last == mutant_slice_last);
    assert (reference_stat_idle_words == mutant_stat_idle_words);
    assert (reference_stat_frame_errors == mutant_stat_frame_errors);
    assert (reference_stat_fifo_drops == mutant_stat_fifo_drops);
    assert (reference_stat_lost_eos == mutant_stat_lost_eos);
    assert (reference_stat_region_drops == mutant_stat_region_drops);
    assert (reference_stat_slot_drops == mutant_stat_slot_drops);
    assert (reference_stat_nohalf_drops == mutant_stat_nohalf_drops);
  end

endmodule
