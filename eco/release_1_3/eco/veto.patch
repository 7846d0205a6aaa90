diff -ruN a/rtl/common/es_pkg.sv b/rtl/common/es_pkg.sv
--- a/rtl/common/es_pkg.sv
+++ b/rtl/common/es_pkg.sv
@@ -52,7 +52,7 @@
   // configuration
   localparam int AXIL_ADDRESS_WIDTH = 12;
   localparam int AXIL_DATA_WIDTH = 32;
-  localparam logic [31:0] BLOCK_ID = 32'h4553_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4553_0002;
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
diff -ruN a/rtl/top/coincidence_engine.sv b/rtl/top/coincidence_engine.sv
--- a/rtl/top/coincidence_engine.sv
+++ b/rtl/top/coincidence_engine.sv
@@ -10,12 +10,14 @@
   input  logic [CONDITIONS-1:0][MASK_WIDTH-1:0]       active_mask,
   input  logic [CONDITIONS-1:0][THRESHOLD_WIDTH-1:0]  active_threshold,
   input  logic [CONDITIONS-1:0]                       active_enable,
+  input  logic [CONDITIONS-1:0]                       active_veto,
   input  logic                                        active_update,
   input  logic                                        evaluate,
   input  logic                                        idle,
   output logic [LANES-1:0]                            lane_accumulated,
   output logic                                        decision_valid,
   output logic                                        decision_selected,
+  output logic                                        decision_vetoed,
   output logic [CONDITIONS-1:0]                       decision_results
 );
 
@@ -216,6 +218,7 @@
   // local copy of thresholds and enables
   logic [CONDITIONS-1:0][THRESHOLD_WIDTH-1:0] threshold_local;
   logic [CONDITIONS-1:0]                      enable_local;
+  logic [CONDITIONS-1:0]                      veto_local;
   logic                                       threshold_clk;
 
   clock_gate u_threshold_gate (
@@ -229,13 +232,17 @@
   always_ff @(posedge threshold_clk) begin
     threshold_local <= active_threshold;
     enable_local <= active_enable;
+    veto_local <= active_veto;
   end
 
   // stage 4: compare
+  logic [CONDITIONS-1:0] veto_4;
 
+  // the veto bits are taken with the compare, because a commit can load the local copy between compare and decision
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       result_4 <= '0;
+      veto_4 <= '0;
       valid_4 <= 1'b0;
     end else begin
       valid_4 <= evaluate;
@@ -243,20 +250,29 @@
         for (int c = 0; c < CONDITIONS; c++) begin
           result_4[c] <= enable_local[c] & (accumulator[c] >= threshold_local[c]);
         end
+        veto_4 <= veto_local;
       end
     end
   end
 
-  // stage 5: decision register
+  // stage 5: decision register, with the veto beside the or of the results
+  logic passed_4;
+  logic vetoed_4;
+
+  assign passed_4 = |(result_4 & ~veto_4);
+  assign vetoed_4 = |(result_4 & veto_4);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       decision_valid <= 1'b0;
       decision_selected <= 1'b0;
+      decision_vetoed <= 1'b0;
       decision_results <= '0;
     end else begin
       decision_valid <= valid_4;
       if (valid_4) begin
-        decision_selected <= |result_4;
+        decision_selected <= passed_4 & ~vetoed_4;
+        decision_vetoed <= passed_4 & vetoed_4;
         decision_results <= result_4;
       end
     end
diff -ruN a/rtl/top/config_regs.sv b/rtl/top/config_regs.sv
--- a/rtl/top/config_regs.sv
+++ b/rtl/top/config_regs.sv
@@ -28,6 +28,7 @@
   output logic [CONDITIONS-1:0][MASK_WIDTH-1:0]       active_mask,
   output logic [CONDITIONS-1:0][THRESHOLD_WIDTH-1:0]  active_threshold,
   output logic [CONDITIONS-1:0]                       active_enable,
+  output logic [CONDITIONS-1:0]                       active_veto,
   output logic                                        active_update,
   output logic                                        commit_pending,
   input  logic                                        commit_grant,
@@ -40,6 +41,7 @@
   input  logic [31:0]                                 halves_released,
   input  logic [31:0]                                 parts_missing,
   input  logic [31:0]                                 closes_dropped,
+  input  logic [31:0]                                 slices_vetoed,
   input  logic [LANES-1:0][6:0][STAT_WIDTH-1:0]       lane_counters
 );
 
