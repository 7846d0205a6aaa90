class es_slice;
  logic [15:0] number;
  es_lane_part part [LANES];
  bit [3:0] taking_part;
  realtime decide_time;
  realtime last_close_time;
  bit optional;
  bit lossy;
  bit [3:0] may_join;
  es_lane_part late_part [LANES];

  function new(logic [15:0] number);
    this.number = number;
    taking_part = '0;
    decide_time = 0;
    last_close_time = 0;
    optional = 0;
    lossy = 0;
    may_join = '0;
    for (int k = 0; k < LANES; k++) begin
      part[k] = null;
      late_part[k] = null;
    end
  endfunction

  function void counts(output int counts [64]);
    for (int i = 0; i < 64; i++)
      counts[i] = 0;
    for (int k = 0; k < LANES; k++)
      if (part[k] != null && !part[k].missing)
        part[k].add_counts(counts);
  endfunction

  function int hit_total();
    int total = 0;
    for (int k = 0; k < LANES; k++)
      if (part[k] != null)
        total += part[k].hits.size();
    return total;
  endfunction
endclass
