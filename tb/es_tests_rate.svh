  // every lane restarts at exactly 20 ns, a given time after a core clock edge, with the bench's own spread
  task automatic rate_lane_clocks(realtime phase);
    for (int k = 0; k < LANES; k++)
      lane_run[k] = 0;
    #100;
    @(posedge clk_core);
    for (int k = 0; k < LANES; k++) begin
      lane_period[k] = 20.0;
      model.lane_period[k] = 20.0;
    end
    #(phase);
    for (int k = 0; k < LANES; k++) begin
      lane_run[k] = 1;
      #3.7;
    end
    #200;
  endtask

  // hit h of a slice in region h mod REGIONS, channel (h / REGIONS) mod 32, slices back to back
  task automatic rate_slices(logic [15:0] first, int count, int long_hits, int short_hits, output int sent);
    realtime start = $realtime + 100.0;
    sent = 0;
    for (int k = 0; k < LANES; k++) begin
      realtime not_before = start;
      for (int s = 0; s < count; s++) begin
        int hits = (s % 2 == 0) ? long_hits : short_hits;
        for (int h = 0; h < hits; h++) begin
          stimulus.push_word(k, {WORD_HIT, 4'(h % REGIONS), 5'((h / REGIONS) % 32), 21'($urandom)}, 2'b11, not_before);
          not_before = 0;
        end
        stimulus.push_word(k, stimulus.end_word(first + 16'(s)), 2'b11, not_before);
        not_before = 0;
        if (k == 0)
          sent += hits;
      end
    end
  endtask

  // alternating long and short slices on all four lanes at one word per lane-clock cycle, all selected
  task automatic run_full_rate();
    int long_hits;
    int short_hits;
    int count;
    real phase;
    int sent;
    int lost = 0;
    int delivered_before [LANES];
    int packets_before = scoreboard.packets;
    logic [15:0] first = 16'd200;
    if (!$value$plusargs("long_hits=%d", long_hits))
      long_hits = 32;
    if (!$value$plusargs("short_hits=%d", short_hits))
      short_hits = 16;
    if (!$value$plusargs("slice_count=%d", count))
      count = 24;
    if (!$value$plusargs("lane_phase_ns=%f", phase))
      phase = 0.001 * $urandom_range(0, 6666);

    foreach (delivered_before[k])
      delivered_before[k] = scoreboard.delivered[k];
    tready_mode = 0;
    #400;
    rate_lane_clocks(phase);
    bring_up(first - 16'd1, 0);
    rate_slices(first, count, long_hits, short_hits, sent);
    drain(1000.0);

    for (int k = 0; k < LANES; k++) begin
      logic [31:0] fifo_drops;
      logic [31:0] nohalf_drops;
      bit ok;
      int delivered = scoreboard.delivered[k] - delivered_before[k];
      reg_read(12'h040 + 12'(32 * k + 4 * STAT_FIFO), fifo_drops, ok);
      reg_read(12'h040 + 12'(32 * k + 4 * STAT_NOHALF), nohalf_drops, ok);
      $display("lane %0d: %0d hits sent, %0d delivered, drops fifo %0d no-half %0d", k, sent, delivered,
               fifo_drops, nohalf_drops);
      lost += sent - delivered;
      if (delivered != sent || fifo_drops != 0 || nohalf_drops != 0)
        bench_error($sformatf("lane %0d lost %0d of %0d hits", k, sent - delivered, sent));
    end
    if (scoreboard.packets - packets_before != count)
      bench_error($sformatf("%0d packets for %0d slices", scoreboard.packets - packets_before, count));
    $display("full_rate slices %0d and %0d, %0d slices, lane phase %0.3f ns: %0d hits lost", long_hits, short_hits,
             count, phase, lost);
    check_counters();
    check_status();
  endtask

  task automatic run_rate_test(string name, output bit known);
    known = 1;
    case (name)
      "full_rate": run_full_rate();
      default: known = 0;
    endcase
  endtask