@@ -168,6 +170,7 @@
   logic [CONDITIONS-1:0][MASK_WIDTH-1:0]      shadow_mask;
   logic [CONDITIONS-1:0][THRESHOLD_WIDTH-1:0] shadow_threshold;
   logic [CONDITIONS-1:0]                      shadow_enable;
+  logic [CONDITIONS-1:0]                      shadow_veto;
 
   // mask bits of regions at or above REGIONS are not stored
   logic [MASK_WIDTH-1:0] region_exists;
@@ -183,10 +186,12 @@
     logic [MASK_WIDTH-1:0]      mask;
     logic [THRESHOLD_WIDTH-1:0] threshold;
     logic                       enable;
+    logic                       veto;
     logic                       active_clk;
     logic [MASK_WIDTH-1:0]      active_mask_held;
     logic [THRESHOLD_WIDTH-1:0] active_threshold_held;
     logic                       active_enable_held;
+    logic                       active_veto_held;
 
     assign write_here = write_execute & ~aw_unaligned & write_is_condition & (write_condition == 5'(c));
 
@@ -239,14 +244,17 @@
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         enable <= 1'b0;
+        veto <= 1'b0;
       end else if (write_here && write_field == 2'd2 && w_strobe[3]) begin
         enable <= w_data[31];
+        veto <= w_data[30];
       end
     end
 
     assign shadow_mask[c] = mask;
     assign shadow_threshold[c] = threshold;
     assign shadow_enable[c] = enable;
+    assign shadow_veto[c] = veto;
 
     clock_gate u_active_gate (
       .clk         (clk),
@@ -260,16 +268,19 @@
         active_mask_held <= '0;
         active_threshold_held <= '0;
         active_enable_held <= 1'b0;
+        active_veto_held <= 1'b0;
       end else begin
         active_mask_held <= shadow_mask[c];
         active_threshold_held <= threshold;
         active_enable_held <= enable;
+        active_veto_held <= veto;
       end
     end
 
     assign active_mask[c] = active_mask_held;
     assign active_threshold[c] = active_threshold_held;
     assign active_enable[c] = active_enable_held;
+    assign active_veto[c] = active_veto_held;
   end
 
   // read address
@@ -311,6 +322,7 @@
       WORD_INDEX_WIDTH'('h028 >> 2): read_value = halves_released;
       WORD_INDEX_WIDTH'('h02C >> 2): read_value = parts_missing;
       WORD_INDEX_WIDTH'('h030 >> 2): read_value = closes_dropped;
+      WORD_INDEX_WIDTH'('h034 >> 2): read_value = slices_vetoed;
       default: read_mapped = 1'b0;
     endcase
     for (int k = 0; k < LANES; k++) begin
@@ -327,7 +339,7 @@
         case (ar_index[1:0])
           2'd0:    read_value = shadow_mask[c][31:0];
           2'd1:    read_value = shadow_mask[c][63:32];
-          2'd2:    read_value = {shadow_enable[c], 19'd0, shadow_threshold[c]};
+          2'd2:    read_value = {shadow_enable[c], shadow_veto[c], 18'd0, shadow_threshold[c]};
           default: read_value = '0;
         endcase
       end
diff -ruN a/rtl/top/event_select.sv b/rtl/top/event_select.sv
--- a/rtl/top/event_select.sv
+++ b/rtl/top/event_select.sv
@@ -446,6 +446,7 @@
   logic [CONDITIONS-1:0][MASK_WIDTH-1:0]      active_mask;
   logic [CONDITIONS-1:0][THRESHOLD_WIDTH-1:0] active_threshold;
   logic [CONDITIONS-1:0]                      active_enable;
+  logic [CONDITIONS-1:0]                      active_veto;
   logic                                       active_update;
   logic                                       commit_pending;
   logic                                       commit_grant;
