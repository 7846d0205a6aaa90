  task automatic conditions_off();
    for (int c = 0; c < CONDITIONS; c++)
      if (shadow.enable[c] || shadow.mask[c] != '0 || shadow.threshold[c] != '0)
        write_condition(c, '0, '0, 0);
    commit();
  endtask

  task automatic lane_counters_zero(string when);
    logic [31:0] value;
    bit ok;
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 7; i++) begin
        reg_read(12'h040 + 12'(32 * k + 4 * i), value, ok);
        if (ok && value != '0)
          bench_error($sformatf("lane %0d counter %0d reads %0d %s", k, i, value, when));
      end
  endtask

  // every lane clock stops, and the lanes are disabled and enabled again before the clocks return
  task automatic corners_stopped_clocks(inout logic [15:0] number);
    logic [3:0] no_regions [$];
    tready_mode = 0;

    // idle words, frame errors and hits move the counters and FIFO pointers away from zero
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < 5 + k; i++) begin
        stimulus.push_word(k, {2'b00, 30'($urandom)}, 2'b11, (i == 0) ? $realtime + 100.0 : 0);
        stimulus.push_word(k, stimulus.hit_word(k, number, i, 0, no_regions), 2'b11, 0);
        stimulus.push_word(k, {WORD_HIT, 30'($urandom)}, 2'b10, 0);
      end
      stimulus.push_word(k, stimulus.end_word(number), 2'b11, 0);
    end
    drain(1000.0);
    check_counters();

    for (int k = 0; k < LANES; k++)
      lane_run[k] = 0;
    #400;
    set_lanes(4'h0);
    #400;
    set_lanes(4'hF);
    #400;
    lane_counters_zero("with its clock stopped since its disable");
    check_status();

    // the clocks return and the lanes align again
    for (int k = 0; k < LANES; k++)
      lane_run[k] = 1;
    #300;
    align_all(number + 16'd1);
    traffic(number + 16'd2, 3, 24, 0, 4'hF);
    drain(1000.0);
    check_status();
    core_reset_pulse(16);
    number += 16'd8;
  endtask

  // the lanes other than the late one are disabled while each holds two closes and slice n waits
  // for the late lane. Either the beats of n are already taken, or with the skip the end of n is
  // lost and both closes wait without beats. Only slices with at least 40 hit channels are
  // selected, so that no packet shows whether the disabled lanes stay part of n.
  task automatic corners_disable_held(int late, int lead, bit skip, inout logic [15:0] number);
    logic [15:0] held = number + 16'(lead) + 16'd1;
    logic [15:0] last = held + 16'd1 + 16'(skip);
    logic [3:0] others = 4'hF & ~(4'b1 << late);
    logic [3:0] no_regions [$];
    tready_mode = 0;
    step($sformatf("lanes %b disabled with closes up to %0d held", others, last));
    align_all(number);
    traffic(number + 16'd1, lead, 8, 0, 4'hF);
    wait_lanes_empty();
    #300;

    for (int k = 0; k < LANES; k++) begin
      if (!others[k])
        continue;
      if (skip)
        stimulus.omit_end[k].push_back(held);
      for (logic [15:0] n = held; n != last + 16'd1; n++)
        stimulus.queue_slice(k, n, 8, 0, (n == held) ? $realtime + 100.0 + lane_skew[k] : 0);
    end
    wait_lanes_empty();
    #500;
    set_lanes(4'b1 << late);
    #300;
    for (logic [15:0] n = held; n != last + 16'd1; n++)
      stimulus.queue_slice(late, n, 8, 0, (n == held) ? $realtime + 100.0 : 0);
    drain(500.0);
    check_status();

    // back with both halves, and every slice selected at a rate that needs them
    set_lanes(4'hF);
    for (int k = 0; k < LANES; k++) begin
      if (!others[k])
        continue;
      for (int i = 0; i < 3; i++)
        stimulus.push_word(k, stimulus.hit_word(k, last, i, 0, no_regions), 2'b11, (i == 0) ? $realtime + 200.0 : 0);
      stimulus.push_word(k, stimulus.end_word(last), 2'b11, $realtime + 300.0);
    end
    wait_lanes_empty();
    traffic(last + 16'd1, 2, 40, 0, 4'hF);
    drain(500.0);
    check_status();
    core_reset_pulse(16);
    number = last + 16'd3;
  endtask

  // a long slice, then an empty one whose decision waits for the long slice's copy. The conditions
  // alternate between always and never and swap in the second phase. The pairs are spaced until both
  // halves are free again, because the empty slice is below the lossless length.
  task automatic corners_waiting_results(inout logic [15:0] number);
    tready_mode = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int c = 0; c < CONDITIONS; c++) begin
        if (phase == 0)
          write_condition(c, '1, (c % 2 == 0) ? 12'd0 : 12'hFFF, 1);
        else
          reg_write(12'h108 + 12'(16 * c), {1'b1, 19'b0, (c % 2 == 1) ? 12'd0 : 12'hFFF});
      end
      commit();
      grid_period = 43 * slowest_lane() + 1000.0;
      grid_origin = $realtime + 100.0;
      grid_first = number;
      for (int i = 0; i < 3; i++)
        for (int k = 0; k < LANES; k++) begin
          stimulus.queue_slice(k, number + 16'(2 * i), 40, 0, grid_origin + i * grid_period + lane_skew[k]);
          stimulus.queue_slice(k, number + 16'(2 * i + 1), 0, 0, 0);
        end
      drain(1000.0);
      check_counters();
      check_status();
      number += 16'd6;
    end
  endtask

  // two slices that hit every channel, one in each half, then two with one hit per lane
  task automatic corners_full_bitmap(inout logic [15:0] number);
    tready_mode = 0;
    conditions_off();
    write_condition(0, '1, 12'd2048, 1);
    write_condition(1, '1, 12'd5, 1);
    for (int p = 0; p < LANES; p++)
      write_condition(2 + p, 64'hFFFF << (16 * p), 12'd512, 1);
    commit();

    for (int k = 0; k < LANES; k++) begin
      realtime start = $realtime + 100.0 + lane_skew[k];
      for (int s = 0; s < 2; s++) begin
        int order [$];
        for (int i = 0; i < REGIONS * REGION_CHANNELS; i++)
          order.push_back(i);
        order.shuffle();
        foreach (order[i]) begin
          stimulus.push_word(k, {WORD_HIT, 9'(order[i]), 21'($urandom)}, 2'b11, start);
          start = 0;
        end
        stimulus.push_word(k, stimulus.end_word(number + 16'(s)), 2'b11, 0);
      end
      for (int s = 2; s < 4; s++) begin
        stimulus.push_word(k, {WORD_HIT, 9'($urandom_range(0, REGIONS * REGION_CHANNELS - 1)), 21'($urandom)}, 2'b11, 0);
        stimulus.push_word(k, stimulus.end_word(number + 16'(s)), 2'b11, 0);
      end
    end
    drain(1000.0);
    check_counters();
    check_status();
    number += 16'd4;
  endtask

  // every shadow register reads back what was written to it, after a write elsewhere
  task automatic corners_shadow_readback();
    logic [31:0] pattern = 32'hA55A_3CC3;
    logic [1:0] resp;
    bit ok;

    // each written byte differs from the pattern's byte in the same lane of the data bus
    for (int c = 0; c < CONDITIONS; c++) begin
      logic [63:0] mask;
      logic [11:0] threshold;
      for (int b = 0; b < 8; b++)
        mask[8 * b +: 8] = pattern[8 * (b % 4) +: 8] ^ 8'($urandom_range(1, 255));
      threshold[7:0] = pattern[7:0] ^ 8'($urandom_range(1, 255));
      threshold[11:8] = pattern[11:8] ^ 4'($urandom_range(1, 15));
      write_condition(c, mask, threshold, $urandom_range(0, 1));
    end
    axil_write(REG_PARAMS, pattern, 4'hF, resp, ok);
    if (ok && resp != RESP_SLVERR)
      bench_error($sformatf("write to PARAMS: response %b", resp));

    for (int c = 0; c < CONDITIONS; c++)
      for (int f = 0; f < 3; f++) begin
        logic [11:0] address = 12'h100 + 12'(16 * c + 4 * f);
        reg_check(address, shadow.read(address));
      end
  endtask

  task automatic corners_result(string name, int start_errors);
    int now = errors + model.errors + scoreboard.errors + u_checker.failures;
    $display("corner_cases %s: %0d errors", name, now - start_errors);
  endtask

  task automatic run_corner_cases();
    logic [15:0] number = 16'd5000;
    int start_errors;
    tready_mode = 0;
    load_conditions(0);
    commit();
    set_lanes(4'hF);
    align_all(number - 16'd1);

    start_errors = errors + model.errors + scoreboard.errors + u_checker.failures;
    corners_stopped_clocks(number);
    corners_result("stopped_clocks", start_errors);

    start_errors = errors + model.errors + scoreboard.errors + u_checker.failures;
    conditions_off();
    write_condition(0, '1, 12'd40, 1);
    commit();
    for (int late = 0; late < LANES; late += LANES - 1)
      for (int lead = 2; lead < 4; lead++)
        for (int skip = 0; skip < 2; skip++)
          corners_disable_held(late, lead, skip, number);
    corners_result("disable_held", start_errors);

    start_errors = errors + model.errors + scoreboard.errors + u_checker.failures;
    align_all(number);
    number += 16'd1;
    corners_waiting_results(number);
    corners_result("waiting_results", start_errors);

    start_errors = errors + model.errors + scoreboard.errors + u_checker.failures;
    corners_full_bitmap(number);
    corners_result("full_bitmap", start_errors);

    start_errors = errors + model.errors + scoreboard.errors + u_checker.failures;
    corners_shadow_readback();
    corners_result("shadow_readback", start_errors);

    start_errors = errors + model.errors + scoreboard.errors + u_checker.failures;
    corners_veto(number);
    corners_result("veto", start_errors);

    start_errors = errors + model.errors + scoreboard.errors + u_checker.failures;
    corners_veto_commit(number);
    corners_result("veto_commit", start_errors);
  endtask

  task automatic run_mutant_test(string name, output bit known);
    known = 1;
    case (name)
      // the sign-off takes twelve runs, so the full-rate case follows the corner cases
      "corner_cases": begin
        run_corner_cases();
        drain();
        all_resets_pulse();
        run_full_rate();
      end
      default: known = 0;
    endcase
  endtask
