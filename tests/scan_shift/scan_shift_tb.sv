`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int PORT_WIDTH = 4;
  localparam real HALF_PERIOD = 20.0;
  localparam int PATTERNS = 4;

  logic                  scan_clk = 1'b0;
  logic [PORT_WIDTH-1:0] scan_in = '0;
  logic [PORT_WIDTH-1:0] scan_out;
  int                    errors = 0;

  // every domain on scan_clk, resets held inactive at their ports
  lane_partition dut (
    .lclk               (1'b0),
    .lane_data          ('0),
    .lane_frame         (1'b0),
    .clk_core           (scan_clk),
    .rst_core_n         (1'b1),
    .scan_clk           (scan_clk),
    .scan_mode          (1'b1),
    .scan_enable        (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .cfg_lane_enable    (1'b0),
    .seq_beats_valid    (1'b0),
    .seq_beats_half     (1'b0),
    .seq_copy_valid     (1'b0),
    .seq_copy_half      (1'b0),
    .seq_copy_hold      (1'b0),
    .seq_release_valid  (1'b0),
    .seq_release_half   (1'b0),
    .slice_close_valid  (),
    .slice_close_number (),
    .slice_close_half   (),
    .slice_close_nohalf (),
    .slice_close_first  (),
    .slice_close_hits   (),
    .slice_close_flags  (),
    .slice_valid        (),
    .slice_kind         (),
    .slice_data         (),
    .slice_last         (),
    .stat_idle_words    (),
    .stat_frame_errors  (),
    .stat_fifo_drops    (),
    .stat_lost_eos      (),
    .stat_region_drops  (),
    .stat_slot_drops    (),
    .stat_nohalf_drops  ()
  );

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  // bit of a pattern at one shift position
  function automatic logic pattern_bit(int pattern, int position, int length);
    case (pattern)
      0: return position[0];
      1: return 1'b0;
      2: return 1'b1;
      default: return position == length / 2;
    endcase
  endfunction

  string pattern_names [PATTERNS] = '{"alternating", "zeros", "ones", "walking one"};

  initial begin
    int longest;
    int shifts;
    logic sent [CHAINS][$];

    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    // patterns follow each other without a gap, so a chain of the wrong length unloads its neighbour's bits
    shifts = PATTERNS * longest + longest + 1;

    // scan_in changes and scan_out is strobed 10 ns ahead of each rising edge
    #(HALF_PERIOD * 2.5);
    for (int cycle = 0; cycle < shifts; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int delayed;
        logic observed;
        length = CHAIN_LENGTH[chain];
        observed = scan_out[CHAIN_OUT[chain]];
        delayed = cycle - length;
        if (delayed >= 0 && delayed < PATTERNS * longest) begin
          if (observed !== sent[chain][delayed]) begin
            if (errors < 20) begin
              $display("chain %0d: %s pattern bit %0d came out as %b, %b went in", chain,
                       pattern_names[delayed / longest], delayed % longest, observed, sent[chain][delayed]);
            end
            errors++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        if (cycle < PATTERNS * longest) begin
          value = pattern_bit(cycle / longest, cycle % longest, CHAIN_LENGTH[chain]);
        end else begin
          value = 1'b0;
        end
        sent[chain].push_back(value);
        scan_in[CHAIN_IN[chain]] = value;
      end
      #(HALF_PERIOD * 2);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, scan_in[%0d] to scan_out[%0d]", chain, CHAIN_LENGTH[chain],
               CHAIN_IN[chain], CHAIN_OUT[chain]);
    end
    if (errors > 0) begin
      $error("scan shift: %0d bits came out wrong", errors);
    end else begin
      $display("PASS scan shift: %0d chains, %0d patterns each", CHAINS, PATTERNS);
    end
    $finish;
  end

endmodule