@@ -457,6 +458,7 @@
   logic [31:0]                                halves_released;
   logic [31:0]                                parts_missing;
   logic [31:0]                                closes_dropped;
+  logic [31:0]                                slices_vetoed;
 
   config_regs u_cfg (
     .clk               (cfg_clk),
@@ -484,6 +486,7 @@
     .active_mask       (active_mask),
     .active_threshold  (active_threshold),
     .active_enable     (active_enable),
+    .active_veto       (active_veto),
     .active_update     (active_update),
     .commit_pending    (commit_pending),
     .commit_grant      (commit_grant),
@@ -495,6 +498,7 @@
     .halves_released   (halves_released),
     .parts_missing     (parts_missing),
     .closes_dropped    (closes_dropped),
+    .slices_vetoed     (slices_vetoed),
     .lane_counters     (lane_counters)
   );
 
@@ -504,6 +508,7 @@
   logic                                       engine_idle;
   logic                                       decision_valid;
   logic                                       decision_selected;
+  logic                                       decision_vetoed;
   logic [CONDITIONS-1:0]                      decision_results;
   logic                                       copy_start;
   logic [SLICE_NUMBER_WIDTH-1:0]              copy_number;
@@ -530,6 +535,7 @@
     .engine_idle       (engine_idle),
     .decision_valid    (decision_valid),
     .decision_selected (decision_selected),
+    .decision_vetoed   (decision_vetoed),
     .beats_valid       (sequencer_beats_valid),
     .beats_half        (sequencer_beats_half),
     .copy_valid        (sequencer_copy_valid),
@@ -552,7 +558,8 @@
     .slices_selected   (slices_selected),
     .halves_released   (halves_released),
     .parts_missing     (parts_missing),
-    .closes_dropped    (closes_dropped)
+    .closes_dropped    (closes_dropped),
+    .slices_vetoed     (slices_vetoed)
   );
 
   // coincidence engine
@@ -566,12 +573,14 @@
     .active_mask       (active_mask),
     .active_threshold  (active_threshold),
     .active_enable     (active_enable),
+    .active_veto       (active_veto),
     .active_update     (active_update),
     .evaluate          (evaluate),
     .idle              (engine_idle),
     .lane_accumulated  (lane_accumulated),
     .decision_valid    (decision_valid),
     .decision_selected (decision_selected),
+    .decision_vetoed   (decision_vetoed),
     .decision_results  (decision_results)
   );
 
diff -ruN a/rtl/top/slice_sequencer.sv b/rtl/top/slice_sequencer.sv
--- a/rtl/top/slice_sequencer.sv
+++ b/rtl/top/slice_sequencer.sv
@@ -19,6 +19,7 @@
   output logic                                  engine_idle,
   input  logic                                  decision_valid,
   input  logic                                  decision_selected,
+  input  logic                                  decision_vetoed,
 
   output logic [LANES-1:0]                      beats_valid,
   output logic [LANES-1:0]                      beats_half,
@@ -45,7 +46,8 @@
   output logic [31:0]                           slices_selected,
   output logic [31:0]                           halves_released,
   output logic [31:0]                           parts_missing,
-  output logic [31:0]                           closes_dropped
+  output logic [31:0]                           closes_dropped,
+  output logic [31:0]                           slices_vetoed
 );
 
   localparam int QUEUE_DEPTH = 4;
@@ -458,6 +460,7 @@
   // counter events, registered to keep the sums off the queue paths
   logic       counted_decide;
   logic       counted_select;
+  logic       counted_veto;
   logic [2:0] counted_behind;
   logic [2:0] counted_missing;
   logic [2:0] counted_dropped;
@@ -466,12 +469,15 @@
     if (!rst_n) begin
       counted_decide <= 1'b0;
       counted_select <= 1'b0;
+      counted_veto <= 1'b0;
       counted_behind <= '0;
       counted_missing <= '0;
       counted_dropped <= '0;
     end else begin
       counted_decide <= decide;
       counted_select <= copy_start;
