  localparam realtime VETO_SLICE_NS = 200.0;
  localparam int VETO_COMMIT_FIRST = 5;
  localparam int VETO_COMMIT_OFFSETS = 5;

  // mask bit of the region that belongs to condition c alone: lane c % 2, region c / 2. These slices
  // have no hit on lanes 2 and 3, so only the low mask words matter.
  function automatic int veto_bit(int c);
    return 16 * (c % 2) + c / 2;
  endfunction

  // one slice for each entry, with one hit at each of its mask bits, then the packets and the
  // count of vetoed slices that they must give
  task automatic veto_case(string name, inout logic [15:0] number, input logic [63:0] hits [$], input int packets,
                           input int vetoed);
    int packets_start = scoreboard.packets;
    realtime origin = $realtime + 100.0;
    logic [31:0] value;
    foreach (hits[s])
      for (int k = 0; k < LANES; k++) begin
        realtime start = origin + s * VETO_SLICE_NS + lane_skew[k];
        for (int r = 0; r < REGIONS; r++)
          if (hits[s][16 * k + r]) begin
            stimulus.push_word(k, {WORD_HIT, 4'(r), 5'($urandom_range(0, 31)), 21'($urandom)}, 2'b11, start);
            start = 0;
          end
        stimulus.push_word(k, stimulus.end_word(number + 16'(s)), 2'b11, start);
      end
    number += 16'(hits.size());
    drain(400.0);
    check_vetoed(value);
    if (scoreboard.packets - packets_start != packets || value != 32'(vetoed))
      bench_error($sformatf("veto case %s: %0d packets and SLICES_VETOED %0d, expected %0d and %0d", name,
                            scoreboard.packets - packets_start, value, packets, vetoed));
  endtask

  task automatic corners_veto(inout logic [15:0] number);
    logic [63:0] hits [$];
    logic [63:0] spare = 64'h8000_8000;
    logic [63:0] own [CONDITIONS];
    tready_mode = 0;
    for (int c = 0; c < CONDITIONS; c++)
      own[c] = 64'b1 << veto_bit(c);

    // each condition other than 0 selects alone, and condition 0 vetoes alone or beside one of them
    reg_write(12'h100, own[0][31:0]);
    reg_write(12'h108, {1'b1, 1'b1, 18'b0, 12'd1});
    for (int c = 1; c < CONDITIONS; c++) begin
      reg_write(12'h100 + 12'(16 * c), own[c][31:0]);
      reg_write(12'h108 + 12'(16 * c), {1'b1, 1'b0, 18'b0, 12'd1});
    end
    commit();
    hits.delete();
    for (int c = 1; c < CONDITIONS; c++)
      hits.push_back(own[c]);
    hits.push_back(own[0]);
    hits.push_back(own[0] | own[5]);
    veto_case("each condition selects", number, hits, CONDITIONS - 1, 1);

    // condition 0 takes every slice with a hit, and each other condition vetoes its own region
    reg_write(12'h100, 32'hFFFF_FFFF);
    reg_write(12'h108, {1'b1, 1'b0, 18'b0, 12'd1});
    for (int c = 1; c < CONDITIONS; c++)
      reg_write(12'h108 + 12'(16 * c), {1'b1, 1'b1, 18'b0, 12'd1});
    commit();
    hits.delete();
    for (int c = 1; c < CONDITIONS; c++)
      hits.push_back(own[c]);
    hits.push_back(spare);
    hits.push_back(64'h0);
    veto_case("each condition vetoes", number, hits, 1, CONDITIONS);

    // a veto at threshold 0 changes nothing while its enable is 0, and then rejects every slice
    reg_write(12'h108 + 12'(16 * 23), {1'b0, 1'b1, 18'b0, 12'd0});
    commit();
    hits = '{spare, own[23], 64'h0};
    veto_case("disabled veto", number, hits, 2, CONDITIONS);
    reg_write(12'h108 + 12'(16 * 23), {1'b1, 1'b1, 18'b0, 12'd0});
    commit();
    hits = '{spare, 64'h0, own[23]};
    veto_case("veto at threshold 0", number, hits, 0, CONDITIONS + 2);

    // the count survives a configuration reset, which clears every veto bit, and a core reset clears it
    reg_write(12'h108, {1'b1, 1'b1, 18'b0, 12'd1});
    cfg_reset_pulse(8);
    reg_check(REG_SLICES_VETOED, 32'(CONDITIONS + 2));
    for (int c = 0; c < CONDITIONS; c++)
      reg_check(12'h108 + 12'(16 * c), 32'h0);
    core_reset_pulse(16);
    reg_check(REG_SLICES_VETOED, 32'h0);
  endtask

  // each commit changes the veto bit of condition 1 together with its threshold, enable or mask,
  // at a later point of a slice each time. Condition 0 takes every slice, so a slice decided with
  // the veto bit of one set and the rest of another is selected with results 3, which no set gives.
  task automatic config_veto_switch(logic [15:0] number);
    localparam int COMMITS = 8;
    logic [31:0] vetoed_start;
    logic [31:0] vetoed_end;
    int packets_start = scoreboard.packets;
    check_vetoed(vetoed_start);
    write_condition(0, '1, 12'd0, 1);
    write_condition(1, '1, 12'd0, 1, 1);
    commit();
    traffic(number, 3 * COMMITS + 2, 4, 0, 4'hF);
    for (int i = 0; i < COMMITS; i++) begin
      at_slice(number + 16'(3 * i + 1), real'(i) / COMMITS);
      case (i % 6)
        0: reg_write(12'h118, {1'b1, 1'b0, 18'b0, 12'hFFF});
        2: reg_write(12'h118, {1'b0, 1'b0, 18'b0, 12'd0});
        4: write_condition(1, '0, 12'd1, 1, 0);
        5: write_condition(1, '1, 12'd0, 1, 1);
        default: reg_write(12'h118, {1'b1, 1'b1, 18'b0, 12'd0});
      endcase
      commit();
    end
    drain(1000.0);
    check_vetoed(vetoed_end);
    if (vetoed_end == vetoed_start || scoreboard.packets == packets_start)
      bench_error($sformatf("veto switch: %0d packets and %0d slices vetoed, expected some of each",
                            scoreboard.packets - packets_start, vetoed_end - vetoed_start));
    check_status();
  endtask

  // commits accepted one to five core cycles after the last lane's end of slice is sampled, so that
  // one of them is granted two cycles before the evaluation of a slice without beats. Every lane
  // loses the end of slice n and closes n + 1, so n is decided with every part missing as soon as
  // lane 3's close arrives, and no beats hold the commit back. Both sets veto every slice, and a
  // decision that took the results of one set and the veto bits of the other would select n with
  // results 3 or 5, which no set gives.
  task automatic corners_veto_commit(inout logic [15:0] number);
    localparam int LATE = 3;
    localparam int OFFSETS = VETO_COMMIT_OFFSETS;
    realtime cfg_period = 2.0 * period_ns;
    int packets_start;
    logic [31:0] vetoed_start;
    logic [31:0] vetoed_end;
    tready_mode = 0;
    conditions_off();
    write_condition(0, '0, 12'd0, 1);
    write_condition(1, '0, 12'd0, 1, 1);
    write_condition(2, '0, 12'hFFF, 1, 0);
    commit();
    set_lanes(4'hF);
    align_all(number);
    #200;
    check_vetoed(vetoed_start);
    packets_start = scoreboard.packets;

    for (int offset = 0; offset < OFFSETS; offset++) begin
      logic [15:0] closed = number + 16'(2 * offset + 2);
      bit second = (offset % 2 == 0);
      realtime accept_planned;
      realtime accept_seen;
      realtime sample_time;
      int lead;

      for (int k = 0; k < LANES; k++)
        if (k != LATE)
          stimulus.push_word(k, stimulus.end_word(closed), 2'b11, $realtime + 20.0);
      reg_write(12'h118, {1'b1, ~second, 18'b0, second ? 12'hFFF : 12'd0});
      reg_write(12'h128, {1'b1, second, 18'b0, second ? 12'd0 : 12'hFFF});
      for (int k = 0; k < LANES; k++)
        if (k != LATE)
          wait_lane_idle(k);
      #100;

      // the commit is accepted on the clk_cfg edge three cycles after it is queued
      @(posedge clk_cfg);
      lead = int'($ceil((2.0 * lane_period[LATE] + VETO_COMMIT_FIRST * period_ns) / cfg_period));
      accept_planned = $realtime + (lead + 3) * cfg_period;
      sample_time = accept_planned + (offset - VETO_COMMIT_FIRST - 0.4) * period_ns;
      step($sformatf("commit accepted %0d cycles after lane %0d samples the end of slice %0d", VETO_COMMIT_FIRST - offset, LATE, closed));
      fork
        end_word_at(LATE, closed, sample_time);
        begin
          #(lead * cfg_period + 1.0);
          fork
            begin
              @(write_accepted);
              accept_seen = $realtime;
            end
            commit();
          join
        end
      join
      if (accept_seen - accept_planned > 1.0 || accept_planned - accept_seen > 1.0)
        bench_error($sformatf("commit accepted at %0t, planned %0t", accept_seen, accept_planned));
    end

    drain(500.0);
    check_vetoed(vetoed_end);
    if (scoreboard.packets != packets_start || vetoed_end - vetoed_start != 32'(2 * OFFSETS))
      bench_error($sformatf("commits beside slices without beats: %0d packets and %0d slices vetoed, expected 0 and %0d",
                            scoreboard.packets - packets_start, vetoed_end - vetoed_start, 2 * OFFSETS));
    check_status();
    number += 16'(2 * OFFSETS + 2);
  endtask
