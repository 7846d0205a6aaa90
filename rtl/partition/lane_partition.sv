module lane_partition
  import es_pkg::*;
(
  input  logic                          lclk,
  input  logic [LANE_WIDTH-1:0]         lane_data,
  input  logic                          lane_frame,

  input  logic                          clk_core,
  input  logic                          rst_core_n,
  input  logic                          scan_clk,
  input  logic                          scan_mode,
  input  logic                          scan_enable,
  input  logic [PARTITION_CHAINS-1:0]   scan_in,
  output logic [PARTITION_CHAINS-1:0]   scan_out,

  input  logic                          cfg_lane_enable,
  input  logic                          seq_beats_valid,
  input  logic                          seq_beats_half,
  input  logic                          seq_copy_valid,
  input  logic                          seq_copy_half,
  input  logic                          seq_copy_hold,
  input  logic                          seq_release_valid,
  input  logic                          seq_release_half,

  output logic                          slice_close_valid,
  output logic [SLICE_NUMBER_WIDTH-1:0] slice_close_number,
  output logic                          slice_close_half,
  output logic                          slice_close_nohalf,
  output logic                          slice_close_first,
  output logic [HIT_COUNT_WIDTH-1:0]    slice_close_hits,
  output logic [CLOSE_FLAG_WIDTH-1:0]   slice_close_flags,
  output logic                          slice_valid,
  output logic                          slice_kind,
  output logic [BEAT_WIDTH-1:0]         slice_data,
  output logic                          slice_last,

  output logic [STAT_WIDTH-1:0]         stat_idle_words,
  output logic [STAT_WIDTH-1:0]         stat_frame_errors,
  output logic [STAT_WIDTH-1:0]         stat_fifo_drops,
  output logic [STAT_WIDTH-1:0]         stat_lost_eos,
  output logic [STAT_WIDTH-1:0]         stat_region_drops,
  output logic [STAT_WIDTH-1:0]         stat_slot_drops,
  output logic [STAT_WIDTH-1:0]         stat_nohalf_drops
);

  logic                                      lane_clk;
  logic                                      lane_active;
  logic                                      lane_rst_n;
  logic                                      lane_clk_rst_n;

  logic                                      word_valid;
  logic                                      word_is_end;
  logic [HIT_WIDTH-1:0]                      word_body;
  logic [STAT_WIDTH-1:0]                     idle_count_gray;
  logic [STAT_WIDTH-1:0]                     frame_error_count_gray;
  logic [STAT_WIDTH-1:0]                     fifo_drop_count_gray;
  logic [STAT_WIDTH-1:0]                     lost_end_count_gray;

  logic                                      head_valid;
  logic                                      head_is_end;
  logic [HIT_WIDTH-1:0]                      head_body;
  logic                                      head_pop;
  logic                                      fifo_full;

  logic [2*REGION_SPAN*OCCUPANCY_WIDTH-1:0]  occupancy;
  logic [2*REGION_SPAN*REGION_CHANNELS-1:0]  bitmap;
  logic [1:0]                                clear_half;
  logic                                      set_valid;
  logic                                      set_half;
  logic [REGION_WIDTH-1:0]                   set_region;
  logic [SLOT_WIDTH-1:0]                     set_channel;
  logic                                      write_valid;
  logic [1:0]                                write_bank;
  logic [SRAM_ADDRESS_WIDTH-1:0]             write_address;
  logic [HIT_WIDTH-1:0]                      write_data;

  logic                                      close_valid;
  logic [SLICE_NUMBER_WIDTH-1:0]             close_number;
  logic                                      close_half;
  logic                                      close_nohalf;
  logic                                      close_first;
  logic [HIT_COUNT_WIDTH-1:0]                close_hits;
  logic [CLOSE_FLAG_WIDTH-1:0]               close_flags;
  logic                                      region_drop;
  logic                                      slot_drop;
  logic                                      nohalf_drop;

  logic                                      copy_valid;
  logic                                      copy_half;
  logic                                      release_valid;
  logic                                      release_half;
  logic                                      queue_valid;
  logic [HIT_WIDTH-1:0]                      queue_data;
  logic                                      queue_last;
  logic                                      queue_pop;

  // chains are stitched in the layout
  assign scan_out = '0;

  // lane clock root
  clock_mux u_lane_clock_mux (
    .clk_func  (lclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (lane_clk)
  );

  // lane reset, taken from the core reset port in scan mode
  assign lane_rst_n = scan_mode ? rst_core_n : lane_active;

  reset_sync u_lane_reset_sync (
    .clk            (lane_clk),
    .rst_n_in       (lane_rst_n),
    .scan_mode      (scan_mode),
    .rst_n_out      (lane_clk_rst_n),
    .rst_n_sync_out ()
  );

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

  lane_fifo u_fifo (
    .clk_write           (lane_clk),
    .rst_write_n         (lane_clk_rst_n),
    .clk_read            (clk_core),
    .rst_read_n          (rst_core_n),
    .read_active         (lane_active),
    .scan_mode           (scan_mode),
    .scan_enable         (scan_enable),
    .word_valid          (word_valid),
    .word_is_end         (word_is_end),
    .word_body           (word_body),
    .head_valid          (head_valid),
    .head_is_end         (head_is_end),
    .head_body           (head_body),
    .head_pop            (head_pop),
    .full                (fifo_full),
    .drop_count_gray     (fifo_drop_count_gray),
    .lost_end_count_gray (lost_end_count_gray)
  );

  hit_sorter u_sorter (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .lane_active   (lane_active),
    .scan_enable   (scan_enable),
    .head_valid    (head_valid),
    .head_is_end   (head_is_end),
    .head_body     (head_body),
    .fifo_full     (fifo_full),
    .head_pop      (head_pop),
    .occupancy     (occupancy),
    .release_valid (release_valid),
    .release_half  (release_half),
    .clear_half    (clear_half),
    .set_valid     (set_valid),
    .set_half      (set_half),
    .set_region    (set_region),
    .set_channel   (set_channel),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .close_valid   (close_valid),
    .close_number  (close_number),
    .close_half    (close_half),
    .close_nohalf  (close_nohalf),
    .close_first   (close_first),
    .close_hits    (close_hits),
    .close_flags   (close_flags),
    .region_drop   (region_drop),
    .slot_drop     (slot_drop),
    .nohalf_drop   (nohalf_drop)
  );

  slice_bitmap u_bitmap (
    .clk         (clk_core),
    .scan_enable (scan_enable),
    .clear_half  (clear_half),
    .set_valid   (set_valid),
    .set_half    (set_half),
    .set_region  (set_region),
    .set_channel (set_channel),
    .bitmap      (bitmap),
    .occupancy   (occupancy)
  );

  slice_bank u_bank (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_enable   (scan_enable),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .occupancy     (occupancy),
    .copy_valid    (copy_valid),
    .copy_half     (copy_half),
    .word_valid    (queue_valid),
    .word_data     (queue_data),
    .word_last     (queue_last),
    .word_pop      (queue_pop)
  );

  partition_port u_port (
    .clk                    (clk_core),
    .rst_n                  (rst_core_n),
    .scan_mode              (scan_mode),
    .scan_enable            (scan_enable),
    .cfg_lane_enable        (cfg_lane_enable),
    .seq_beats_valid        (seq_beats_valid),
    .seq_beats_half         (seq_beats_half),
    .seq_copy_valid         (seq_copy_valid),
    .seq_copy_half          (seq_copy_half),
    .seq_copy_hold          (seq_copy_hold),
    .seq_release_valid      (seq_release_valid),
    .seq_release_half       (seq_release_half),
    .lane_active            (lane_active),
    .copy_valid             (copy_valid),
    .copy_half              (copy_half),
    .release_valid          (release_valid),
    .release_half           (release_half),
    .close_valid            (close_valid),
    .close_number           (close_number),
    .close_half             (close_half),
    .close_nohalf           (close_nohalf),
    .close_first            (close_first),
    .close_hits             (close_hits),
    .close_flags            (close_flags),
    .slice_close_valid      (slice_close_valid),
    .slice_close_number     (slice_close_number),
    .slice_close_half       (slice_close_half),
    .slice_close_nohalf     (slice_close_nohalf),
    .slice_close_first      (slice_close_first),
    .slice_close_hits       (slice_close_hits),
    .slice_close_flags      (slice_close_flags),
    .bitmap                 (bitmap),
    .word_valid             (queue_valid),
    .word_data              (queue_data),
    .word_last              (queue_last),
    .word_pop               (queue_pop),
    .slice_valid            (slice_valid),
    .slice_kind             (slice_kind),
    .slice_data             (slice_data),
    .slice_last             (slice_last),
    .idle_count_gray        (idle_count_gray),
    .frame_error_count_gray (frame_error_count_gray),
    .fifo_drop_count_gray   (fifo_drop_count_gray),
    .lost_end_count_gray    (lost_end_count_gray),
    .region_drop            (region_drop),
    .slot_drop              (slot_drop),
    .nohalf_drop            (nohalf_drop),
    .stat_idle_words        (stat_idle_words),
    .stat_frame_errors      (stat_frame_errors),
    .stat_fifo_drops        (stat_fifo_drops),
    .stat_lost_eos          (stat_lost_eos),
    .stat_region_drops      (stat_region_drops),
    .stat_slot_drops        (stat_slot_drops),
    .stat_nohalf_drops      (stat_nohalf_drops)
  );

endmodule