+      // a vetoed slice is never selected, so it never waits for the output builder
+      counted_veto <= decide & ~decided_waiting & decision_vetoed;
       counted_behind <= 3'(behind_release[0]) + 3'(behind_release[1]) + 3'(behind_release[2]) + 3'(behind_release[3]);
       counted_missing <= decide ? 3'(copy_flags[0][3]) + 3'(copy_flags[1][3]) + 3'(copy_flags[2][3]) + 3'(copy_flags[3][3]) : 3'd0;
       counted_dropped <= 3'(drop_full[0]) + 3'(drop_full[1]) + 3'(drop_full[2]) + 3'(drop_full[3]);
@@ -490,6 +496,7 @@
       halves_released <= '0;
       parts_missing <= '0;
       closes_dropped <= '0;
+      slices_vetoed <= '0;
     end else begin
       if (stopping) begin
         running <= 1'b0;
@@ -518,6 +525,9 @@
       if (counted_select) begin
         slices_selected <= slices_selected + 1'b1;
       end
+      if (counted_veto) begin
+        slices_vetoed <= slices_vetoed + 1'b1;
+      end
       halves_released <= halves_released + 32'(counted_behind);
       parts_missing <= parts_missing + 32'(counted_missing);
       closes_dropped <= closes_dropped + 32'(counted_dropped);
diff -ruN a/tb/es_condition_set.svh b/tb/es_condition_set.svh
--- a/tb/es_condition_set.svh
+++ b/tb/es_condition_set.svh
@@ -3,6 +3,7 @@
   logic [63:0] mask [CONDITIONS];
   logic [11:0] threshold [CONDITIONS];
   bit enable [CONDITIONS];
+  bit veto [CONDITIONS];
 
   function new(string name = "zero");
     this.name = name;
@@ -10,6 +11,7 @@
       mask[c] = '0;
       threshold[c] = '0;
       enable[c] = 0;
+      veto[c] = 0;
     end
   endfunction
 
@@ -19,6 +21,7 @@
       other.mask[c] = mask[c];
       other.threshold[c] = threshold[c];
       other.enable[c] = enable[c];
+      other.veto[c] = veto[c];
     end
     return other;
   endfunction
@@ -29,7 +32,7 @@
     case (address[3:2])
       2'd0: return mask[c][31:0];
       2'd1: return mask[c][63:32];
-      2'd2: return {enable[c], 19'b0, threshold[c]};
+      2'd2: return {enable[c], veto[c], 18'b0, threshold[c]};
       default: return '0;
     endcase
   endfunction
@@ -46,6 +49,7 @@
       2'd2: begin
         threshold[c] = value[11:0];
         enable[c] = value[31];
+        veto[c] = value[30];
       end
       default: ;
     endcase
@@ -64,4 +68,21 @@
     end
     return results;
   endfunction
+
+  function logic [23:0] vetoes();
+    logic [23:0] bits;
+    for (int c = 0; c < CONDITIONS; c++)
+      bits[c] = veto[c];
+    return bits;
+  endfunction
+
+  // a slice needs a result without VETO and none with it
+  function bit selects(logic [23:0] results);
+    return (results & ~vetoes()) != '0 && (results & vetoes()) == '0;
+  endfunction
+
+  // a result without VETO and one with it, counted in SLICES_VETOED
+  function bit vetoed(logic [23:0] results);
+    return (results & ~vetoes()) != '0 && (results & vetoes()) != '0;
+  endfunction
 endclass
diff -ruN a/tb/es_model.svh b/tb/es_model.svh
--- a/tb/es_model.svh
+++ b/tb/es_model.svh
@@ -39,6 +39,8 @@
   int slices_decided;
   int halves_released;
   int parts_missing;
+  int vetoed_least;
+  int vetoed_most;
   bit counters_exact;
   int idle_words [LANES];
   int frame_errors [LANES];
@@ -99,6 +101,8 @@
     slices_decided = 0;
     halves_released = 0;
     parts_missing = 0;
+    vetoed_least = 0;
+    vetoed_most = 0;
     counters_exact = 1;
     for (int k = 0; k < LANES; k++) begin
       idle_words[k] = 0;
diff -ruN a/tb/es_scoreboard.svh b/tb/es_scoreboard.svh
--- a/tb/es_scoreboard.svh
+++ b/tb/es_scoreboard.svh
@@ -67,7 +67,7 @@
     int counts [64];
     slice.counts(counts);
     for (int i = first_set; i < model.sets.size(); i++) begin
