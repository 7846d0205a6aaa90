class es_lane_part;
  int lane;
  logic [15:0] number;
  logic [29:0] hits [$];
  bit missing;
  bit slot_overflow;
  bit fifo_overflow;
  bit nohalf_drop;
  bit fifo_flag_open;
  bit lossy;
  realtime close_time;

  function new(int lane, logic [15:0] number);
    this.lane = lane;
    this.number = number;
    missing = 0;
    slot_overflow = 0;
    fifo_overflow = 0;
    nohalf_drop = 0;
    fifo_flag_open = 0;
    lossy = 0;
    close_time = 0;
  endfunction

  function void add_counts(inout int counts [64]);
    bit [511:0] seen = '0;
    foreach (hits[i]) begin
      logic [8:0] channel = hits[i][29:21];
      int region = int'(channel[8:5]);
      if (region < REGIONS && !seen[channel]) begin
        seen[channel] = 1;
        counts[16 * lane + region]++;
      end
    end
  endfunction
endclass
