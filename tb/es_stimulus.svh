typedef struct {
  logic [31:0] word;
  logic [1:0] frame;
  realtime not_before;
} lane_item_t;

class es_stimulus;
  lane_item_t lane_queue [LANES][$];
  logic [15:0] omit_end [LANES][$];
  logic [15:0] overflow_number;
  int overflow_lane;
  bit noise;
  bit end_word_garbage;

  function new();
    for (int k = 0; k < LANES; k++) begin
      lane_queue[k].delete();
      omit_end[k].delete();
    end
    overflow_number = '0;
    overflow_lane = -1;
    noise = 0;
    end_word_garbage = 0;
  endfunction

  function int queued();
    return lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size();
  endfunction

  // the next word on a lane, or none before its time
  function lane_item_t next(int k);
    lane_item_t item;
    item.word = '0;
    item.frame = 2'b00;
    item.not_before = 0;
    if (lane_queue[k].size() > 0 && lane_queue[k][0].not_before <= $realtime)
      item = lane_queue[k].pop_front();
    return item;
  endfunction

  function void push_word(int k, logic [31:0] word, logic [1:0] frame, realtime not_before);
    lane_item_t item;
    item.word = word;
    item.frame = frame;
    item.not_before = not_before;
    lane_queue[k].push_back(item);
  endfunction

  // pattern 0 spreads over all regions, 1 keeps to one SRAM, 2 uses a few random regions
  function logic [31:0] hit_word(int k, logic [15:0] number, int index, int pattern, logic [3:0] regions [$]);
    logic [3:0] region;
    case (pattern)
      0: region = 4'((index + k + int'(number)) % REGIONS);
      1: region = 4'(4 * ((k + int'(number)) % 4) + index % 4);
      default: region = regions[index % regions.size()];
    endcase
    return {WORD_HIT, region, 5'($urandom_range(0, 31)), 21'($urandom)};
  endfunction

  function logic [31:0] end_word(logic [15:0] number);
    logic [13:0] spare = end_word_garbage ? 14'($urandom) : 14'b0;
    return {WORD_END, spare, number};
  endfunction

  function void queue_slice(int k, logic [15:0] number, int hits, int pattern, realtime not_before);
    logic [3:0] regions [$];
    realtime start = not_before;
    int count = $urandom_range(2, 5);
    for (int i = 0; i < count; i++)
      regions.push_back(4'($urandom_range(0, REGIONS - 1)));

    // slot overflow with repeated channels, so the bitmap is the same either way;
    // it replaces the slice's own hits to keep the lane on the grid
    if (k == overflow_lane && number == overflow_number) begin
      for (int i = 0; i < 40; i++) begin
        push_word(k, {WORD_HIT, 4'd5, 5'(i % 8), 21'($urandom)}, 2'b11, start);
        start = 0;
      end
      hits = (hits > 40) ? hits - 40 : 0;
    end

    for (int i = 0; i < hits; i++) begin
      if (noise && $urandom_range(0, 15) == 0)
        push_word(k, {2'b00, 30'($urandom)}, 2'b11, 0);
      if (noise && $urandom_range(0, 23) == 0)
        push_word(k, 32'($urandom), $urandom_range(0, 1) ? 2'b10 : 2'b01, 0);
      push_word(k, hit_word(k, number, i, pattern, regions), 2'b11, start);
      start = 0;
    end
    if (omit_end[k].size() > 0 && omit_end[k][0] == number) begin
      void'(omit_end[k].pop_front());
      return;
    end
    push_word(k, end_word(number), 2'b11, start);
  endfunction

  // slices on a common time grid; pattern 4 alternates spread and one-SRAM slices
  function void queue_traffic(logic [15:0] first, int count, int hits, int pattern, logic [3:0] lanes,
                              realtime origin, realtime period, realtime skew [LANES]);
    for (int i = 0; i < count; i++)
      for (int k = 0; k < LANES; k++)
        if (lanes[k])
          queue_slice(k, first + 16'(i), hits, (pattern == 4) ? i % 2 : pattern, origin + i * period + skew[k]);
  endfunction

  // a few hits, then the first end of slice of each lane in the order given
  function void queue_alignment(logic [15:0] number [LANES], int order [LANES], logic [3:0] lanes,
                                realtime start, realtime spacing);
    logic [3:0] no_regions [$];
    for (int r = 0; r < LANES; r++) begin
      int k = order[r];
      if (!lanes[k])
        continue;
      for (int i = 0; i < 3; i++)
        push_word(k, hit_word(k, number[k], i, 0, no_regions), 2'b11, (i == 0) ? start - 100.0 : 0);
      push_word(k, end_word(number[k]), 2'b11, start + r * spacing);
    end
  endfunction
endclass
