`timescale 1ns/10ps

module reset_x_partition_tb;

  localparam real CORE_HALF = 6.6665 / 2.0;
  localparam real LANE_HALF = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int LANE_RESET_CYCLES = 8;

  logic         clk_core = 1'b0;
  logic         lclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic [15:0]  lane_data = '0;
  logic         lane_frame = 1'b0;
  logic         cfg_lane_enable = 1'b1;
  logic         seq_beats_valid = 1'b0;
  logic         seq_beats_half = 1'b0;
  logic         seq_copy_valid = 1'b0;
  logic         seq_copy_half = 1'b0;
  logic         seq_copy_hold = 1'b0;
  logic         seq_release_valid = 1'b0;
  logic         seq_release_half = 1'b0;

  logic         slice_close_valid;
  logic [15:0]  slice_close_number;
  logic         slice_close_half;
  logic         slice_close_nohalf;
  logic         slice_close_first;
  logic [9:0]   slice_close_hits;
  logic [2:0]   slice_close_flags;
  logic         slice_valid;
  logic         slice_kind;
  logic [127:0] slice_data;
  logic         slice_last;
  logic [15:0]  stat_idle_words;
  logic [15:0]  stat_frame_errors;
  logic [15:0]  stat_fifo_drops;
  logic [15:0]  stat_lost_eos;
  logic [15:0]  stat_region_drops;
  logic [15:0]  stat_slot_drops;
  logic [15:0]  stat_nohalf_drops;
  logic [3:0]   scan_out;

  lane_partition dut (
    .lclk               (lclk),
    .lane_data          (lane_data),
    .lane_frame         (lane_frame),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .scan_clk           (scan_clk),
    .scan_mode          (1'b0),
    .scan_enable        (1'b0),
    .scan_in            (4'b0),
    .scan_out           (scan_out),
    .cfg_lane_enable    (cfg_lane_enable),
    .seq_beats_valid    (seq_beats_valid),
    .seq_beats_half     (seq_beats_half),
    .seq_copy_valid     (seq_copy_valid),
    .seq_copy_half      (seq_copy_half),
    .seq_copy_hold      (seq_copy_hold),
    .seq_release_valid  (seq_release_valid),
    .seq_release_half   (seq_release_half),
    .slice_close_valid  (slice_close_valid),
    .slice_close_number (slice_close_number),
    .slice_close_half   (slice_close_half),
    .slice_close_nohalf (slice_close_nohalf),
    .slice_close_first  (slice_close_first),
    .slice_close_hits   (slice_close_hits),
    .slice_close_flags  (slice_close_flags),
    .slice_valid        (slice_valid),
    .slice_kind         (slice_kind),
    .slice_data         (slice_data),
    .slice_last         (slice_last),
    .stat_idle_words    (stat_idle_words),
    .stat_frame_errors  (stat_frame_errors),
    .stat_fifo_drops    (stat_fifo_drops),
    .stat_lost_eos      (stat_lost_eos),
    .stat_region_drops  (stat_region_drops),
    .stat_slot_drops    (stat_slot_drops),
    .stat_nohalf_drops  (stat_nohalf_drops)
  );

  // lclk runs a little slow and out of phase, as an asynchronous lane does
  always #(CORE_HALF) clk_core = ~clk_core;
  initial begin
    #3.1;
    forever #(LANE_HALF * 1.003) lclk = ~lclk;
  end
  always #20.0 scan_clk = ~scan_clk;

  // checking starts once the core reset is released
  logic checking = 1'b0;
  int   unknowns = 0;
  int   closes = 0;
  int   beats = 0;
  int   words = 0;

  task automatic unknown(string name, logic [127:0] value);
    if (unknowns < 20) begin
      $display("%t: %s is %0h after reset", $realtime, name, value);
    end
    unknowns++;
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(slice_close_valid)) unknown("slice_close_valid", slice_close_valid);
      if ($isunknown(slice_valid)) unknown("slice_valid", slice_valid);
      if ($isunknown(slice_last)) unknown("slice_last", slice_last);
      if ($isunknown({stat_idle_words, stat_frame_errors, stat_fifo_drops, stat_lost_eos})) begin
        unknown("an lclk status counter", {stat_idle_words, stat_frame_errors, stat_fifo_drops, stat_lost_eos});
      end
      if ($isunknown({stat_region_drops, stat_slot_drops, stat_nohalf_drops})) begin
        unknown("a core status counter", {stat_region_drops, stat_slot_drops, stat_nohalf_drops});
      end
      if (slice_close_valid === 1'b1) begin
        if ($isunknown({slice_close_number, slice_close_half, slice_close_nohalf, slice_close_first,
                        slice_close_hits, slice_close_flags})) begin
          unknown("a slice_close field", {slice_close_number, slice_close_half, slice_close_nohalf,
                                          slice_close_first, slice_close_hits, slice_close_flags});
        end
      end
      if (slice_valid === 1'b1) begin
        if ($isunknown(slice_kind)) unknown("slice_kind", slice_kind);
        if ($isunknown(slice_data)) unknown("slice_data", slice_data);
      end
    end
  end

  // one word on the lane, high half on the rising edge, each half valid 5 ns either side of its edge
  task automatic send_word(logic [31:0] word);
    @(negedge lclk);
    #(LANE_HALF - 5.0);
    lane_data = word[31:16];
    lane_frame = 1'b1;
    @(posedge lclk);
    #(LANE_HALF - 5.0);
    lane_data = word[15:0];
    @(negedge lclk);
    #5.0;
    lane_frame = 1'b0;
    lane_data = '0;
  endtask

  task automatic send_slice(logic [15:0] number, int hits);
    for (int hit = 0; hit < hits; hit++) begin
      send_word({2'b01, 4'(hit % 16), 5'(hit), 21'(hit * 7 + 1)});
      send_word(32'h0);
    end
    send_word({2'b10, 14'b0, number});
  endtask

  // a sequencer that releases first closes at once and reads out the rest
  task automatic seq_pulse(ref logic valid, ref logic half, input logic which);
    @(posedge clk_core);
    #0.5;
    valid = 1'b1;
    half = which;
    @(posedge clk_core);
    #0.5;
    valid = 1'b0;
  endtask

  task automatic wait_last();
    int cycles;
    cycles = 0;
    do begin
      @(negedge clk_core);
      cycles++;
    end while (!(slice_valid === 1'b1 && slice_last === 1'b1) && cycles < 200);
    if (cycles >= 200) begin
      $error("no slice_last within 200 cycles");
    end
  endtask

  always begin
    logic half;
    logic nohalf;
    logic first;
    logic [9:0] hits;
    @(negedge clk_core);
    if (checking && slice_close_valid === 1'b1) begin
      closes++;
      half = slice_close_half;
      nohalf = slice_close_nohalf;
      first = slice_close_first;
      hits = slice_close_hits;
      if (!nohalf) begin
        if (!first) begin
          seq_pulse(seq_beats_valid, seq_beats_half, half);
          wait_last();
          beats++;
          if (hits != 0) begin
            seq_pulse(seq_copy_valid, seq_copy_half, half);
            wait_last();
            words++;
          end
        end
        seq_pulse(seq_release_valid, seq_release_half, half);
      end
    end
  end

  initial begin
    // core reset at its minimum length, from an unknown start
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #0.5;
    rst_core_n = 1'b1;
    checking = 1'b1;

    // traffic after the reset
    send_slice(16'd5, 0);
    send_slice(16'd6, 6);
    send_slice(16'd7, 3);
    repeat (40) @(posedge clk_core);

    // lane enable cleared for its minimum length in mid-slice
    fork
      send_slice(16'd8, 4);
      begin
        repeat (4) @(posedge lclk);
        @(posedge clk_core);
        #0.5;
        cfg_lane_enable = 1'b0;
        repeat (LANE_RESET_CYCLES) @(posedge lclk);
        @(posedge clk_core);
        #0.5;
        cfg_lane_enable = 1'b1;
      end
    join
    send_slice(16'd9, 0);
    send_slice(16'd10, 5);
    repeat (40) @(posedge clk_core);

    // core reset again in mid-slice
    fork
      send_slice(16'd11, 6);
      begin
        repeat (3) @(posedge lclk);
        @(posedge clk_core);
        #0.5;
        checking = 1'b0;
        rst_core_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.5;
        rst_core_n = 1'b1;
        checking = 1'b1;
      end
    join
    send_slice(16'd12, 0);
    send_slice(16'd13, 4);
    repeat (80) @(posedge clk_core);

    $display("%0d closes, %0d beat bursts, %0d copies seen", closes, beats, words);
    if (unknowns > 0) begin
      $error("reset_x: %0d unknown values on the partition's outputs after reset", unknowns);
    end else if (closes == 0 || words == 0) begin
      $error("reset_x: no slice was closed and read out, so the outputs were never exercised");
    end else begin
      $display("PASS reset_x lane_partition");
    end
    $finish;
  end

endmodule
