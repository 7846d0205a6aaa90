  // headers on the stream by slice number: first cycle of axis_tvalid, results and flags
  realtime review_header_time [logic [15:0]];
  logic [23:0] review_header_results [logic [15:0]];
  logic [15:0] review_header_flags [logic [15:0]];
  logic [39:0] review_header_counts [logic [15:0]];
  bit review_in_packet;

  always @(negedge clk_core) begin
    if (!rst_core_n)
      review_in_packet = 0;
    else if (armed && axis_tvalid) begin
      if (!review_in_packet) begin
        review_in_packet = 1;
        review_header_time[axis_tdata[15:0]] = $realtime - period_ns / 2.0;
        review_header_results[axis_tdata[15:0]] = axis_tdata[39:16];
        review_header_flags[axis_tdata[15:0]] = axis_tdata[95:80];
        review_header_counts[axis_tdata[15:0]] = axis_tdata[79:40];
      end
      if (axis_tready && axis_tlast)
        review_in_packet = 0;
    end
  end

  function automatic void review_forget_headers();
    review_header_time.delete();
    review_header_results.delete();
    review_header_flags.delete();
    review_header_counts.delete();
  endfunction

  task automatic review_expect_header(logic [15:0] number, bit present);
    if (present && !review_header_time.exists(number))
      bench_error($sformatf("slice %0d has no packet", number));
    if (!present && review_header_time.exists(number))
      bench_error($sformatf("slice %0d has a packet, but its copy had not started when the last lane left", number));
  endtask

  function automatic int review_error_count();
    return errors + model.errors + scoreboard.errors + u_checker.failures;
  endfunction

  task automatic review_result(string name, int start_errors);
    $display("review %s: %0d errors", name, review_error_count() - start_errors);
  endtask

  task automatic review_restart(inout logic [15:0] number);
    core_reset_pulse(16);
    #400;
    number += 16'd20;
    align_all(number);
  endtask

  // a selected result waits for the output builder: a commit, a held condition write and a lane
  // enable write all finish during the wait, and empty slices then overflow the close queue
  task automatic review_output_wait(inout logic [15:0] number);
    logic [15:0] first = number + 16'd1;
    logic [15:0] waiting = number + 16'd5;
    logic [15:0] dropped = number + 16'd9;
    realtime requested;
    realtime applied;
    realtime held_done;
    realtime enable_done;
    realtime limit;
    realtime origin;
    logic [31:0] value;
    bit ok;

    review_forget_headers();
    tready_mode = 2;
    scoreboard.margin_ns = 1.0e6;

    // four copies fill the packet descriptors, the fifth result waits, the sixth slice holds the other half
    traffic(first, 6, 8, 0, 4'hF);

    // three slices without hits close with no half, and the last finds the queue full
    origin = grid_origin + 6 * grid_period;
    for (int i = 0; i < 3; i++)
      for (int k = 0; k < LANES; k++)
        stimulus.push_word(k, stimulus.end_word(first + 16'(6 + i)), 2'b11, origin + 200.0 * i + lane_skew[k]);
    model.lossy_from = origin - 50.0;
    model.lossy_to = origin + 700.0 + 40.0;
    wait_lanes_empty();
    #2000;

    // the commit must not wait for the stream
    write_condition(1, '1, 12'd0, 1);
    commits++;
    model.commit_begin(shadow.copy($sformatf("commit%0d", commits)));
    reg_write(REG_COMMIT, 32'h1);
    requested = $realtime;
    held_done = -1;
    enable_done = -1;
    fork
      begin
        reg_write(12'h128, {1'b0, 19'b0, 12'd5});
        held_done = $realtime;
      end
      begin
        #1;
        set_lanes(4'hF);
        enable_done = $realtime;
      end
    join_none
    applied = -1;
    do begin
      reg_read(REG_COMMIT, value, ok);
      if (ok && !value[0])
        applied = $realtime;
    end while (ok && value[0] && $realtime - requested < 200.0 * period_ns);
    // the read that sees COMMIT at 0 adds up to eight clk_cfg cycles
    limit = 2.0 * period_ns * (32 + 8);
    if (applied < 0 || applied - requested > limit)
      bench_error($sformatf("commit not applied within 32 clk_cfg cycles while slice %0d waits for the stream", waiting));
    else
      model.commit_end();
    #(limit);
    if (held_done < 0 || enable_done < 0)
      bench_error("condition or lane enable write still held while a result waits for the stream");

    // the stream runs again
    tready_mode = 0;
    while (held_done < 0 || enable_done < 0)
      #100;
    if (applied < 0) begin
      do
        reg_read(REG_COMMIT, value, ok);
      while (ok && value[0]);
      model.commit_end();
    end
    drain(1000.0);

    // results registered before the commit keep the old set, and the fifth waited through it
    if (applied >= 0 && review_header_time.exists(waiting) && review_header_time[waiting] < applied)
      bench_error($sformatf("slice %0d left before the commit, so no result waited for the stream", waiting));
    for (int i = 0; i < 9; i++) begin
      logic [15:0] n = first + 16'(i);
      logic [23:0] expected = (i < 5) ? 24'h000001 : 24'h000003;
      if (!review_header_time.exists(n))
        bench_error($sformatf("slice %0d has no packet", n));
      else if (review_header_results[n] != expected)
        bench_error($sformatf("slice %0d results %h, expected %h", n, review_header_results[n], expected));
    end
    if (review_header_flags.exists(dropped) && review_header_flags[dropped] != 16'h8888)
      bench_error($sformatf("slice %0d flags %h, expected every part missing", dropped, review_header_flags[dropped]));
    reg_read(REG_CLOSES_DROPPED, value, ok);
    if (ok && value == 0)
      bench_error("no close was dropped at a full queue");
    check_counters(1);
    check_status();
    model.lossy_from = -1;
    model.lossy_to = -1;
    scoreboard.margin_ns = 2000.0;
    number = first + 16'd9;
  endtask

  // every lane leaves while a copy waits for the stream, and one lane returns before it ends
  task automatic review_disable_in_copy(inout logic [15:0] number);
    logic [15:0] first = number + 16'd1;
    logic [15:0] again = number + 16'd10;
    logic [15:0] numbers [LANES];
    int order [LANES] = '{0, 1, 2, 3};

    review_forget_headers();
    tready_mode = 2;

    // three slices of 97 lines overflow the 256-line buffer, and the fourth result waits
    traffic(first, 4, 96, 0, 4'hF);
    wait_lanes_empty();
    #2000;
    set_lanes(4'h0);
    #400;

    // lane 1 aligns and closes one slice while the copy still waits
    set_lanes(4'h2);
    for (int k = 0; k < LANES; k++)
      numbers[k] = again;
    align_lanes(numbers, order, 40.0);
    stimulus.queue_slice(1, again + 16'd1, 20, 0, $realtime + 100.0);
    wait_lanes_empty();
    #2000;
    status_running(4'h2);

    tready_mode = 0;
    drain(1000.0);
    traffic(again + 16'd2, 3, 20, 0, 4'h2);
    drain(1000.0);

    for (int i = 0; i < 3; i++)
      review_expect_header(first + 16'(i), 1);
    review_expect_header(first + 16'd3, 0);
    for (int i = 1; i < 5; i++)
      review_expect_header(again + 16'(i), 1);
    if (review_header_time.exists(again + 16'd1) && review_header_time.exists(first + 16'd2)
        && review_header_time[again + 16'd1] < review_header_time[first + 16'd2])
      bench_error($sformatf("slice %0d left before the copy of slice %0d", again + 16'd1, first + 16'd2));
    check_status();
    set_lanes(4'hF);
    number = again + 16'd5;
  endtask

  // a lane with two closed halves in its queue is disabled, and needs both again at the full rate
  task automatic review_two_halves(inout logic [15:0] number);
    localparam int LANE = 3;
    int drop_counters [2] = '{STAT_FIFO, STAT_NOHALF};
    logic [15:0] numbers [LANES];
    int order [LANES] = '{0, 1, 2, 3};
    realtime origin;
    logic [31:0] value;
    bit ok;

    review_forget_headers();
    tready_mode = 0;

    // the lane skips the expected slice, so its next two closes wait in its queue with no beats granted
    origin = $realtime + 100.0;
    for (int i = 2; i <= 3; i++)
      stimulus.queue_slice(LANE, number + 16'(i), 10, 0, (i == 2) ? origin : 0);
    for (int i = 1; i <= 3; i++)
      for (int k = 0; k < LANE; k++)
        stimulus.queue_slice(k, number + 16'(i), 10, 0, (i == 1) ? origin + 2500.0 : 0);
    while (stimulus.lane_queue[LANE].size() != 0)
      @(negedge lclk[LANE]);
    #400;
    set_lanes(4'h7);
    wait_lanes_empty();
    #1000;

    // the lane aligns on the next number while the others close it
    set_lanes(4'hF);
    for (int k = 0; k < LANES; k++)
      numbers[k] = number + 16'd4;
    stimulus.queue_alignment(numbers, order, 4'(1 << LANE), $realtime + 300.0, 0.0);
    for (int k = 0; k < LANE; k++)
      stimulus.queue_slice(k, number + 16'd4, 10, 0, $realtime + 300.0);
    wait_lanes_empty();
    #1000;
    traffic(number + 16'd5, 6, 60, 0, 4'hF);
    drain(1000.0);
    for (int i = 1; i < 11; i++)
      review_expect_header(number + 16'(i), 1);
    for (int i = 1; i < 5; i++)
      if (review_header_flags.exists(number + 16'(i)) && review_header_flags[number + 16'(i)][4 * LANE +: 4] != 0)
        bench_error($sformatf("slice %0d has lane %0d flags while the lane was out", number + 16'(i), LANE));
    foreach (drop_counters[i]) begin
      int counter = drop_counters[i];
      reg_read(12'h040 + 12'(32 * LANE + 4 * counter), value, ok);
      if (ok && value != 0)
        bench_error($sformatf("lane %0d counter %0d reads %0d after the disable with two queued halves", LANE, counter, value));
    end
    check_status();
    number += 16'd11;
  endtask

  // aligned numbers a third of the range apart have no highest one; the start follows the lane order
  task automatic review_far_alignment(inout logic [15:0] number);
    logic [15:0] numbers [LANES];
    int orders [4][LANES] = '{'{0, 1, 2, 3}, '{3, 2, 1, 0}, '{2, 0, 3, 1}, '{1, 3, 0, 2}};
    logic [15:0] offsets [4][LANES] = '{'{16'd0, 16'd21845, 16'd43690, 16'd0},
                                        '{16'd43690, 16'd21845, 16'd0, 16'd21845},
                                        '{16'd21845, 16'd0, 16'd21845, 16'd43690},
                                        '{16'd0, 16'd43690, 16'd21845, 16'd100}};
    logic [31:0] value;
    bit ok;
    tready_mode = 0;
    #400;
    for (int c = 0; c < 4; c++) begin
      set_lanes(4'h0);
      #400;
      set_lanes(4'hF);
      for (int k = 0; k < LANES; k++)
        numbers[k] = number + offsets[c][k];
      align_lanes(numbers, orders[c], 120.0);
      #600;
      reg_read(REG_STATUS, value, ok);
      $display("far alignment %0d: start %0d, model %0d", c, value[31:16], model.expected_number);
      check_status();
    end
    set_lanes(4'h0);
    #400;
    set_lanes(4'hF);
    align_all(number + 16'd1);
    traffic(number + 16'd2, 3, 20, 0, 4'hF);
    drain(1000.0);
    check_status();
    number += 16'd5;
  endtask

  // the only lane is disabled in each cycle around the decision of its slice
  task automatic review_lone_disable(inout logic [15:0] number);
    localparam int LANE = 1;
    logic [3:0] no_regions [$];
    realtime cfg_period = 2.0 * period_ns;
    int present_count = 0;
    int absent_count = 0;
    bit last_present = 0;
    tready_mode = 0;
    review_forget_headers();
    #400;
    set_lanes(4'h0);
    #400;
    for (int cycle = 6; cycle < 34; cycle++) begin
      realtime accept_planned;
      realtime accept_seen;
      realtime sample_time;
      realtime effect;
      int lead;
      bit ok;
      logic [1:0] resp;
      logic [15:0] slice = number + 16'd1;

      set_lanes(4'(1 << LANE));
      for (int i = 0; i < 2; i++)
        stimulus.push_word(LANE, stimulus.hit_word(LANE, number, i, 0, no_regions), 2'b11, (i == 0) ? $realtime + 230.0 : 0);
      stimulus.push_word(LANE, stimulus.end_word(number), 2'b11, 0);
      for (int i = 0; i < 6; i++)
        stimulus.push_word(LANE, stimulus.hit_word(LANE, slice, i, 0, no_regions), 2'b11, 0);
      wait_lane_idle(LANE);

      // the enable falls one clk_cfg cycle after the accept
      @(posedge clk_cfg);
      lead = int'($ceil(((cycle + 0.4) * period_ns + 2.0 * lane_period[LANE]) / cfg_period));
      accept_planned = $realtime + (lead + 3) * cfg_period;
      sample_time = accept_planned + cfg_period - (cycle + 0.4) * period_ns;
      fork
        end_word_at(LANE, slice, sample_time);
        begin
          #(lead * cfg_period + 1.0);
          fork
            begin
              @(write_accepted);
              accept_seen = $realtime;
            end
            axil_write(REG_LANE_ENABLE, 32'h0, 4'hF, resp, ok);
          join
        end
      join
      if (accept_seen - accept_planned > 1.0 || accept_planned - accept_seen > 1.0)
        bench_error($sformatf("disable accepted at %0t, planned %0t", accept_seen, accept_planned));
      model.lane_enable(LANE, 0, 0);
      lane_enable_value = 4'h0;
      effect = accept_seen + cfg_period;
      #600;

      // a packet only for a decision register loaded before the edge that clears the enable
      if (review_header_time.exists(slice)) begin
        realtime decision = review_header_time[slice] - DECISION_TO_HEADER * period_ns;
        $display("lone lane, enable falls %0d cycles after the end of slice %0d: decided %0.1f cycles before", cycle, slice,
                 (effect - decision) / period_ns);
        if (decision > effect - 0.9 * period_ns)
          bench_error($sformatf("slice %0d decided %0.1f cycles after its only lane was disabled", slice, (decision - effect) / period_ns));
        present_count++;
        last_present = 1;
      end
      else begin
        $display("lone lane, enable falls %0d cycles after the end of slice %0d: dropped", cycle, slice);
        if (last_present)
          bench_error($sformatf("slice %0d dropped by a later disable than a slice that was decided", slice));
        absent_count++;
      end
      number += 16'd3;
    end
    if (present_count == 0 || absent_count == 0)
      bench_error($sformatf("the disables did not straddle the decision (%0d decided, %0d dropped)", present_count, absent_count));
    drain(1000.0);
    check_status();
  endtask

  // lane 1 runs alone and leaves while lane 0 waits to join two slices ahead, so the sequencer stops and
  // starts again; lane 1's beats still on their way must not count in lane 0's slices. Its enable falls 7
  // to 14 cycles after its end of slice is sampled, which is from the cycle of its grant to 7 cycles after.
  // Region 13 is in the last beat, which reaches the accumulator last.
  task automatic review_abandoned_beats(inout logic [15:0] number);
    localparam int LANE = 1;
    localparam int OTHER = 0;
    localparam logic [3:0] REGION = 4'd13;
    logic [3:0] no_regions [$];
    logic [3:0] lane_regions [$];
    logic [15:0] numbers [LANES];
    int order [LANES] = '{0, 1, 2, 3};
    int drop_counters [2] = '{STAT_FIFO, STAT_NOHALF};
    realtime cfg_period = 2.0 * period_ns;
    logic [31:0] missing_before;
    logic [31:0] value;
    bit ok;

    lane_regions.push_back(REGION);
    tready_mode = 0;
    review_forget_headers();
    #400;
    set_lanes(4'h0);
    load_conditions(3);
    write_condition(0, 64'(1) << (16 * LANE + int'(REGION)), 12'd1, 1);
    commit();
    #400;
    reg_read(REG_PARTS_MISSING, missing_before, ok);
    for (int cycle = 7; cycle <= 14; cycle++) begin
      logic [15:0] slice = number + 16'd1;
      logic [31:0] decided_before;
      logic [31:0] decided_after;
      realtime accept_planned;
      realtime accept_seen;
      realtime sample_time;
      int lead;
      logic [1:0] resp;

      // lane 1 aligns on number, and every hit of its slice falls in the region of condition 0
      set_lanes(4'(1 << LANE));
      for (int i = 0; i < 2; i++)
        stimulus.push_word(LANE, stimulus.hit_word(LANE, number, i, 0, no_regions), 2'b11, (i == 0) ? $realtime + 230.0 : 0);
      stimulus.push_word(LANE, stimulus.end_word(number), 2'b11, 0);
      for (int i = 0; i < 6; i++)
        stimulus.push_word(LANE, stimulus.hit_word(LANE, slice, i, 2, lane_regions), 2'b11, 0);
      wait_lane_idle(LANE);

      // lane 0 aligns ahead of the next expected number and closes one empty slice
      set_lanes(4'((1 << LANE) | (1 << OTHER)));
      stimulus.push_word(OTHER, stimulus.end_word(slice + 16'd1), 2'b11, $realtime + 250.0);
      stimulus.push_word(OTHER, stimulus.end_word(slice + 16'd2), 2'b11, 0);
      wait_lane_idle(OTHER);
      #200;
      reg_read(REG_SLICES_DECIDED, decided_before, ok);

      // the write that leaves lane 0 alone is accepted one clk_cfg cycle before the enable falls
      @(posedge clk_cfg);
      lead = int'($ceil(((cycle + 0.4) * period_ns + 2.0 * lane_period[LANE]) / cfg_period));
      accept_planned = $realtime + (lead + 3) * cfg_period;
      sample_time = accept_planned + cfg_period - (cycle + 0.4) * period_ns;
      step($sformatf("lane %0d leaves %0d cycles after its end of slice %0d", LANE, cycle, slice));
      fork
        end_word_at(LANE, slice, sample_time);
        begin
          #(lead * cfg_period + 1.0);
          fork
            begin
              @(write_accepted);
              accept_seen = $realtime;
            end
            axil_write(REG_LANE_ENABLE, 32'(1 << OTHER), 4'hF, resp, ok);
          join
        end
      join
      if (accept_seen - accept_planned > 1.0 || accept_planned - accept_seen > 1.0)
        bench_error($sformatf("lane enable write accepted at %0t, planned %0t", accept_seen, accept_planned));
      if (ok && resp != RESP_OKAY)
        bench_error($sformatf("lane enable write: response %b", resp));
      model.lane_enable(LANE, 0, 0);
      lane_enable_value = 4'(1 << OTHER);
      #600;

      // two more empty slices of lane 0 after the restart
      stimulus.push_word(OTHER, stimulus.end_word(slice + 16'd3), 2'b11, 0);
      stimulus.push_word(OTHER, stimulus.end_word(slice + 16'd4), 2'b11, 0);
      wait_lane_idle(OTHER);
      #600;

      // the next expected number has passed slice and slice + 1 with only the three slices of lane 0 decided,
      // so the sequencer stopped and started again from lane 0's alignment
      check_status();
      reg_read(REG_SLICES_DECIDED, decided_after, ok);
      if (ok && decided_after - decided_before != 32'd3)
        bench_error($sformatf("%0d slices decided around the restart, expected slices %0d to %0d", decided_after - decided_before,
                              slice + 16'd2, slice + 16'd4));
      if (review_header_time.exists(slice))
        bench_error($sformatf("slice %0d selected after its only lane left", slice));
      for (int i = 2; i <= 4; i++)
        if (review_header_time.exists(slice + 16'(i)))
          bench_error($sformatf("slice %0d selected after the restart, with counts of lane %0d, which had left", slice + 16'(i), LANE));
      set_lanes(4'h0);
      #400;
      number += 16'd6;
    end

    // lane 0's close queued before each stop is its part of the first slice after the restart
    reg_read(REG_PARTS_MISSING, value, ok);
    if (ok && value != missing_before)
      bench_error($sformatf("PARTS_MISSING rose by %0d, so lane %0d lost a queued close at a stop", value - missing_before, OTHER));

    // both of lane 1's halves are free: its slice n + 1 waits for lane 0 while it fills n + 2 at the full rate
    set_lanes(4'((1 << LANE) | (1 << OTHER)));
    for (int k = 0; k < LANES; k++)
      numbers[k] = number;
    align_lanes(numbers, order, 40.0);
    stimulus.queue_slice(LANE, number + 16'd1, 30, 2, $realtime + 100.0);
    stimulus.queue_slice(LANE, number + 16'd2, 30, 2, 0);
    wait_lane_idle(LANE);
    #400;
    stimulus.queue_slice(OTHER, number + 16'd1, 0, 0, 0);
    stimulus.queue_slice(OTHER, number + 16'd2, 0, 0, 0);
    drain(1000.0);
    foreach (drop_counters[i]) begin
      reg_read(12'h040 + 12'(32 * LANE + 4 * drop_counters[i]), value, ok);
      if (ok && value != 0)
        bench_error($sformatf("lane %0d counter %0d reads %0d, so a half of an abandoned slice stayed closed", LANE, drop_counters[i], value));
    end
    check_counters();
    check_status();
    load_conditions(0);
    commit();
    number += 16'd3;
  endtask

  // C12: lane 0 runs two slices behind the others across the wrap, so its first closes after the start are behind
  task automatic review_behind_wrap(inout logic [15:0] number);
    logic [15:0] numbers [LANES];
    int order [LANES] = '{1, 2, 3, 0};
    logic [31:0] released_before;
    logic [31:0] released_after;
    logic [31:0] value;
    bit ok;

    tready_mode = 0;
    review_forget_headers();
    #400;
    set_lanes(4'h0);
    #400;
    set_lanes(4'hF);
    reg_read(REG_HALVES_RELEASED, released_before, ok);
    numbers = '{16'hFFFD, 16'hFFFF, 16'hFFFF, 16'hFFFF};
    align_lanes(numbers, order, 40.0);
    #200;
    reg_read(REG_STATUS, value, ok);
    if (ok && (!value[4] || value[31:16] != 16'h0000))
      bench_error($sformatf("STATUS %h after the alignment, expected running from slice 0", value));

    traffic(16'h0000, 3, 8, 0, 4'hE);
    for (int i = 0; i < 5; i++)
      stimulus.queue_slice(0, 16'hFFFE + 16'(i), 8, 0, slice_time(16'(i)) + lane_skew[0]);
    drain(1000.0);

    reg_read(REG_HALVES_RELEASED, released_after, ok);
    if (ok && released_after - released_before != 32'd2)
      bench_error($sformatf("HALVES_RELEASED rose by %0d, expected 2 for lane 0's closes of 65534 and 65535",
                            released_after - released_before));
    for (int i = 0; i < 3; i++)
      review_expect_header(16'(i), 1);
    for (int i = 1; i < 3; i++)
      if (review_header_time.exists(16'(i)) && review_header_time.exists(16'(i - 1))
          && review_header_time[16'(i)] < review_header_time[16'(i - 1)])
        bench_error($sformatf("slice %0d left before slice %0d", i, i - 1));
    check_counters();
    check_status();
    number = 16'd3;
  endtask

  // lane counters and STATUS while the lane's sorter waits for a half
  task automatic review_fifo_stalled(int lane, logic [15:0] first, int lane_values [3]);
    int lane_counts [3] = '{STAT_FIFO, STAT_LOST_END, STAT_NOHALF};
    logic [31:0] value;
    bit ok;
    wait_lane_idle(lane);
    #1000;

    reg_read(REG_STATUS, value, ok);
    if (ok && value[31:16] != first)
      bench_error($sformatf("STATUS %h while lane %0d waits for a half, expected slice %0d next", value, lane, first));
    foreach (lane_counts[i]) begin
      reg_read(12'h040 + 12'(32 * lane + 4 * lane_counts[i]), value, ok);
      if (ok && value != 32'(lane_values[i]))
        bench_error($sformatf("lane %0d counter %0d reads %0d at the full FIFO, expected %0d", lane, lane_counts[i], value, lane_values[i]));
    end
    if (!model.fifo_followed[lane])
      bench_error($sformatf("the model cannot predict lane %0d's FIFO", lane));
  endtask

  // the other lanes close seven slices from first with 10 hits each, the stalled lane sends again
  // from slice first + resume, and every header flag and count is compared exactly
  task automatic review_fifo_released(int lane, logic [15:0] first, int resume, logic [3:0] lane_flags [7],
                                      int lane_hits [7], int lane_values [3]);
    int lane_counts [3] = '{STAT_FIFO, STAT_LOST_END, STAT_NOHALF};
    realtime origin = $realtime + 100.0;
    realtime period = 800.0;
    for (int i = 0; i < 7; i++)
      for (int k = 0; k < LANES; k++)
        if (k != lane || i >= resume)
          stimulus.queue_slice(k, first + 16'(i), 10, 0, origin + i * period + lane_skew[k]);
    drain(1000.0);

    for (int i = 0; i < 7; i++) begin
      logic [15:0] n = first + 16'(i);
      review_expect_header(n, 1);
      if (!review_header_flags.exists(n))
        continue;
      for (int k = 0; k < LANES; k++) begin
        logic [3:0] flags = review_header_flags[n][4 * k +: 4];
        int count = int'(review_header_counts[n][10 * k +: 10]);
        logic [3:0] expected_flags = (k == lane) ? lane_flags[i] : 4'b0000;
        int expected_count = (k == lane) ? lane_hits[i] : 10;
        if (flags != expected_flags || count != expected_count)
          bench_error($sformatf("slice %0d lane %0d flags %b and %0d hits, expected %b and %0d", n, k, flags, count,
                                expected_flags, expected_count));
      end
    end
    reg_check(REG_PARTS_MISSING, 32'd1);
    reg_check(REG_CLOSES_DROPPED, 32'd0);
    reg_check(REG_HALVES_RELEASED, 32'd0);
    reg_check(REG_SLICES_DECIDED, 32'd7);
    for (int k = 0; k < LANES; k++)
      foreach (lane_counts[i])
        reg_check(12'h040 + 12'(32 * k + 4 * lane_counts[i]), (k == lane) ? 32'(lane_values[i]) : 32'd0);
    if (!model.fifo_followed[lane])
      bench_error($sformatf("the model lost lane %0d's FIFO", lane));
    check_counters();
    check_status();
  endtask

  // lane 0 fills its FIFO while both its halves wait for the other lanes' first close, so one end of
  // slice waits for an entry and the next is lost
  task automatic review_fifo_lost_end(inout logic [15:0] number);
    localparam int LANE = 0;
    logic [15:0] first = number + 16'd1;
    logic [3:0] no_regions [$];
    logic [31:0] hits [20];
    logic [3:0] lane_flags [7] = '{4'b0000, 4'b0000, 4'b0101, 4'b1000, 4'b0001, 4'b0000, 4'b0000};
    int lane_hits [7] = '{6, 6, 15, 0, 10, 10, 10};
    int lane_values [3] = '{2, 1, 3};

    review_forget_headers();
    tready_mode = 0;
    core_reset_pulse(16);
    #400;
    align_all(number);

    // two closed slices hold both halves
    stimulus.queue_slice(LANE, first, 6, 0, $realtime + 100.0);
    stimulus.queue_slice(LANE, first + 16'd1, 6, 0, 0);

    // 17 hits fill the FIFO and the sorter's input, so the sorter drops the oldest and the 18th is
    // dropped at the FIFO
    foreach (hits[i])
      hits[i] = stimulus.hit_word(LANE, (i < 19) ? first + 16'd2 : first + 16'd4, i, 0, no_regions);
    for (int i = 0; i < 18; i++)
      stimulus.push_word(LANE, hits[i], 2'b11, 0);
    repeat (8)
      stimulus.push_word(LANE, '0, 2'b00, 0);

    // the 19th fills it again, the first end of slice waits, the second is lost and the next hit is dropped
    stimulus.push_word(LANE, hits[18], 2'b11, 0);
    stimulus.push_word(LANE, stimulus.end_word(first + 16'd2), 2'b11, 0);
    stimulus.push_word(LANE, stimulus.end_word(first + 16'd3), 2'b11, 0);
    stimulus.push_word(LANE, hits[19], 2'b11, 0);
    review_fifo_stalled(LANE, first, lane_values);

    review_fifo_released(LANE, first, 4, lane_flags, lane_hits, lane_values);
    number = first + 16'd7;
  endtask

  // as above, but no hit is dropped at the FIFO: the slice whose end of slice waits keeps all its
  // hits, and the slice that takes the hits of the lost end of slice gets only hits sent later
  task automatic review_fifo_held_end(inout logic [15:0] number);
    localparam int LANE = 0;
    logic [15:0] first = number + 16'd1;
    logic [3:0] no_regions [$];
    logic [31:0] hits [19];
    logic [3:0] lane_flags [7] = '{4'b0000, 4'b0000, 4'b0100, 4'b0001, 4'b1000, 4'b0001, 4'b0000};
    int lane_hits [7] = '{6, 6, 12, 2, 0, 10, 10};
    int lane_values [3] = '{0, 1, 5};

    review_forget_headers();
    tready_mode = 0;
    core_reset_pulse(16);
    #400;
    align_all(number);

    // two closed slices hold both halves
    stimulus.queue_slice(LANE, first, 6, 0, $realtime + 100.0);
    stimulus.queue_slice(LANE, first + 16'd1, 6, 0, 0);

    // every word that fills the FIFO makes the sorter drop the oldest hit, which is always one of
    // the 17 of slice first + 2, and eight idle cycles let the freed entry reach the lane
    foreach (hits[i])
      hits[i] = stimulus.hit_word(LANE, (i < 17) ? first + 16'd2 : first + 16'd3, i, 0, no_regions);
    for (int i = 0; i < 17; i++)
      stimulus.push_word(LANE, hits[i], 2'b11, 0);
    repeat (8)
      stimulus.push_word(LANE, '0, 2'b00, 0);
    stimulus.push_word(LANE, stimulus.end_word(first + 16'd2), 2'b11, 0);
    repeat (8)
      stimulus.push_word(LANE, '0, 2'b00, 0);
    stimulus.push_word(LANE, hits[17], 2'b11, 0);
    repeat (8)
      stimulus.push_word(LANE, '0, 2'b00, 0);

    // the second hit of first + 3 fills the FIFO, its end of slice waits and the next is lost
    stimulus.push_word(LANE, hits[18], 2'b11, 0);
    stimulus.push_word(LANE, stimulus.end_word(first + 16'd3), 2'b11, 0);
    stimulus.push_word(LANE, stimulus.end_word(first + 16'd4), 2'b11, 0);
    review_fifo_stalled(LANE, first, lane_values);

    review_fifo_released(LANE, first, 5, lane_flags, lane_hits, lane_values);
    number = first + 16'd7;
  endtask

  // one scenario of the sweep below: after the fill, end of slice first + 2 waits in the register
  // and that of the empty slice first + 3 follows after idle cycles, then lane 0 closes first + 4
  task automatic review_fifo_emptying_step(logic [15:0] first, int idle, output bit present,
                                           output bit overflow, output bit held);
    localparam int LANE = 0;
    localparam int HELD_INDEX = 32;
    logic [3:0] no_regions [$];
    realtime restart;
    realtime period = lane_period[LANE];
    logic [31:0] value;
    bit ok;

    review_forget_headers();
    core_reset_pulse(16);
    #400;
    align_all(first - 16'd1);
    wait_lane_idle(LANE);

    // lane 0 restarts at the same phase of clk_core in every scenario, so the entry that the
    // sorter frees reaches the lane in the same cycle and only the idle count differs
    lane_run[LANE] = 0;
    #(2.0 * period);
    for (int i = 0; i < 2; i++) begin
      for (int h = 0; h < 2; h++)
        stimulus.push_word(LANE, stimulus.hit_word(LANE, first + 16'(i), h, 0, no_regions), 2'b11, 0);
      stimulus.push_word(LANE, stimulus.end_word(first + 16'(i)), 2'b11, 0);
    end
    for (int i = 0; i < 17; i++)
      stimulus.push_word(LANE, stimulus.hit_word(LANE, first + 16'd2, i, 0, no_regions), 2'b11, 0);
    repeat (8)
      stimulus.push_word(LANE, '0, 2'b00, 0);
    stimulus.push_word(LANE, stimulus.hit_word(LANE, first + 16'd2, 17, 0, no_regions), 2'b11, 0);
    stimulus.push_word(LANE, stimulus.end_word(first + 16'd2), 2'b11, 0);
    repeat (idle)
      stimulus.push_word(LANE, '0, 2'b00, 0);
    stimulus.push_word(LANE, stimulus.end_word(first + 16'd3), 2'b11, 0);
    repeat (24)
      stimulus.push_word(LANE, '0, 2'b00, 0);
    stimulus.push_word(LANE, stimulus.end_word(first + 16'd4), 2'b11, 0);
    @(posedge clk_core);
    #1.0;
    lane_run[LANE] = 1;
    restart = $realtime;

    // the model may stop following the FIFO at the end of slice of first + 3, and then neither knows
    // the later no-half drops of first + 2 nor whether that word was lost, so lane 0's parts from
    // first + 2 on are taken as lossy and their flags are checked below
    model.lossy_from = restart + (HELD_INDEX + 0.25) * period;
    wait_lane_idle(LANE);
    model.lossy_to = $realtime;

    // the other lanes close first to first + 4
    for (int i = 0; i < 5; i++)
      for (int k = 0; k < LANES; k++)
        if (k != LANE)
          stimulus.queue_slice(k, first + 16'(i), 2, 0, $realtime + 100.0 + i * 400.0 + lane_skew[k]);
    drain(1000.0);

    for (int i = 0; i < 5; i++)
      review_expect_header(first + 16'(i), 1);
    present = 0;
    overflow = 0;
    held = 0;
    if (review_header_flags.exists(first + 16'd2))
      held = review_header_flags[first + 16'd2][4 * LANE];
    if (review_header_flags.exists(first + 16'd3)) begin
      logic [3:0] flags = review_header_flags[first + 16'd3][4 * LANE +: 4];
      int count = int'(review_header_counts[first + 16'd3][10 * LANE +: 10]);
      present = !flags[3];
      overflow = flags[0];
      if (count != 0 || flags[2:1] != 2'b00)
        bench_error($sformatf("slice %0d lane %0d flags %b and %0d hits, but no hit was sent", first + 16'd3, LANE,
                              flags, count));
    end
    reg_read(12'h040 + 12'(32 * LANE + 4 * STAT_LOST_END), value, ok);
    if (ok && value != 32'(!present))
      bench_error($sformatf("lane %0d lost %0d end-of-slice words with slice %0d %s", LANE, value, first + 16'd3,
                            present ? "present" : "missing"));
    check_status();
    model.lossy_from = -1;
    model.lossy_to = -1;
  endtask

  // the empty slice behind a held end of slice: lost while the register is occupied, loaded into
  // the register with a clear flag in the cycle in which it empties, and held with the flag set
  // while the held word refills the FIFO
  task automatic review_fifo_emptying(inout logic [15:0] number);
    localparam int STEPS = 4;
    bit present [STEPS];
    bit overflow [STEPS];
    bit held [STEPS];
    int emptying = -1;

    tready_mode = 0;
    for (int idle = 0; idle < STEPS; idle++) begin
      logic [15:0] first = number + 16'(6 * idle + 1);
      review_fifo_emptying_step(first, idle, present[idle], overflow[idle], held[idle]);
      $display("fifo_emptying: %0d idle cycles, slice %0d lane 0 %s, FIFO overflow %0d", idle, first + 16'd3,
               present[idle] ? "present" : "missing", overflow[idle]);
      if (!held[idle])
        bench_error($sformatf("%0d idle cycles: end of slice %0d did not wait in the register", idle, first + 16'd2));
      if (present[idle] && emptying < 0)
        emptying = idle;
    end

    if (emptying < 0)
      bench_error($sformatf("no idle count up to %0d met the cycle in which the register empties", STEPS - 1));
    for (int idle = 0; idle < STEPS; idle++) begin
      bit expected_present = emptying >= 0 && idle >= emptying;
      bit expected_overflow = emptying >= 0 && idle > emptying;
      if (emptying < 0)
        continue;
      if (present[idle] != expected_present || (present[idle] && overflow[idle] != expected_overflow))
        bench_error($sformatf("%0d idle cycles: slice %0d lane 0 %s with FIFO overflow %0d, expected %s with %0d", idle,
                              number + 16'(6 * idle + 4), present[idle] ? "present" : "missing", overflow[idle],
                              expected_present ? "present" : "missing", expected_overflow));
    end
    number += 16'(6 * STEPS);
  endtask

  task automatic run_review();
    logic [15:0] number = 16'd5000;
    int start_errors;
    load_conditions(0);
    commit();
    set_lanes(4'hF);
    align_all(number);

    start_errors = review_error_count();
    review_output_wait(number);
    review_result("output_wait", start_errors);
    review_restart(number);

    start_errors = review_error_count();
    review_disable_in_copy(number);
    review_result("disable_in_copy", start_errors);
    review_restart(number);

    start_errors = review_error_count();
    review_two_halves(number);
    review_result("two_halves", start_errors);
    review_restart(number);

    start_errors = review_error_count();
    review_far_alignment(number);
    review_result("far_alignment", start_errors);
    review_restart(number);

    start_errors = review_error_count();
    review_lone_disable(number);
    review_result("lone_disable", start_errors);
    review_restart(number);

    start_errors = review_error_count();
    review_abandoned_beats(number);
    review_result("abandoned_beats", start_errors);
    review_restart(number);

    start_errors = review_error_count();
    review_behind_wrap(number);
    review_result("behind_wrap", start_errors);
  endtask

  // reset minimums, each counted in edges of its own clock with the port low
  localparam int CORE_RESET_MIN = 6;
  localparam int CFG_RESET_MIN = 3;

  // edges since a reset port fell, counted on the falling clk_core edge before each rising edge
  int review_core_edges;
  int review_cfg_edges_core;
  int review_cfg_edges_cfg;
  bit review_edge_checks;
  int review_late_handshakes [3];
  int review_handshake_index;

  initial begin
    review_in_packet = 0;
    review_core_edges = 0;
    review_cfg_edges_core = 0;
    review_cfg_edges_cfg = 0;
    review_edge_checks = 0;
    review_handshake_index = 0;
    foreach (review_late_handshakes[i])
      review_late_handshakes[i] = 0;
  end

  always @(negedge clk_core) begin
    bit handshake;
    review_core_edges = rst_core_n ? 0 : review_core_edges + 1;
    if (review_edge_checks && armed && review_core_edges >= 1 && axis_tvalid)
      bench_error($sformatf("axis_tvalid high on clk_core edge %0d after rst_core_n fell", review_core_edges));
    if (!clk_cfg) begin
      review_cfg_edges_cfg = rst_cfg_n ? 0 : review_cfg_edges_cfg + 1;
      review_cfg_edges_core = rst_core_n ? 0 : review_cfg_edges_core + 1;
      handshake = (axil_awvalid && axil_awready) || (axil_wvalid && axil_wready) || (axil_arvalid && axil_arready);
      if (review_edge_checks && armed) begin
        if (handshake && review_cfg_edges_cfg >= 2)
          bench_error($sformatf("AXI4-Lite transfer accepted on clk_cfg edge %0d after rst_cfg_n fell", review_cfg_edges_cfg));
        if ((axil_bvalid || axil_rvalid) && review_cfg_edges_cfg >= 3)
          bench_error($sformatf("AXI4-Lite response valid on clk_cfg edge %0d after rst_cfg_n fell", review_cfg_edges_cfg));
        if (handshake && review_cfg_edges_core >= 3)
          bench_error($sformatf("AXI4-Lite transfer accepted on clk_cfg edge %0d after rst_core_n fell", review_cfg_edges_core));
      end
      if (handshake) begin
        review_handshake_index = rst_cfg_n ? review_cfg_edges_core : review_cfg_edges_cfg;
        if (review_handshake_index >= 1 && review_handshake_index <= 2)
          review_late_handshakes[review_handshake_index]++;
      end
    end
  end

  task automatic review_core_reset_min();
    core_reset_pulse(CORE_RESET_MIN);
  endtask

  task automatic review_cfg_reset_min();
    cfg_reset_pulse(CFG_RESET_MIN);
  endtask

  // both resets fall together and each ends at its own minimum
  task automatic review_both_resets_min();
    @(posedge clk_cfg);
    #(drive_delay);
    rst_core_n = 0;
    rst_cfg_n = 0;
    scoreboard.reset_window(1);
    model.core_reset_assert();
    model.cfg_reset_assert();
    shadow = new("shadow");
    lane_enable_value = '0;
    fork
      begin
        repeat (CORE_RESET_MIN)
          @(posedge clk_core);
        #(drive_delay);
        rst_core_n = 1;
        model.core_reset_release();
      end
      begin
        repeat (CFG_RESET_MIN)
          @(posedge clk_cfg);
        #(drive_delay);
        rst_cfg_n = 1;
      end
    join
  endtask

  // two writes to LANE_ENABLE back to back, the shortest time a lane enable can stay cleared
  task automatic review_lane_reset_min(int k);
    logic [3:0] cleared = lane_enable_value & ~(4'b1 << k);
    logic [3:0] restored = lane_enable_value;
    int executed = 0;
    @(posedge clk_cfg);
    #(drive_delay);
    axil_awaddr = REG_LANE_ENABLE;
    axil_wdata = {28'b0, cleared};
    axil_wstrb = 4'hF;
    axil_awvalid = 1;
    axil_wvalid = 1;
    axil_bready = 1;
    for (int waited = 0; waited < 40 && executed < 2; waited++) begin
      bit take_address;
      bit take_data;
      bit take_response;
      cfg_sample();
      take_address = axil_awvalid && axil_awready;
      take_data = axil_wvalid && axil_wready;
      take_response = axil_bvalid && axil_bready;
      @(posedge clk_cfg);
      if (take_response) begin
        model.lane_enable(k, executed == 0 ? 1'b0 : 1'b1, 1);
        executed++;
      end
      #(drive_delay);
      if (take_address)
        axil_awvalid = 0;
      if (take_data)
        axil_wvalid = 0;
      if (take_response && executed == 1) begin
        axil_wdata = {28'b0, restored};
        axil_awvalid = 1;
        axil_wvalid = 1;
      end
    end
    axil_bready = 0;
    axil_awvalid = 0;
    axil_wvalid = 0;
    if (executed < 2)
      bench_error($sformatf("lane %0d enable writes did not complete", k));
  endtask

  // a read held on the port while a reset falls near its first chance of a handshake; the port falls
  // fall_offset clk_core cycles after a quarter cycle past one clk_cfg edge, and the read rises after the next
  task automatic review_held_read(logic [11:0] address, int fall_offset, bit configuration);
    bit accepted = 0;
    bit in_reset = 0;
    bit answered = 0;
    logic [31:0] data = '0;
    int index = 0;
    @(posedge clk_cfg);
    fork
      begin
        #(drive_delay + fall_offset * period_ns);
        if (configuration) begin
          rst_cfg_n = 0;
          scoreboard.reset_window(0);
          model.cfg_reset_assert();
          shadow = new("shadow");
          lane_enable_value = '0;
          repeat (CFG_RESET_MIN)
            @(posedge clk_cfg);
          #(drive_delay);
          rst_cfg_n = 1;
        end
        else begin
          rst_core_n = 0;
          scoreboard.reset_window(1);
          model.core_reset_assert();
          repeat (CORE_RESET_MIN)
            @(posedge clk_core);
          #(drive_delay);
          rst_core_n = 1;
          model.core_reset_release();
        end
      end
      begin
        @(posedge clk_cfg);
        #(drive_delay);
        axil_araddr = address;
        axil_arvalid = 1;
        axil_rready = 1;
        for (int waited = 0; waited < 60 && !answered; waited++) begin
          bit take_address;
          bit low;
          cfg_sample();
          take_address = axil_arvalid && axil_arready;
          low = configuration ? !rst_cfg_n : !rst_core_n;
          if (axil_rvalid && accepted) begin
            answered = 1;
            data = axil_rdata;
          end
          @(posedge clk_cfg);
          if (take_address) begin
            accepted = 1;
            in_reset = low;
            index = low ? review_handshake_index : 0;
          end
          #(drive_delay);
          if (take_address)
            axil_arvalid = 0;
        end
        axil_arvalid = 0;
        axil_rready = 0;
      end
    join
    $display("read held across the %s reset, falling %0d clk_core cycles in: %s, %s",
             configuration ? "configuration" : "core", fall_offset,
             in_reset ? $sformatf("accepted on clk_cfg edge %0d after the fall", index) : "accepted outside the reset",
             answered ? "answered" : "not answered");
    // a configuration reset abandons a read accepted on the first edge after its fall, and one accepted before
    // it is answered on the second edge at the latest
    if (!accepted)
      bench_error("held read never accepted");
    else if (!answered && !(configuration && in_reset))
      bench_error($sformatf("held read accepted on edge %0d got no response", index));
    // the answer to a read taken in a core reset comes after the reset has reached the slave, so it gives the
    // values after the reset, with STATUS bit 5 set
    else if (!configuration && in_reset && data != ((address == REG_STATUS) ? 32'h0000_0020 : 32'h0))
      bench_error($sformatf("held read accepted on edge %0d of the core reset returned %h", index, data));
    #(20 * period_ns);
  endtask

  // C7: accesses on the edges right before and right after each port stops
  task automatic reset_edges_ports(inout logic [15:0] number);
    int seen_before [3];
    tready_mode = 1;
    tready_percent = 60;
    review_edge_checks = 1;
    foreach (seen_before[i])
      seen_before[i] = review_late_handshakes[i];
    for (int offset = 0; offset < 5; offset++)
      review_held_read(REG_ID, offset, 1);
    if (review_late_handshakes[1] == seen_before[1])
      bench_error("no AXI4-Lite transfer was accepted on the first clk_cfg edge of a configuration reset");
    load_conditions(0);
    commit();
    set_lanes(4'hF);
    align_all(number);
    foreach (seen_before[i])
      seen_before[i] = review_late_handshakes[i];
    for (int offset = 0; offset < 6; offset++)
      review_held_read(REG_STATUS, offset, 0);
    if (review_late_handshakes[2] == seen_before[2])
      bench_error("no AXI4-Lite transfer was accepted on the second clk_cfg edge of a core reset");
    #400;

    // core reset at its minimum in each cycle after a stream beat starts
    for (int offset = 0; offset < 6; offset++) begin
      realtime start;
      traffic(number + 16'd1, 2, 40, 0, 4'hF);
      start = $realtime;
      while (!axis_tvalid && $realtime - start < 20000.0)
        @(posedge clk_core);
      if (!axis_tvalid)
        bench_error("no packet on the stream to cut");
      repeat (offset)
        @(posedge clk_core);
      review_core_reset_min();
      wait_lanes_empty();
      drain(1000.0);
      number += 16'd4;
    end
    check_counters();
    check_status();
    number += 16'd10;
  endtask

  // C6: each reset at its minimum in each cycle of a transfer between clocks, alone and together
  task automatic reset_edges_crossings(inout logic [15:0] number);
    tready_mode = 0;
    review_edge_checks = 1;
    bring_up(number, 0);

    // core reset in each cycle of a counter read crossing from the core
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] value;
      bit ok;
      traffic(number + 16'd1, 3, 30, 0, 4'hF);
      at_slice(number + 16'd2, 0.2);
      fork
        reg_read(REG_SLICES_DECIDED, value, ok);
        begin
          @(read_accepted);
          repeat (offset)
            @(posedge clk_core);
          review_core_reset_min();
        end
      join
      if (!ok)
        bench_error("counter read lost across a core reset");
      reg_check(REG_ID, BLOCK_ID);
      wait_lanes_empty();
      number += 16'd3;
    end
    drain(1000.0);
    check_counters();
    check_status();

    // configuration reset in each cycle of a commit crossing to the core
    for (int offset = 0; offset < 8; offset++) begin
      traffic(number + 16'd1, 4, 30, 0, 4'hF);
      at_slice(number + 16'd2, 0.1);
      reg_write(12'h118, {1'b1, 19'b0, 12'($urandom_range(1, 20))});
      fork
        reg_write(REG_COMMIT, 32'h1);
        begin
          @(write_accepted);
          repeat (offset)
            @(posedge clk_cfg);
          review_cfg_reset_min();
        end
      join
      reg_check(REG_COMMIT, 32'h0);
      reg_check(12'h118, 32'h0);
      load_conditions(0);
      commit();
      at_slice(number + 16'd4, 0.3);
      set_lanes(4'hF);
      wait_lanes_empty();
      number += 16'd4;
    end
    drain(1000.0);
    check_status();

    // lane reset in each cycle of a word crossing into the core
    for (int offset = 0; offset < 8; offset++) begin
      int k = offset % LANES;
      traffic(number + 16'd1, 3, 30, 0, 4'hF);
      at_slice(number + 16'd1, 0.3);
      @(negedge lclk[k]);
      repeat (offset)
        @(posedge clk_core);
      review_lane_reset_min(k);
      wait_lanes_empty();
      number += 16'd3;
    end
    drain(1000.0);
    check_status();

    // core reset in each cycle of a word crossing into the core
    for (int offset = 0; offset < 6; offset++) begin
      traffic(number + 16'd1, 3, 30, 0, 4'hF);
      at_slice(number + 16'd1, 0.3);
      @(negedge lclk[offset % LANES]);
      repeat (offset)
        @(posedge clk_core);
      review_core_reset_min();
      wait_lanes_empty();
      number += 16'd3;
    end
    drain(1000.0);
    check_counters();
    check_status();

    // both resets together in each cycle of a read
    for (int offset = 0; offset < 4; offset++) begin
      logic [31:0] value;
      bit ok;
      traffic(number + 16'd1, 4, 30, 0, 4'hF);
      at_slice(number + 16'd2, 0.1);
      fork
        reg_read(REG_SLICES_DECIDED, value, ok);
        begin
          @(read_accepted);
          repeat (offset)
            @(posedge clk_core);
          review_both_resets_min();
        end
      join
      load_conditions(0);
      commit();
      at_slice(number + 16'd4, 0.3);
      set_lanes(4'hF);
      wait_lanes_empty();
      number += 16'd4;
    end
    drain();
    check_counters();
    check_status();
  endtask

  // power-up from a random state with the resets inactive, then both at their minimum, together with an
  // even seed and one after the other with an odd one; the configuration goes first because a random one
  // can answer transfers never made
  initial begin
    wait (bench_ready);
    if (test_name == "reset_edges" && seed % 2 == 1) begin
      rst_core_n = 1;
      rst_cfg_n = 1;
      @(posedge clk_cfg);
      #(drive_delay);
      rst_cfg_n = 0;
      repeat (CFG_RESET_MIN)
        @(posedge clk_cfg);
      #(drive_delay);
      rst_cfg_n = 1;
      @(posedge clk_core);
      #(drive_delay);
      rst_core_n = 0;
      repeat (CORE_RESET_MIN)
        @(posedge clk_core);
      #(drive_delay);
      rst_core_n = 1;
    end
    else if (test_name == "reset_edges") begin
      rst_core_n = 1;
      rst_cfg_n = 1;
      repeat (3)
        @(posedge clk_cfg);
      #(drive_delay);
      rst_core_n = 0;
      rst_cfg_n = 0;
      fork
        begin
          repeat (CORE_RESET_MIN)
            @(posedge clk_core);
          #(drive_delay);
          rst_core_n = 1;
        end
        begin
          repeat (CFG_RESET_MIN)
            @(posedge clk_cfg);
          #(drive_delay);
          rst_cfg_n = 1;
        end
      join
    end
  end

  // every register at its reset value after the power-up reset
  task automatic reset_edges_start();
    logic [31:0] value;
    bit ok;
    reg_check(REG_ID, BLOCK_ID);
    reg_check(REG_LANE_ENABLE, 32'h0);
    reg_check(REG_COMMIT, 32'h0);
    reg_check(REG_STATUS, 32'h0);
    reg_check(REG_SLICES_DECIDED, 32'h0);
    reg_check(REG_SLICES_SELECTED, 32'h0);
    reg_check(REG_HALVES_RELEASED, 32'h0);
    reg_check(REG_PARTS_MISSING, 32'h0);
    reg_check(REG_CLOSES_DROPPED, 32'h0);
    reg_check(REG_SLICES_VETOED, 32'h0);
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 7; i++)
        reg_check(12'h040 + 12'(32 * k + 4 * i), 32'h0);
    for (int c = 0; c < CONDITIONS; c++)
      for (int i = 0; i < 3; i++)
        reg_check(12'h100 + 12'(16 * c + 4 * i), 32'h0);
    if (axis_tvalid !== 1'b0)
      bench_error("axis_tvalid high after the power-up reset");

    // a commit of the cleared shadow set keeps every slice rejected
    commit();
    set_lanes(4'hF);
    align_all(16'd199);
    traffic(16'd200, 3, 20, 0, 4'hF);
    drain(1000.0);
    if (scoreboard.packets != 0)
      bench_error("a slice was selected with every condition cleared");
    check_counters();
    check_status();
  endtask

  task automatic run_reset_edges();
    logic [15:0] number = 16'd7000;
    int start_errors;
    start_errors = review_error_count();
    reset_edges_start();
    review_result("power_up", start_errors);

    start_errors = review_error_count();
    reset_edges_ports(number);
    review_result("ports", start_errors);

    start_errors = review_error_count();
    reset_edges_crossings(number);
    review_result("crossings", start_errors);
  endtask

  task automatic run_review_test(string name, output bit known);
    known = 1;
    case (name)
      "reset_edges": run_reset_edges();
      default: known = 0;
    endcase
  endtask
