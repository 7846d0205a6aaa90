class es_scoreboard;
  es_model model;
  realtime core_period;
  int decision_to_header;
  realtime margin_ns;

  int errors;
  int packets;
  int packets_since_reset;
  int lossy_missing;
  int optional_absent;
  int delivered [LANES];
  int first_set;
  realtime last_packet_end;

  // workload figures
  bit measuring;
  logic [15:0] measure_first;
  int measure_count;
  int measured_hits;
  int latency_max;
  int latency_samples;

  function new(es_model model);
    this.model = model;
    core_period = 6.667;
    decision_to_header = 0;
    margin_ns = 2000.0;
    errors = 0;
    packets = 0;
    packets_since_reset = 0;
    lossy_missing = 0;
    optional_absent = 0;
    for (int k = 0; k < LANES; k++)
      delivered[k] = 0;
    first_set = 0;
    last_packet_end = 0;
    measuring = 0;
    measure_first = '0;
    measure_count = 0;
    measured_hits = 0;
    latency_max = -1;
    latency_samples = 0;
  endfunction

  function void error(string text);
    $display("BENCH ERROR %0t stream: %s", $realtime, text);
    errors++;
  endfunction

  // sets that may have decided a slice the model decided at decide_time; a result that waits for the
  // output builder can be registered long after that, but never after its header appears
  function bit candidate(int index, es_slice slice, realtime seen = -1.0);
    realtime latest = slice.decide_time + margin_ns;
    if (seen > latest)
      latest = seen;
    if (index < first_set)
      return 0;
    if (model.set_from[index] > latest)
      return 0;
    if (index + 1 < model.sets.size() && model.set_latest[index + 1] < slice.decide_time - 200.0)
      return 0;
    return 1;
  endfunction

  function bit rejectable(es_slice slice);
    int counts [64];
    slice.counts(counts);
    for (int i = first_set; i < model.sets.size(); i++) begin
      if (candidate(i, slice) && !model.sets[i].selects(model.sets[i].evaluate(counts))) begin
        first_set = i;
        return 1;
      end
    end
    return 0;
  endfunction

  // a slice without a packet adds to SLICES_VETOED if the set that decided it vetoed it. Where the
  // candidate sets disagree, or its counts are not known, only the upper bound moves.
  function void veto_bounds(es_slice slice, bit absent, inout int least, inout int most);
    int counts [64];
    bit some = 0;
    bit every = 1;
    slice.counts(counts);
    for (int i = first_set; i < model.sets.size(); i++) begin
      logic [23:0] results;
      if (!candidate(i, slice))
        continue;
      results = model.sets[i].evaluate(counts);
      if (slice.optional || slice.lossy || slice.may_join != '0) begin
        some |= (model.sets[i].vetoes() != '0);
        every = 0;
      end
      else if (model.sets[i].vetoed(results))
        some = 1;
      else if (!absent || !model.sets[i].selects(results))
        every = 0;
    end
    most += int'(some);
    least += int'(some && every);
  endfunction

  // bounds on SLICES_VETOED, with the slices that still wait for a packet
  function void vetoed_range(output int least, output int most);
    least = model.vetoed_least;
    most = model.vetoed_most;
    foreach (model.decided[i])
      veto_bounds(model.decided[i], 0, least, most);
  endfunction

  function string set_names(es_slice slice, realtime seen = -1.0);
    string text = "";
    for (int i = first_set; i < model.sets.size(); i++)
      if (candidate(i, slice, seen))
        text = {text, " ", model.sets[i].name};
    return text;
  endfunction

  static function bit same_multiset(logic [29:0] a [$], logic [29:0] b [$]);
    logic [29:0] x [$];
    logic [29:0] y [$];
    x = a;
    y = b;
    if (x.size() != y.size())
      return 0;
    x.sort();
    y.sort();
    foreach (x[i])
      if (x[i] !== y[i])
        return 0;
    return 1;
  endfunction

  static function bit sub_multiset(logic [29:0] part [$], logic [29:0] whole [$]);
    logic [29:0] x [$];
    logic [29:0] y [$];
    int j = 0;
    x = part;
    y = whole;
    x.sort();
    y.sort();
    foreach (x[i]) begin
      while (j < y.size() && y[j] < x[i])
        j++;
      if (j >= y.size() || y[j] !== x[i])
        return 0;
      j++;
    end
    return 1;
  endfunction

  function void check_packet(logic [127:0] beats [$], logic [15:0] last_keep, realtime header_time);
    logic [127:0] header;
    logic [15:0] number;
    logic [29:0] got [LANES][$];
    es_slice slice;
    int counts [64];
    bit matched;

    packets++;
    packets_since_reset++;
    header = beats[0];
    number = header[15:0];
    for (int b = 1; b < beats.size(); b++) begin
      for (int j = 0; j < 4; j++) begin
        logic [31:0] word = beats[b][32 * j +: 32];
        if (b == beats.size() - 1 && !last_keep[4 * j])
          continue;
        got[word[31:30]].push_back(word[29:0]);
      end
    end
    if (header[127:100] != '0)
      error($sformatf("slice %0d header bits 127:100 are %h", number, header[127:100]));

    // skipped slices must be rejected or may be lost to a reset
    forever begin
      if (model.decided.size() == 0) begin
        error($sformatf("packet of slice %0d was not predicted", number));
        return;
      end
      slice = model.decided[0];
      if (slice.number == number)
        break;
      veto_bounds(slice, 1, model.vetoed_least, model.vetoed_most);
      if (!slice.optional && !rejectable(slice))
        error($sformatf("slice %0d is selected under sets%s but missing before packet %0d", slice.number, set_names(slice), number));
      if (slice.optional)
        optional_absent++;
      void'(model.decided.pop_front());
    end
    void'(model.decided.pop_front());

    // a late join takes the part that the model released as behind
    for (int k = 0; k < LANES; k++) begin
      if (header[96 + k] && !slice.taking_part[k] && slice.may_join[k] && slice.late_part[k] != null) begin
        slice.taking_part[k] = 1;
        slice.part[k] = slice.late_part[k];
        model.halves_released--;
      end
    end

    if (header[99:96] != slice.taking_part)
      error($sformatf("slice %0d lanes taking part %b, expected %b", number, header[99:96], slice.taking_part));

    for (int k = 0; k < LANES; k++) begin
      int count = int'(header[40 + 10 * k +: 10]);
      logic [3:0] flags = header[80 + 4 * k +: 4];
      es_lane_part part = slice.part[k];
      delivered[k] += got[k].size();
      if (count != got[k].size())
        error($sformatf("slice %0d lane %0d header count %0d, %0d hits in the packet", number, k, count, got[k].size()));
      if (!slice.taking_part[k]) begin
        if (count != 0 || flags != '0)
          error($sformatf("slice %0d lane %0d takes no part but has count %0d flags %b", number, k, count, flags));
        continue;
      end
      if (part.lossy) begin
        // a lost end of slice, or a close dropped at a full queue, leaves the part missing
        if (flags[3]) begin
          if (!part.missing)
            lossy_missing++;
          if (got[k].size() != 0)
            error($sformatf("slice %0d lane %0d missing but carries %0d hits", number, k, got[k].size()));
        end
        else begin
          if (part.missing)
            error($sformatf("slice %0d lane %0d should be missing", number, k));
          if (!sub_multiset(got[k], part.hits))
            error($sformatf("slice %0d lane %0d carries hits that were not sent in it", number, k));
          if (got[k].size() < part.hits.size() && flags[2:0] == '0)
            error($sformatf("slice %0d lane %0d lost %0d hits with no flag", number, k, part.hits.size() - got[k].size()));
          if (part.slot_overflow && !flags[1])
            error($sformatf("slice %0d lane %0d slot overflow flag missing", number, k));
        end
      end
      else begin
        logic [3:0] expected_flags = {part.missing, part.nohalf_drop, part.slot_overflow, part.fifo_overflow};
        logic [3:0] checked = {3'b111, !part.fifo_flag_open || part.fifo_overflow};
        if ((flags & checked) != (expected_flags & checked))
          error($sformatf("slice %0d lane %0d flags %b, expected %b", number, k, flags, expected_flags));
        if (!same_multiset(got[k], part.hits))
          error($sformatf("slice %0d lane %0d hits differ: %0d received, %0d expected", number, k, got[k].size(), part.hits.size()));
      end
    end

    // condition results against the committed sets
    for (int i = 0; i < 64; i++)
      counts[i] = 0;
    if (slice.lossy) begin
      for (int k = 0; k < LANES; k++) begin
        es_lane_part seen = new(k, number);
        seen.hits = got[k];
        seen.add_counts(counts);
      end
    end
    else
      slice.counts(counts);
    matched = 0;
    for (int i = first_set; i < model.sets.size(); i++) begin
      logic [23:0] results;
      if (!candidate(i, slice, header_time))
        continue;
      results = model.sets[i].evaluate(counts);
      if (results == header[39:16] && model.sets[i].selects(results)) begin
        first_set = i;
        matched = 1;
        break;
      end
    end
    if (!matched)
      error($sformatf("slice %0d results %h fit none of the sets%s", number, header[39:16], set_names(slice, header_time)));

    // figures
    if (measuring && signed_difference(number, measure_first) >= 0 && signed_difference(number, measure_first) < measure_count)
      measured_hits += got[0].size() + got[1].size() + got[2].size() + got[3].size();
    if (!slice.lossy && slice.last_close_time > last_packet_end && slice.last_close_time > 0) begin
      int latency = int'($ceil((header_time - slice.last_close_time) / core_period)) - decision_to_header;
      latency_samples++;
      if (latency > latency_max)
        latency_max = latency;
    end
  endfunction

  static function int signed_difference(logic [15:0] a, logic [15:0] b);
    return es_model::signed_difference(a, b);
  endfunction

  function void packet_end();
    last_packet_end = $realtime;
  endfunction

  // packets cut by a reset; slices decided shortly before it may never appear
  function void reset_window(bit flush);
    foreach (model.decided[i])
      if (model.decided[i].decide_time > $realtime - margin_ns)
        model.decided[i].optional = 1;
    if (flush) begin
      while (model.decided.size() > 0) begin
        es_slice slice = model.decided.pop_front();
        if (!slice.optional && !rejectable(slice))
          error($sformatf("slice %0d never appeared before the core reset", slice.number));
      end
      packets_since_reset = 0;
      lossy_missing = 0;
      optional_absent = 0;
      for (int k = 0; k < LANES; k++)
        delivered[k] = 0;
    end
  endfunction

  // slices that a reset may have taken before their decision
  function int optional_pending();
    int count = optional_absent;
    foreach (model.decided[i])
      if (model.decided[i].optional)
        count++;
    return count;
  endfunction

  function void final_check();
    while (model.decided.size() > 0) begin
      es_slice slice = model.decided.pop_front();
      if (!slice.optional && !rejectable(slice))
        error($sformatf("slice %0d was decided and selected but never appeared", slice.number));
    end
  endfunction
endclass