-      if (candidate(i, slice) && model.sets[i].evaluate(counts) == '0) begin
+      if (candidate(i, slice) && !model.sets[i].selects(model.sets[i].evaluate(counts))) begin
         first_set = i;
         return 1;
       end
@@ -75,6 +75,39 @@
     return 0;
   endfunction
 
+  // a slice without a packet adds to SLICES_VETOED if the set that decided it vetoed it. Where the
+  // candidate sets disagree, or its counts are not known, only the upper bound moves.
+  function void veto_bounds(es_slice slice, bit absent, inout int least, inout int most);
+    int counts [64];
+    bit some = 0;
+    bit every = 1;
+    slice.counts(counts);
+    for (int i = first_set; i < model.sets.size(); i++) begin
+      logic [23:0] results;
+      if (!candidate(i, slice))
+        continue;
+      results = model.sets[i].evaluate(counts);
+      if (slice.optional || slice.lossy || slice.may_join != '0) begin
+        some |= (model.sets[i].vetoes() != '0);
+        every = 0;
+      end
+      else if (model.sets[i].vetoed(results))
+        some = 1;
+      else if (!absent || !model.sets[i].selects(results))
+        every = 0;
+    end
+    most += int'(some);
+    least += int'(some && every);
+  endfunction
+
+  // bounds on SLICES_VETOED, with the slices that still wait for a packet
+  function void vetoed_range(output int least, output int most);
+    least = model.vetoed_least;
+    most = model.vetoed_most;
+    foreach (model.decided[i])
+      veto_bounds(model.decided[i], 0, least, most);
+  endfunction
+
   function string set_names(es_slice slice, realtime seen = -1.0);
     string text = "";
     for (int i = first_set; i < model.sets.size(); i++)
@@ -148,6 +181,7 @@
       slice = model.decided[0];
       if (slice.number == number)
         break;
+      veto_bounds(slice, 1, model.vetoed_least, model.vetoed_most);
       if (!slice.optional && !rejectable(slice))
         error($sformatf("slice %0d is selected under sets%s but missing before packet %0d", slice.number, set_names(slice), number));
       if (slice.optional)
@@ -227,7 +261,7 @@
       if (!candidate(i, slice, header_time))
         continue;
       results = model.sets[i].evaluate(counts);
-      if (results != '0 && results == header[39:16]) begin
+      if (results == header[39:16] && model.sets[i].selects(results)) begin
         first_set = i;
         matched = 1;
         break;
diff -ruN a/tb/es_tests_mutants.svh b/tb/es_tests_mutants.svh
--- a/tb/es_tests_mutants.svh
+++ b/tb/es_tests_mutants.svh
@@ -235,6 +235,10 @@
     start_errors = errors + model.errors + scoreboard.errors + u_checker.failures;
     corners_shadow_readback();
     corners_result("shadow_readback", start_errors);
+
+    start_errors = errors + model.errors + scoreboard.errors + u_checker.failures;
+    corners_veto(number);
+    corners_result("veto", start_errors);
   endtask
 
   task automatic run_mutant_test(string name, output bit known);
diff -ruN a/tb/es_tests_review.svh b/tb/es_tests_review.svh
--- a/tb/es_tests_review.svh
+++ b/tb/es_tests_review.svh
@@ -1278,6 +1278,7 @@
     reg_check(REG_HALVES_RELEASED, 32'h0);
     reg_check(REG_PARTS_MISSING, 32'h0);
     reg_check(REG_CLOSES_DROPPED, 32'h0);
+    reg_check(REG_SLICES_VETOED, 32'h0);
     for (int k = 0; k < LANES; k++)
       for (int i = 0; i < 7; i++)
         reg_check(12'h040 + 12'(32 * k + 4 * i), 32'h0);
diff -ruN a/tb/es_tests_veto.svh b/tb/es_tests_veto.svh
--- a/tb/es_tests_veto.svh
+++ b/tb/es_tests_veto.svh
@@ -0,0 +1,120 @@
+  localparam realtime VETO_SLICE_NS = 200.0;
+
+  // mask bit of the region that belongs to condition c alone: lane c % 2, region c / 2. These slices
+  // have no hit on lanes 2 and 3, so only the low mask words matter.
+  function automatic int veto_bit(int c);
+    return 16 * (c % 2) + c / 2;
+  endfunction
+
+  // one slice for each entry, with one hit at each of its mask bits, then the packets and the
+  // count of vetoed slices that they must give
+  task automatic veto_case(string name, inout logic [15:0] number, input logic [63:0] hits [$], input int packets,
+                           input int vetoed);
+    int packets_start = scoreboard.packets;
+    realtime origin = $realtime + 100.0;
+    logic [31:0] value;
+    foreach (hits[s])
+      for (int k = 0; k < LANES; k++) begin
+        realtime start = origin + s * VETO_SLICE_NS + lane_skew[k];
+        for (int r = 0; r < REGIONS; r++)
+          if (hits[s][16 * k + r]) begin
+            stimulus.push_word(k, {WORD_HIT, 4'(r), 5'($urandom_range(0, 31)), 21'($urandom)}, 2'b11, start);
+            start = 0;
+          end
+        stimulus.push_word(k, stimulus.end_word(number + 16'(s)), 2'b11, start);
+      end
+    number += 16'(hits.size());
+    drain(400.0);
+    check_vetoed(value);
+    if (scoreboard.packets - packets_start != packets || value != 32'(vetoed))
+      bench_error($sformatf("veto case %s: %0d packets and SLICES_VETOED %0d, expected %0d and %0d", name,
+                            scoreboard.packets - packets_start, value, packets, vetoed));
+  endtask
+
+  task automatic corners_veto(inout logic [15:0] number);
+    logic [63:0] hits [$];
+    logic [63:0] spare = 64'h8000_8000;
+    logic [63:0] own [CONDITIONS];
+    tready_mode = 0;
+    for (int c = 0; c < CONDITIONS; c++)
+      own[c] = 64'b1 << veto_bit(c);
+
+    // each condition other than 0 selects alone, and condition 0 vetoes alone or beside one of them
+    reg_write(12'h100, own[0][31:0]);
+    reg_write(12'h108, {1'b1, 1'b1, 18'b0, 12'd1});
+    for (int c = 1; c < CONDITIONS; c++) begin
+      reg_write(12'h100 + 12'(16 * c), own[c][31:0]);
+      reg_write(12'h108 + 12'(16 * c), {1'b1, 1'b0, 18'b0, 12'd1});
+    end
+    commit();
+    hits.delete();
+    for (int c = 1; c < CONDITIONS; c++)
+      hits.push_back(own[c]);
+    hits.push_back(own[0]);
+    hits.push_back(own[0] | own[5]);
+    veto_case("each condition selects", number, hits, CONDITIONS - 1, 1);
+
+    // condition 0 takes every slice with a hit, and each other condition vetoes its own region
+    reg_write(12'h100, 32'hFFFF_FFFF);
+    reg_write(12'h108, {1'b1, 1'b0, 18'b0, 12'd1});
+    for (int c = 1; c < CONDITIONS; c++)
+      reg_write(12'h108 + 12'(16 * c), {1'b1, 1'b1, 18'b0, 12'd1});
+    commit();
+    hits.delete();
+    for (int c = 1; c < CONDITIONS; c++)
+      hits.push_back(own[c]);
+    hits.push_back(spare);
+    hits.push_back(64'h0);
+    veto_case("each condition vetoes", number, hits, 1, CONDITIONS);
+
+    // a veto at threshold 0 changes nothing while its enable is 0, and then rejects every slice
+    reg_write(12'h108 + 12'(16 * 23), {1'b0, 1'b1, 18'b0, 12'd0});
+    commit();
+    hits = '{spare, own[23], 64'h0};
+    veto_case("disabled veto", number, hits, 2, CONDITIONS);
+    reg_write(12'h108 + 12'(16 * 23), {1'b1, 1'b1, 18'b0, 12'd0});
+    commit();
+    hits = '{spare, 64'h0, own[23]};
+    veto_case("veto at threshold 0", number, hits, 0, CONDITIONS + 2);
+
+    // the count survives a configuration reset, which clears every veto bit, and a core reset clears it
+    reg_write(12'h108, {1'b1, 1'b1, 18'b0, 12'd1});
+    cfg_reset_pulse(8);
+    reg_check(REG_SLICES_VETOED, 32'(CONDITIONS + 2));
+    for (int c = 0; c < CONDITIONS; c++)
+      reg_check(12'h108 + 12'(16 * c), 32'h0);
+    core_reset_pulse(16);
+    reg_check(REG_SLICES_VETOED, 32'h0);
+  endtask
+
+  // each commit changes the veto bit of condition 1 together with its threshold, enable or mask,
+  // at a later point of a slice each time. Condition 0 takes every slice, so a slice decided with
+  // the veto bit of one set and the rest of another is selected with results 3, which no set gives.
+  task automatic config_veto_switch(logic [15:0] number);
+    localparam int COMMITS = 8;
+    logic [31:0] vetoed_start;
+    logic [31:0] vetoed_end;
+    int packets_start = scoreboard.packets;
+    check_vetoed(vetoed_start);
+    write_condition(0, '1, 12'd0, 1);
+    write_condition(1, '1, 12'd0, 1, 1);
+    commit();
+    traffic(number, 3 * COMMITS + 2, 4, 0, 4'hF);
+    for (int i = 0; i < COMMITS; i++) begin
+      at_slice(number + 16'(3 * i + 1), real'(i) / COMMITS);
+      case (i % 6)
+        0: reg_write(12'h118, {1'b1, 1'b0, 18'b0, 12'hFFF});
+        2: reg_write(12'h118, {1'b0, 1'b0, 18'b0, 12'd0});
+        4: write_condition(1, '0, 12'd1, 1, 0);
+        5: write_condition(1, '1, 12'd0, 1, 1);
+        default: reg_write(12'h118, {1'b1, 1'b1, 18'b0, 12'd0});
+      endcase
+      commit();
+    end
+    drain(1000.0);
+    check_vetoed(vetoed_end);
+    if (vetoed_end == vetoed_start || scoreboard.packets == packets_start)
+      bench_error($sformatf("veto switch: %0d packets and %0d slices vetoed, expected some of each",
+                            scoreboard.packets - packets_start, vetoed_end - vetoed_start));
+    check_status();
+  endtask
diff -ruN a/tb/event_select_tb.sv b/tb/event_select_tb.sv
--- a/tb/event_select_tb.sv
+++ b/tb/event_select_tb.sv
@@ -18,6 +18,7 @@
   localparam logic [11:0] REG_HALVES_RELEASED = 12'h028;
   localparam logic [11:0] REG_PARTS_MISSING = 12'h02C;
   localparam logic [11:0] REG_CLOSES_DROPPED = 12'h030;
+  localparam logic [11:0] REG_SLICES_VETOED = 12'h034;
 
   localparam int STAT_IDLE = 0;
   localparam int STAT_FRAME = 1;
@@ -621,11 +622,11 @@
       bench_error($sformatf("register %h reads %h, expected %h", address, data & mask, expected & mask));
   endtask
 
-  task automatic write_condition(int c, logic [63:0] mask, logic [11:0] threshold, bit enable);
+  task automatic write_condition(int c, logic [63:0] mask, logic [11:0] threshold, bit enable, bit veto = 0);
     logic [11:0] base = 12'h100 + 12'(16 * c);
     reg_write(base, mask[31:0]);
     reg_write(base + 12'h4, mask[63:32]);
-    reg_write(base + 12'h8, {enable, 19'b0, threshold});
+    reg_write(base + 12'h8, {enable, veto, 18'b0, threshold});
   endtask
 
   task automatic commit();
@@ -798,6 +799,19 @@
     align_all(align_number);
   endtask
 
+  // SLICES_VETOED against the model
+  task automatic check_vetoed(output logic [31:0] value);
+    int least;
+    int most;
+    bit ok;
+    scoreboard.vetoed_range(least, most);
+    if (!model.counters_exact)
+      least = 0;
+    reg_read(REG_SLICES_VETOED, value, ok);
+    if (ok && (value < 32'(least) || value > 32'(most)))
+      bench_error($sformatf("SLICES_VETOED %0d, model %0d to %0d", value, least, most));
+  endtask
+
   // counters and status against the model
   task automatic check_counters(bit lossy = 0);
     logic [31:0] value;
@@ -814,6 +828,7 @@
       reg_check(REG_PARTS_MISSING, 32'(model.parts_missing + scoreboard.lossy_missing));
       reg_check(REG_CLOSES_DROPPED, 32'(scoreboard.lossy_missing));
     end
+    check_vetoed(value);
     for (int k = 0; k < LANES; k++) begin
       logic [11:0] base = 12'h040 + 12'(32 * k);
       logic [31:0] drops [7];
@@ -1106,10 +1121,10 @@
     logic [31:0] value;
     logic [1:0] resp;
     bit ok;
-    logic [11:0] unmapped [$] = '{12'h014, 12'h01C, 12'h034, 12'h03C, 12'h05C, 12'h0C0, 12'h0FC, 12'h280, 12'hFFC};
-    logic [11:0] read_only [$] = '{REG_ID, REG_PARAMS, REG_STATUS, REG_SLICES_DECIDED, REG_CLOSES_DROPPED, 12'h040, 12'h0B8, 12'h10C, 12'h17C};
+    logic [11:0] unmapped [$] = '{12'h014, 12'h01C, 12'h038, 12'h03C, 12'h05C, 12'h0C0, 12'h0FC, 12'h280, 12'hFFC};
+    logic [11:0] read_only [$] = '{REG_ID, REG_PARAMS, REG_STATUS, REG_SLICES_DECIDED, REG_CLOSES_DROPPED, REG_SLICES_VETOED, 12'h040, 12'h0B8, 12'h10C, 12'h17C};
 
-    reg_check(REG_ID, BLOCK_ID);
+    reg_check(REG_ID, 32'h4553_0002);
     reg_check(REG_PARAMS, {13'b0, 3'(LANES), 3'b0, 5'(CONDITIONS), 3'b0, 5'(REGIONS)});
     reg_check(REG_LANE_ENABLE, 32'h0);
     reg_check(REG_COMMIT, 32'h0);
@@ -1134,6 +1149,7 @@
     reg_check(REG_ID, BLOCK_ID);
     reg_check(REG_STATUS, 32'h0, 32'h0000_003F);
     reg_check(REG_SLICES_DECIDED, 32'h0);
+    reg_check(REG_SLICES_VETOED, 32'h0);
     reg_check(12'h10C, 32'h0);
 
     // byte strobes and unused bits
@@ -1141,8 +1157,14 @@
     reg_write(12'h120, 32'h1234_5678, 4'b0101);
     reg_check(12'h120, 32'hFF34_FF78);
     reg_write(12'h128, 32'hFFFF_FFFF);
-    reg_check(12'h128, 32'h8000_0FFF);
+    reg_check(12'h128, 32'hC000_0FFF);
     reg_write(12'h128, 32'h0000_0000, 4'b0011);
+    reg_check(12'h128, 32'hC000_0000);
+
+    // the veto bit shares byte 3 with the enable, and is read back on its own
+    reg_write(12'h128, 32'h4000_0000, 4'b1000);
+    reg_check(12'h128, 32'h4000_0000);
+    reg_write(12'h128, 32'hBFFF_FFFF, 4'b1000);
     reg_check(12'h128, 32'h8000_0000);
     reg_write(REG_LANE_ENABLE, 32'hFFFF_FFF0);
     reg_check(REG_LANE_ENABLE, 32'h0);
@@ -1237,6 +1259,9 @@
     drain();
     check_counters();
     check_status();
+
+    // veto bits switched with the rest of the set in mid-traffic
+    config_veto_switch(16'd526);
   endtask
 
   task automatic run_numbers();
@@ -1623,6 +1648,7 @@
 
   `include "es_tests_review.svh"
   `include "es_tests_mutants.svh"
+  `include "es_tests_veto.svh"
 
   // watchdog
   initial begin
