module slice_sequencer
  import es_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  sync_rst_n,
  input  logic                                  scan_enable,
  input  logic [LANES-1:0]                      lane_enable,

  input  logic [LANES-1:0]                      close_valid,
  input  logic [LANES-1:0][SLICE_NUMBER_WIDTH-1:0] close_number,
  input  logic [LANES-1:0]                      close_half,
  input  logic [LANES-1:0]                      close_nohalf,
  input  logic [LANES-1:0]                      close_first,
  input  logic [LANES-1:0][HIT_COUNT_WIDTH-1:0] close_hits,
  input  logic [LANES-1:0][CLOSE_FLAG_WIDTH-1:0] close_flags,

  input  logic [LANES-1:0]                      lane_accumulated,
  output logic                                  evaluate,
  output logic                                  engine_idle,
  input  logic                                  decision_valid,
  input  logic                                  decision_selected,
  input  logic                                  decision_vetoed,

  output logic [LANES-1:0]                      beats_valid,
  output logic [LANES-1:0]                      beats_half,
  output logic [LANES-1:0]                      copy_valid,
  output logic [LANES-1:0]                      copy_half,
  output logic [LANES-1:0]                      release_valid,
  output logic [LANES-1:0]                      release_half,

  output logic                                  copy_start,
  output logic [SLICE_NUMBER_WIDTH-1:0]         copy_number,
  output logic [LANES-1:0][HIT_COUNT_WIDTH-1:0] copy_hits,
  output logic [LANES-1:0][3:0]                 copy_flags,
  output logic [LANES-1:0]                      copy_lanes,
  input  logic                                  copy_ready,
  input  logic [LANES-1:0]                      copy_done,

  input  logic                                  commit_pending,
  output logic                                  commit_grant,

  output logic [LANES-1:0]                      lanes_aligned,
  output logic                                  running,
  output logic [SLICE_NUMBER_WIDTH-1:0]         next_expected,
  output logic [31:0]                           slices_decided,
  output logic [31:0]                           slices_selected,
  output logic [31:0]                           halves_released,
  output logic [31:0]                           parts_missing,
  output logic [31:0]                           closes_dropped,
  output logic [31:0]                           slices_vetoed
);

  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_WIDTH = 3;
  localparam int NOHALF_DEPTH = QUEUE_DEPTH - 2;

  typedef enum logic [1:0] {
    NO_BEATS    = 2'd0,
    GRANTED     = 2'd1,
    ACCUMULATED = 2'd2,
    ABANDONED   = 2'd3
  } beats_state_t;

  typedef struct packed {
    logic [SLICE_NUMBER_WIDTH-1:0] number;
    logic                          half;
    logic                          nohalf;
    logic [HIT_COUNT_WIDTH-1:0]    hits;
    logic [CLOSE_FLAG_WIDTH-1:0]   flags;
  } entry_t;

  function automatic logic signed [SLICE_NUMBER_WIDTH-1:0] difference(input logic [SLICE_NUMBER_WIDTH-1:0] a,
                                                                      input logic [SLICE_NUMBER_WIDTH-1:0] b);
    return signed'(a - b);
  endfunction

  // state
  logic [SLICE_NUMBER_WIDTH-1:0]                expected;
  logic [LANES-1:0]                             aligned;
  logic [LANES-1:0][SLICE_NUMBER_WIDTH-1:0]     join_number;
  logic [LANES-1:0][COUNT_WIDTH-1:0]            queue_count;
  entry_t [LANES-1:0][QUEUE_DEPTH-1:0]          queue;
  beats_state_t [LANES-1:0]                     beats_state;
  logic [LANES-1:0]                             copy_busy;
  logic [LANES-1:0]                             copy_busy_half;
  logic [LANES-1:0][1:0]                        release_pending;
  logic                                         evaluating;
  logic                                         decided_waiting;
  logic                                         decided_selected;
  logic [LANES-1:0]                             evaluated_members;
  logic [LANES-1:0]                             taking_part;
  logic [LANES-1:0]                             dropped_valid;
  logic [LANES-1:0][SLICE_NUMBER_WIDTH-1:0]     dropped_number;

  // lane view of the expected slice
  entry_t [LANES-1:0] head;
  logic [LANES-1:0]   has_head;
  logic [LANES-1:0]   head_current;
  logic [LANES-1:0]   head_ahead;
  logic [LANES-1:0]   head_behind;
  logic [LANES-1:0]   dropped_current;
  logic [LANES-1:0]   missing_now;
  logic [LANES-1:0]   member;
  logic [LANES-1:0]   accumulated_now;
  logic [LANES-1:0]   part_ready;
  logic [LANES-1:0]   enabled_aligned;
  logic [LANES-1:0]   join_reached;
  logic               any_enabled;
  logic               any_taking;
  logic               stopping;
  logic               collect;

  assign any_enabled = |lane_enable;
  assign any_taking = |(enabled_aligned & (taking_part | join_reached));
  assign stopping = ~any_enabled | (running & ~any_taking);
  assign collect = running & ~evaluating & ~decided_waiting;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      head[k] = queue[k][0];
      has_head[k] = queue_count[k] != '0;
      head_current[k] = has_head[k] & (head[k].number == expected);
      head_ahead[k] = has_head[k] & (difference(head[k].number, expected) > 0);
      head_behind[k] = has_head[k] & (difference(head[k].number, expected) < 0);

      // a close dropped at a full queue moves the lane past its number, so the part counts as missing
      dropped_current[k] = ~has_head[k] & dropped_valid[k] & (difference(dropped_number[k], expected) >= 0);
      missing_now[k] = head_ahead[k] | dropped_current[k];
      enabled_aligned[k] = lane_enable[k] & aligned[k];
      join_reached[k] = difference(expected, join_number[k]) >= 0;
      member[k] = (beats_state[k] == GRANTED)
                  | (beats_state[k] == ACCUMULATED)
                  | (enabled_aligned[k] & (taking_part[k] | join_reached[k]));
      accumulated_now[k] = (beats_state[k] == ACCUMULATED) | ((beats_state[k] == GRANTED) & lane_accumulated[k]);
      part_ready[k] = ~member[k] | missing_now[k] | (head_current[k] & (head[k].nohalf | accumulated_now[k]));
    end
  end

  // start from one past the highest aligned number
  logic                          start_ready;
  logic                          start;
  logic [1:0]                    start_armed;
  logic [LANES-1:0]              start_enables;
  logic [SLICE_NUMBER_WIDTH-1:0] start_low;
  logic [SLICE_NUMBER_WIDTH-1:0] start_high;
  logic                          start_low_valid;
  logic                          start_high_valid;
  logic [SLICE_NUMBER_WIDTH-1:0] start_candidate;

  logic                          pre_start;
  logic [LANES-1:0]              realign;
  logic [LANES-1:0]              beats_abandoned;

  // beats abandoned by a stop reach the accumulator up to 10 cycles after their grant, and a running
  // sequencer no longer clears it, so the start waits until they have arrived
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      beats_abandoned[k] = beats_state[k] == ABANDONED;
    end
  end

  assign start_ready = ~running & any_enabled & ((lane_enable & ~aligned) == '0) & ~(|beats_abandoned);
  assign pre_start = ~running & ~start;
  assign realign = close_valid & lane_enable & (close_first | (aligned & {LANES{pre_start}}));

  // the highest number takes two cycles, so the start waits until the same lanes have been aligned that long
  assign start = start_ready & (&start_armed) & (start_enables == lane_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed <= '0;
      start_enables <= '0;
      start_low <= '0;
      start_high <= '0;
      start_low_valid <= 1'b0;
      start_high_valid <= 1'b0;
      start_candidate <= '0;
    end else begin
      start_armed <= {start_armed[0] & start_ready & (start_enables == lane_enable) & ~(|realign), start_ready & ~(|realign)};
      start_enables <= lane_enable;
      start_low_valid <= lane_enable[0] | lane_enable[1];
      if (!lane_enable[0] || (lane_enable[1] && difference(join_number[1], join_number[0]) > 0)) begin
        start_low <= join_number[1];
      end else begin
        start_low <= join_number[0];
      end
      start_high_valid <= lane_enable[2] | lane_enable[3];
      if (!lane_enable[2] || (lane_enable[3] && difference(join_number[3], join_number[2]) > 0)) begin
        start_high <= join_number[3];
      end else begin
        start_high <= join_number[2];
      end
      if (!start_low_valid || (start_high_valid && difference(start_high, start_low) > 0)) begin
        start_candidate <= start_high;
      end else begin
        start_candidate <= start_low;
      end
    end
  end

  // a commit waits for a gap between slices
  logic [LANES-1:0] beats_busy;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      beats_busy[k] = (beats_state[k] == GRANTED) | (beats_state[k] == ACCUMULATED);
    end
  end

  // evaluation and decision
  logic decide;

  assign evaluate = collect & ~stopping & (|member) & (&part_ready);
  assign decide = running & ~stopping
                  & ((decision_valid & evaluating & (~decision_selected | copy_ready))
                     | (decided_waiting & copy_ready));
  assign engine_idle = ~running;

  logic selected_now;

  assign selected_now = decided_waiting ? decided_selected : decision_selected;
  assign copy_start = decide & selected_now;
  assign copy_number = expected;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      copy_lanes[k] = evaluated_members[k];
      copy_hits[k] = (evaluated_members[k] & head_current[k] & ~head[k].nohalf) ? head[k].hits : '0;
      copy_flags[k] = {evaluated_members[k] & missing_now[k], head_current[k] ? head[k].flags : 3'd0};
      if (!evaluated_members[k]) begin
        copy_flags[k] = '0;
      end
    end
  end

  // per lane events
  logic [LANES-1:0]                  grant;
  logic [LANES-1:0]                  pop;
  logic [LANES-1:0]                  push;
  logic [LANES-1:0]                  behind_release;
  logic [LANES-1:0]                  drop_full;
  logic [LANES-1:0]                  copy_request;
  logic [LANES-1:0][1:0]             release_set;
  logic [LANES-1:0]                  release_choice;
  logic [LANES-1:0][COUNT_WIDTH-1:0] count_after_pop;
  logic [LANES-1:0][COUNT_WIDTH-1:0] nohalf_after_pop;
  logic [LANES-1:0]                  queue_room;
  logic [LANES-1:0][COUNT_WIDTH-1:0] count_next;
  entry_t [LANES-1:0][QUEUE_DEPTH-1:0] shifted;
  entry_t [LANES-1:0]                incoming;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      incoming[k].number = close_number[k];
      incoming[k].half = close_half[k];
      incoming[k].nohalf = close_nohalf[k];
      incoming[k].hits = close_hits[k];
      incoming[k].flags = close_flags[k];

      // a pending commit holds only the first grant of a slice, or a slice with beats on the way would stall
      grant[k] = collect & ~(commit_pending & ~(|beats_busy)) & member[k] & (beats_state[k] == NO_BEATS)
                 & head_current[k] & ~head[k].nohalf;
      behind_release[k] = running & (beats_state[k] == NO_BEATS) & head_behind[k];
      copy_request[k] = decide & selected_now & evaluated_members[k] & head_current[k] & ~head[k].nohalf;

      release_set[k] = '0;
      pop[k] = 1'b0;

      // the head leaves the queue
      if (behind_release[k]) begin
        pop[k] = 1'b1;
        release_set[k][head[k].half] = ~head[k].nohalf;
      end

      // a half with no hits sends no last word, so it is released with its copy request
      if (decide && evaluated_members[k] && head_current[k]) begin
        pop[k] = 1'b1;
        if (!copy_request[k] || head[k].hits == '0) begin
          release_set[k][head[k].half] = ~head[k].nohalf;
        end
      end

      if ((beats_state[k] == ABANDONED || (beats_state[k] == GRANTED && stopping)) && lane_accumulated[k]) begin
        pop[k] = 1'b1;
        release_set[k][head[k].half] = 1'b1;
      end
      if (stopping && beats_state[k] == ACCUMULATED) begin
        pop[k] = 1'b1;
        release_set[k][head[k].half] = 1'b1;
      end

      count_after_pop[k] = queue_count[k] - COUNT_WIDTH'(pop[k]);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        shifted[k][i] = (pop[k] && i < QUEUE_DEPTH - 1) ? queue[k][i+1] : queue[k][i];
      end

      // two entries stay free for the lane's two halves, so only a no-half close can find the queue full
      nohalf_after_pop[k] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (COUNT_WIDTH'(i) < count_after_pop[k] && shifted[k][i].nohalf) begin
          nohalf_after_pop[k] = nohalf_after_pop[k] + 1'b1;
        end
      end
      queue_room[k] = count_after_pop[k] != COUNT_WIDTH'(QUEUE_DEPTH)
                      & (~close_nohalf[k] | (nohalf_after_pop[k] < COUNT_WIDTH'(NOHALF_DEPTH)));

      // an arriving close, which before the start only moves the lane's alignment
      push[k] = 1'b0;
      drop_full[k] = 1'b0;
      if (close_valid[k]) begin
        if (!realign[k] && lane_enable[k] && aligned[k] && queue_room[k]) begin
          push[k] = 1'b1;
        end else begin
          release_set[k][close_half[k]] = release_set[k][close_half[k]] | ~close_nohalf[k];
          drop_full[k] = ~realign[k] & lane_enable[k] & aligned[k];
        end
      end

      // a disabled lane keeps only a head whose beats are on the way
      count_next[k] = count_after_pop[k] + COUNT_WIDTH'(push[k]);
      if (!lane_enable[k]) begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          if (COUNT_WIDTH'(i) < count_after_pop[k]
              && (i != 0 || beats_state[k] == NO_BEATS || pop[k])
              && !shifted[k][i].nohalf) begin
            release_set[k][shifted[k][i].half] = 1'b1;
          end
        end
        count_next[k] = (beats_state[k] != NO_BEATS && !pop[k] && count_after_pop[k] != '0) ? COUNT_WIDTH'(1) : '0;
      end

      if (copy_done[k] && copy_busy[k]) begin
        release_set[k][copy_busy_half[k]] = 1'b1;
      end

      release_choice[k] = ~release_pending[k][0];
    end
  end

  // commands toward the partitions
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      beats_valid[k] = grant[k];
      beats_half[k] = head[k].half;
      copy_valid[k] = copy_request[k];
      copy_half[k] = head[k].half;
      release_valid[k] = |release_pending[k];
      release_half[k] = release_choice[k];
    end
  end

  // close queues
  for (genvar k = 0; k < LANES; k++) begin : g_queue
    logic   queue_clk;
    entry_t [QUEUE_DEPTH-1:0] entries;

    clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (push[k] | pop[k]),
      .scan_enable (scan_enable),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
      if (!rst_n) begin
        entries <= '0;
      end else begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          if (push[k] && COUNT_WIDTH'(i) == count_after_pop[k]) begin
            entries[i] <= incoming[k];
          end else begin
            entries[i] <= shifted[k][i];
          end
        end
      end
    end

    assign queue[k] = entries;
  end

  // lane state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      beats_state <= {LANES{NO_BEATS}};
      join_number <= '0;
      copy_busy <= '0;
      copy_busy_half <= '0;
      taking_part <= '0;
      release_pending <= '0;
      dropped_valid <= '0;
      dropped_number <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        queue_count[k] <= count_next[k];

        // a later close in the queue, or the decision of the dropped number, ends the record
        if (drop_full[k]) begin
          dropped_valid[k] <= 1'b1;
          dropped_number[k] <= close_number[k];
        end else if (!lane_enable[k] || realign[k] || stopping || push[k]) begin
          dropped_valid[k] <= 1'b0;
        end else if (decide && dropped_current[k] && dropped_number[k] == expected) begin
          dropped_valid[k] <= 1'b0;
        end

        if (realign[k]) begin
          join_number[k] <= close_number[k] + 1'b1;
        end

        // once the lane takes part its join number is no longer compared, as it would alias after 32,768 slices
        taking_part[k] <= running & enabled_aligned[k] & ~realign[k] & (taking_part[k] | join_reached[k]);

        if (grant[k]) begin
          beats_state[k] <= GRANTED;
        end else if (beats_state[k] == GRANTED && lane_accumulated[k]) begin
          beats_state[k] <= stopping ? NO_BEATS : ACCUMULATED;
        end else if (beats_state[k] == GRANTED && stopping) begin
          beats_state[k] <= ABANDONED;
        end else if (beats_state[k] == ABANDONED && lane_accumulated[k]) begin
          beats_state[k] <= NO_BEATS;
        end else if (beats_state[k] == ACCUMULATED && (stopping || (decide && evaluated_members[k]))) begin
          beats_state[k] <= NO_BEATS;
        end

        if (copy_request[k] && head[k].hits != '0) begin
          copy_busy[k] <= 1'b1;
          copy_busy_half[k] <= head[k].half;
        end else if (copy_done[k]) begin
          copy_busy[k] <= 1'b0;
        end

        release_pending[k] <= (release_pending[k] & ~(release_valid[k] ? (release_choice[k] ? 2'b10 : 2'b01) : 2'b00))
                              | release_set[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evaluating <= 1'b0;
      decided_waiting <= 1'b0;
      decided_selected <= 1'b0;
      evaluated_members <= '0;
    end else begin
      if (stopping || decide) begin
        evaluating <= 1'b0;
        decided_waiting <= 1'b0;
      end else if (evaluate) begin
        evaluating <= 1'b1;
        evaluated_members <= member;
      end else if (evaluating && decision_valid) begin
        evaluating <= 1'b0;
        decided_waiting <= 1'b1;
        decided_selected <= decision_selected;
      end
    end
  end

  // counter events, registered to keep the sums off the queue paths
  logic       counted_decide;
  logic       counted_select;
  logic       counted_veto;
  logic [2:0] counted_behind;
  logic [2:0] counted_missing;
  logic [2:0] counted_dropped;

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      counted_decide <= 1'b0;
      counted_select <= 1'b0;
      counted_veto <= 1'b0;
      counted_behind <= '0;
      counted_missing <= '0;
      counted_dropped <= '0;
    end else begin
      counted_decide <= decide;
      counted_select <= copy_start;
      // a vetoed slice is never selected, so it never waits for the output builder
      counted_veto <= decide & ~decided_waiting & decision_vetoed;
      counted_behind <= 3'(behind_release[0]) + 3'(behind_release[1]) + 3'(behind_release[2]) + 3'(behind_release[3]);
      counted_missing <= decide ? 3'(copy_flags[0][3]) + 3'(copy_flags[1][3]) + 3'(copy_flags[2][3]) + 3'(copy_flags[3][3]) : 3'd0;
      counted_dropped <= 3'(drop_full[0]) + 3'(drop_full[1]) + 3'(drop_full[2]) + 3'(drop_full[3]);
    end
  end

  // status read by the configuration clock, so it takes the reset on a clock edge
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      running <= 1'b0;
      expected <= '0;
      aligned <= '0;
      commit_grant <= 1'b0;
      slices_decided <= '0;
      slices_selected <= '0;
      halves_released <= '0;
      parts_missing <= '0;
      closes_dropped <= '0;
      slices_vetoed <= '0;
    end else begin
      if (stopping) begin
        running <= 1'b0;
        expected <= '0;
      end else if (start) begin
        running <= 1'b1;
        expected <= start_candidate;
      end else if (decide) begin
        expected <= expected + 1'b1;
      end

      for (int k = 0; k < LANES; k++) begin
        if (!lane_enable[k]) begin
          aligned[k] <= 1'b0;
        end else if (realign[k]) begin
          aligned[k] <= 1'b1;
        end
      end

      // a selected result waiting for the output builder has ended its evaluation, so the commit goes ahead of the copy
      commit_grant <= commit_pending & (((~running | collect) & ~(|beats_busy)) | decided_waiting);

      if (counted_decide) begin
        slices_decided <= slices_decided + 1'b1;
      end
      if (counted_select) begin
        slices_selected <= slices_selected + 1'b1;
      end
      if (counted_veto) begin
        slices_vetoed <= slices_vetoed + 1'b1;
      end
      halves_released <= halves_released + 32'(counted_behind);
      parts_missing <= parts_missing + 32'(counted_missing);
      closes_dropped <= closes_dropped + 32'(counted_dropped);
    end
  end

  assign lanes_aligned = aligned;
  assign next_expected = expected;

endmodule
