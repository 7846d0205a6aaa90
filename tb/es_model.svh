class es_model;
  realtime guard_ns;
  realtime lane_set_ns;

  // lanes
  bit enabled [LANES];
  bit aligned [LANES];
  bit discarding [LANES];
  logic [15:0] align_number [LANES];
  logic [15:0] join_number [LANES];
  es_lane_part open_part [LANES];
  es_lane_part queue [LANES][$];
  es_lane_part leaving_part [LANES];
  int open_slots [LANES][REGIONS];
  bit slot_flag [LANES];
  realtime guard_until [LANES];
  realtime last_close [LANES];
  realtime lane_period [LANES];

  // lane FIFO, followed only while the sorter certainly waits for a half; a stored word has its
  // part, and an end of slice has none
  bit fifo_tracking [LANES];
  bit fifo_known [LANES];
  int fifo_count [LANES];
  es_lane_part fifo_owner [LANES][$];
  logic [29:0] fifo_hit [LANES][$];
  bit fifo_full [LANES];
  bit hold_valid [LANES];
  realtime free_earliest [LANES];
  realtime free_latest [LANES];

  // sequencer
  bit core_reset;
  bit running;
  logic [15:0] expected_number;
  es_slice decided [$];

  // counters since the last core reset
  int slices_decided;
  int halves_released;
  int parts_missing;
  int vetoed_least;
  int vetoed_most;
  bit counters_exact;
  int idle_words [LANES];
  int frame_errors [LANES];
  int region_drops [LANES];
  int slot_drops [LANES];
  int hits_seen [LANES];
  int fifo_drops [LANES];
  int nohalf_drops [LANES];
  int lost_ends [LANES];
  bit lane_counters_exact [LANES];
  bit fifo_followed [LANES];

  // committed condition sets, each active from some time in [set_from, set_latest]
  es_condition_set sets [$];
  realtime set_from [$];
  realtime set_latest [$];

  realtime lossy_from;
  realtime lossy_to;
  int errors;

  function new();
    es_condition_set reset_set = new("reset");
    guard_ns = 200.0;
    lane_set_ns = 200.0;
    for (int k = 0; k < LANES; k++) begin
      enabled[k] = 0;
      aligned[k] = 0;
      discarding[k] = 0;
      align_number[k] = '0;
      join_number[k] = '0;
      open_part[k] = null;
      leaving_part[k] = null;
      guard_until[k] = 0;
      last_close[k] = -1.0e9;
      lane_period[k] = 20.0;
      slot_flag[k] = 0;
      fifo_clear(k);
    end
    core_reset = 1;
    running = 0;
    expected_number = '0;
    clear_counters();
    sets.push_back(reset_set);
    set_from.push_back(0);
    set_latest.push_back(0);
    lossy_from = -1;
    lossy_to = -1;
    errors = 0;
  endfunction

  function void note(string text);
    $display("BENCH ERROR %0t model: %s", $realtime, text);
    errors++;
  endfunction

  function void clear_counters();
    slices_decided = 0;
    halves_released = 0;
    parts_missing = 0;
    vetoed_least = 0;
    vetoed_most = 0;
    counters_exact = 1;
    for (int k = 0; k < LANES; k++) begin
      idle_words[k] = 0;
      frame_errors[k] = 0;
      region_drops[k] = 0;
      slot_drops[k] = 0;
      hits_seen[k] = 0;
      fifo_drops[k] = 0;
      nohalf_drops[k] = 0;
      lost_ends[k] = 0;
      lane_counters_exact[k] = 1;
      fifo_followed[k] = 1;
    end
  endfunction

  static function int signed_difference(logic [15:0] a, logic [15:0] b);
    logic signed [15:0] d;
    d = a - b;
    return int'(d);
  endfunction

  function bit in_lossy_window();
    return lossy_from >= 0 && $realtime >= lossy_from && (lossy_to < 0 || $realtime <= lossy_to);
  endfunction

  function void new_open_part(int k);
    open_part[k] = new(k, '0);
    for (int r = 0; r < REGIONS; r++)
      open_slots[k][r] = 0;
  endfunction

  // The FIFO holds FIFO_DEPTH words and the sorter one more. While no half is free the sorter reads
  // and drops the oldest hit once the FIFO is full, and the lane sees that entry free only after
  // both pointer synchronizers, three or four lane-clock cycles after the word that filled it.
  function void fifo_clear(int k);
    fifo_tracking[k] = 0;
    fifo_known[k] = 1;
    fifo_count[k] = 0;
    fifo_owner[k].delete();
    fifo_hit[k].delete();
    fifo_full[k] = 0;
    hold_valid[k] = 0;
    free_earliest[k] = 0;
    free_latest[k] = 0;
  endfunction

  // where a word's fate depends on the phase of the crossing the prediction ends, the open part's
  // FIFO flag is left open, and until the next reset the lane is taken to lose no word, as outside
  // a stall
  function void fifo_unknown(int k);
    fifo_clear(k);
    fifo_known[k] = 0;
    fifo_followed[k] = 0;
    if (open_part[k] != null)
      open_part[k].fifo_flag_open = 1;
  endfunction

  function void fifo_store(int k, es_lane_part owner, logic [29:0] hit, realtime now);
    fifo_owner[k].push_back(owner);
    fifo_hit[k].push_back(hit);
    fifo_count[k]++;
    if (fifo_count[k] < FIFO_DEPTH + 1)
      return;
    fifo_full[k] = 1;
    free_earliest[k] = now + 3.0 * lane_period[k];
    free_latest[k] = now + 4.0 * lane_period[k];
    head_drop(k);
  endfunction

  function void head_drop(int k);
    es_lane_part owner = fifo_owner[k].pop_front();
    logic [29:0] hit = fifo_hit[k].pop_front();
    int index [$];
    fifo_count[k]--;
    if (owner == null) begin
      fifo_unknown(k);
      return;
    end
    // a hit that the part does not hold was counted at a full region
    index = owner.hits.find_first_index(x) with (x === hit);
    if (index.size() == 0) begin
      fifo_unknown(k);
      return;
    end
    owner.hits.delete(index[0]);
    if (owner == open_part[k])
      open_slots[k][hit[29:26]]--;
    owner.nohalf_drop = 1;
    nohalf_drops[k]++;

    // an end of slice at the head would close at once without a half
    if (fifo_owner[k].size() > 0 && fifo_owner[k][0] == null)
      fifo_unknown(k);
  endfunction

  // entries freed before now, each taken by a waiting end of slice, which fills the FIFO again
  function void fifo_advance(int k, realtime now);
    while (fifo_tracking[k] && fifo_full[k] && now > free_latest[k] + 0.5 * lane_period[k]) begin
      if (!hold_valid[k]) begin
        fifo_full[k] = 0;
        break;
      end
      hold_valid[k] = 0;
      fifo_owner[k].push_back(null);
      fifo_hit[k].push_back('0);
      fifo_count[k]++;
      free_earliest[k] += 3.0 * lane_period[k];
      free_latest[k] += 4.0 * lane_period[k];
      head_drop(k);
    end
  endfunction

  function bit fifo_window(int k, realtime now);
    return fifo_full[k] && now >= free_earliest[k] - 0.5 * lane_period[k];
  endfunction

  // the sorter waits for a half when the lane's two halves hold closed slices that are not decided
  function void fifo_stall_check(int k);
    if (fifo_tracking[k] || !fifo_known[k])
      return;
    if (running && takes_part(k) && queue[k].size() >= 2 && open_part[k].hits.size() == 0)
      fifo_tracking[k] = 1;
  endfunction

  // a decided part may free its half from now on, and the FIFO then drains
  function void fifo_stall_end(int k);
    if (!fifo_tracking[k])
      return;
    fifo_advance(k, $realtime);
    if (hold_valid[k])
      fifo_unknown(k);
    else
      fifo_clear(k);
  endfunction

  // 1: the word is taken by the FIFO rules and must not reach the part
  function bit fifo_word(int k, logic [31:0] word);
    bit is_end = (word[31:30] == WORD_END);
    if (!is_end)
      fifo_stall_check(k);
    if (!fifo_tracking[k])
      return 0;
    fifo_advance(k, $realtime);

    if (!is_end) begin
      if (hold_valid[k] || (fifo_full[k] && !fifo_window(k, $realtime))) begin
        fifo_drops[k]++;
        open_part[k].fifo_overflow = 1;
        return 1;
      end
      if (fifo_window(k, $realtime) || int'(word[29:26]) >= REGIONS) begin
        fifo_unknown(k);
        return 0;
      end
      fifo_store(k, open_part[k], word[29:0], $realtime);
      return 0;
    end

    if (fifo_window(k, $realtime) || fifo_count[k] == 0) begin
      fifo_unknown(k);
      return 0;
    end
    // a lost end of slice leaves its hits to the next close, and a held one closes its slice,
    // flagged either way even with no hit dropped
    if (fifo_full[k] && hold_valid[k]) begin
      lost_ends[k]++;
      open_part[k].fifo_overflow = 1;
      return 1;
    end
    if (fifo_full[k]) begin
      hold_valid[k] = 1;
      open_part[k].fifo_overflow = 1;
    end
    else
      fifo_store(k, null, '0, $realtime);
    return 0;
  endfunction

  // lane port, one complete word at its falling-edge sample
  function void lane_word(int k, logic [31:0] word);
    if (core_reset || !enabled[k])
      return;
    case (word[31:30])
      WORD_HIT: begin
        int region = int'(word[29:26]);
        if (discarding[k])
          return;
        hits_seen[k]++;
        if (in_lossy_window())
          open_part[k].lossy = 1;
        if (fifo_word(k, word))
          return;
        if (region >= REGIONS) begin
          region_drops[k]++;
          return;
        end
        if (open_slots[k][region] >= SLOTS) begin
          slot_drops[k]++;
          slot_flag[k] = 1;
          return;
        end
        open_slots[k][region]++;
        open_part[k].hits.push_back(word[29:0]);
      end
      WORD_END: begin
        if ($realtime < guard_until[k])
          note($sformatf("lane %0d end of slice %0d inside the guard after an enable change or reset", k, word[15:0]));
        last_close[k] = $realtime;
        if (discarding[k]) begin
          discarding[k] = 0;
          aligned[k] = 1;
          align_number[k] = word[15:0];
          join_number[k] = word[15:0] + 16'd1;
          new_open_part(k);
          slot_flag[k] = 0;
          if (running)
            mark_late_join(k);
          try_start();
        end
        else begin
          es_lane_part part = open_part[k];
          if (fifo_word(k, word))
            return;
          part.number = word[15:0];
          part.close_time = $realtime;
          part.slot_overflow = slot_flag[k];
          if (in_lossy_window())
            part.lossy = 1;
          queue[k].push_back(part);
          new_open_part(k);
          slot_flag[k] = 0;
        end
        try_decide();
      end
      default: idle_words[k]++;
    endcase
  endfunction

  function void frame_error(int k);
    if (!core_reset && enabled[k])
      frame_errors[k]++;
  endfunction

  // the lane set of a slice is fixed in the cycle of its last beat, which follows the model's decision
  // by up to lane_set_ns; a lane aligning in that time may still join it, and joins the next slice otherwise
  function void mark_late_join(int k);
    foreach (decided[i])
      if (decided[i].number == join_number[k] && $realtime - decided[i].decide_time <= lane_set_ns)
        decided[i].may_join[k] = 1;
  endfunction

  function bit takes_part(int k);
    return enabled[k] && aligned[k] && signed_difference(expected_number, join_number[k]) >= 0;
  endfunction

  // of two enabled lanes the higher one's number wins only when it is ahead
  function void pick_higher(int low, int high, output bit valid, output logic [15:0] number);
    valid = enabled[low] || enabled[high];
    if (!enabled[low] || (enabled[high] && signed_difference(align_number[high], align_number[low]) > 0))
      number = align_number[high];
    else
      number = align_number[low];
  endfunction

  // start from one past the highest aligned number, compared in lane order: lanes 0 and 1, lanes 2
  // and 3, then the two winners, so that numbers spread over more than half the range still give one
  function void try_start();
    bit any = 0;
    bit low_valid;
    bit high_valid;
    logic [15:0] low;
    logic [15:0] high;
    logic [15:0] highest;
    if (running || core_reset)
      return;
    for (int k = 0; k < LANES; k++) begin
      if (enabled[k]) begin
        any = 1;
        if (!aligned[k])
          return;
      end
    end
    if (!any)
      return;
    pick_higher(0, 1, low_valid, low);
    pick_higher(2, 3, high_valid, high);
    if (!low_valid || (high_valid && signed_difference(high, low) > 0))
      highest = high;
    else
      highest = low;
    running = 1;
    expected_number = highest + 16'd1;
  endfunction

  function void try_decide();
    while (running) begin
      bit [3:0] taking = '0;
      es_slice slice;
      for (int k = 0; k < LANES; k++)
        taking[k] = takes_part(k);
      if (taking == '0)
        return;

      // behind closes leave at once
      for (int k = 0; k < LANES; k++) begin
        if (!taking[k])
          continue;
        while (queue[k].size() > 0 && signed_difference(queue[k][0].number, expected_number) < 0) begin
          es_lane_part behind = queue[k].pop_front();
          halves_released++;
          foreach (decided[i])
            if (decided[i].number == behind.number && decided[i].may_join[k])
              decided[i].late_part[k] = behind;
        end
        if (queue[k].size() == 0)
          return;
      end

      // every part present or missing
      slice = new(expected_number);
      slice.taking_part = taking;
      slice.decide_time = $realtime;
      for (int k = 0; k < LANES; k++) begin
        es_lane_part part;
        if (leaving_part[k] != null && leaving_part[k].number == expected_number) begin
          slice.may_join[k] = 1;
          slice.late_part[k] = leaving_part[k];
        end
        leaving_part[k] = null;
        if (!taking[k])
          continue;
        if (queue[k][0].number == expected_number) begin
          part = queue[k].pop_front();
          fifo_stall_end(k);
          if (part.close_time > slice.last_close_time)
            slice.last_close_time = part.close_time;
        end
        else begin
          part = new(k, expected_number);
          part.missing = 1;
          parts_missing++;
        end
        if (part.lossy)
          slice.lossy = 1;
        slice.part[k] = part;
      end
      decided.push_back(slice);
      slices_decided++;
      expected_number = expected_number + 16'd1;
    end
  endfunction

  // lane enable as applied by the register write
  function void lane_enable(int k, bit value, bit checked = 1);
    if (value == enabled[k])
      return;
    if (checked && $realtime - last_close[k] < 300.0)
      note($sformatf("lane %0d enable change within 300 ns of its end of slice", k));
    guard_until[k] = $realtime + guard_ns;
    if (value) begin
      enabled[k] = 1;
      start_discard(k);
    end
    else begin
      // beats of the expected slice may already be granted, and then the lane stays in that slice
      leaving_part[k] = null;
      if (running && queue[k].size() > 0 && queue[k][0].number == expected_number)
        leaving_part[k] = queue[k][0];
      enabled[k] = 0;
      aligned[k] = 0;
      discarding[k] = 0;
      fifo_clear(k);
      if (queue[k].size() > 0)
        counters_exact = 0;
      queue[k].delete();
      open_part[k] = null;
      lane_counters_exact[k] = 0;
      if (!(enabled[0] || enabled[1] || enabled[2] || enabled[3]))
        no_lane_left();
      else begin
        // enabled lanes that have not yet joined keep their closes, and the start follows their alignment
        if (running && !(takes_part(0) || takes_part(1) || takes_part(2) || takes_part(3)))
          no_lane_left();
        try_start();
        try_decide();
      end
    end
  endfunction

  // with no lane left the slice under evaluation is dropped, even with its beats granted, and so is
  // a selected result that still waits for the output builder; only a copy already started is sent
  function void no_lane_left();
    running = 0;
    foreach (decided[i])
      decided[i].optional = 1;
  endfunction

  function void start_discard(int k);
    discarding[k] = 1;
    aligned[k] = 0;
    queue[k].delete();
    new_open_part(k);
    fifo_clear(k);
    slot_flag[k] = 0;
    guard_until[k] = $realtime + guard_ns;
  endfunction

  function void core_reset_assert();
    core_reset = 1;
    running = 0;
    for (int k = 0; k < LANES; k++) begin
      leaving_part[k] = null;
      aligned[k] = 0;
      discarding[k] = 0;
      queue[k].delete();
      open_part[k] = null;
      fifo_clear(k);
    end
    clear_counters();
  endfunction

  function void core_reset_release();
    core_reset = 0;
    for (int k = 0; k < LANES; k++)
      if (enabled[k])
        start_discard(k);
  endfunction

  function void cfg_reset_assert();
    es_condition_set zero = new("configuration reset");
    for (int k = 0; k < LANES; k++)
      lane_enable(k, 0, 0);
    sets.push_back(zero);
    set_from.push_back($realtime);
    set_latest.push_back($realtime + 53.3);
  endfunction

  function void commit_begin(es_condition_set set);
    sets.push_back(set);
    set_from.push_back($realtime);
    set_latest.push_back(1.0e15);
  endfunction

  function void commit_end();
    set_latest[set_latest.size() - 1] = $realtime;
  endfunction

  function bit [3:0] aligned_lanes();
    bit [3:0] value = '0;
    for (int k = 0; k < LANES; k++)
      value[k] = enabled[k] && aligned[k];
    return value;
  endfunction
endclass
