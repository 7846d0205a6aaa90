const
  LANES: 2;
  HALVES: 2;
  QUEUE_DEPTH: 4;
  NOHALF_DEPTH: QUEUE_DEPTH - 2;
  MODULUS: 16;
  HALF_RANGE: 8;
  LAG_LIMIT: 1;
  DRIFT_LIMIT: 1;
  BURST_LENGTH: 8;
  STALL_LIMIT: 20;
  DISABLE_LIMIT: 1;
  DISABLE_LANE: 1;
  LOSS_LANE: 1;
  COMMITS: false;

  -- true is the RTL, whose start waits until no abandoned beats are on their way; false starts at once
  START_AFTER_BEATS: true;

  -- 0 is the design; the fault runs of make model set
  -- 1 to decide with the lanes of the current cycle instead of those fixed by the evaluation
  -- 2 to take no head ahead of the expected number as a missing part
  FAULT: 0;

type
  lane_t: 0..LANES-1;
  half_t: 0..HALVES-1;
  number_t: 0..MODULUS-1;
  difference_t: -HALF_RANGE..HALF_RANGE-1;
  count_t: 0..QUEUE_DEPTH;
  age_t: 0..BURST_LENGTH;
  beats_t: 0..4;

  beats_state_t: enum { NO_BEATS, GRANTED, ACCUMULATED, ABANDONED };
  action_t: enum { IDLE, END_WORD, LOST_END, ENABLE_TOGGLE, COPY_LAST };

  close_t: record
    valid: boolean;
    number: number_t;
    half: half_t;
    nohalf: boolean;
    first: boolean;
    hits: boolean;
  end;

  command_t: record
    valid: boolean;
    half: half_t;
  end;

  entry_t: record
    number: number_t;
    half: half_t;
    nohalf: boolean;
    hits: boolean;
  end;

var
  -- configuration, and its two registers to the sorter's lane reset
  lane_enable: array [lane_t] of boolean;
  cfg_lane_enable: array [lane_t] of boolean;
  lane_active: array [lane_t] of boolean;
  disables: 0..DISABLE_LIMIT;
  commit_pending: boolean;

  -- hit sorter and bitmap
  source: array [lane_t] of number_t;
  sorter_aligned: array [lane_t] of boolean;
  last_half: array [lane_t] of half_t;
  closed: array [lane_t] of array [half_t] of boolean;
  half_kept: array [lane_t] of array [half_t] of boolean;
  half_number: array [lane_t] of array [half_t] of number_t;
  half_hits: array [lane_t] of array [half_t] of boolean;
  half_beats_sent: array [lane_t] of array [half_t] of boolean;

  -- partition port
  port_close: array [lane_t] of close_t;
  port_beats: array [lane_t] of command_t;
  port_copy: array [lane_t] of command_t;
  port_release: array [lane_t] of command_t;
  burst_age: array [lane_t] of age_t;
  burst_half: array [lane_t] of half_t;
  burst_number: array [lane_t] of number_t;
  copy_reading: array [lane_t] of boolean;
  copy_read_half: array [lane_t] of half_t;

  -- landing and command registers of the top
  landing_close: array [lane_t] of close_t;
  seq_beats: array [lane_t] of command_t;
  seq_copy: array [lane_t] of command_t;
  seq_release: array [lane_t] of command_t;

  -- coincidence engine
  accumulated_beats: array [lane_t] of beats_t;
  accumulated_number: array [lane_t] of number_t;
  valid_4: boolean;
  decision_valid: boolean;
  decision_selected: boolean;

  -- output builder
  copy_active: boolean;
  copy_number: number_t;
  lane_pending: array [lane_t] of boolean;
  copy_done: array [lane_t] of boolean;

  -- sequencer
  running: boolean;
  expected: number_t;
  aligned: array [lane_t] of boolean;
  join_number: array [lane_t] of number_t;
  taking_part: array [lane_t] of boolean;
  queue_count: array [lane_t] of count_t;
  queue: array [lane_t] of array [0..QUEUE_DEPTH-1] of entry_t;
  beats_state: array [lane_t] of beats_state_t;
  copy_busy: array [lane_t] of boolean;
  copy_busy_half: array [lane_t] of half_t;
  release_pending: array [lane_t] of array [half_t] of boolean;
  evaluating: boolean;
  decided_waiting: boolean;
  decided_selected: boolean;
  evaluated_members: array [lane_t] of boolean;
  commit_grant: boolean;
  start_armed: array [0..1] of boolean;
  start_enables: array [lane_t] of boolean;
  start_low_valid: boolean;
  start_low: number_t;
  start_candidate: number_t;

  -- once the lanes stop, each sends its end-of-slice words up to drain_target and no more
  draining: boolean;
  drain_target: number_t;
  stall: 0..STALL_LIMIT;

  -- environment limits, derived from the state after each cycle
  may_end: array [lane_t] of boolean;
  may_lose: array [lane_t] of boolean;

function difference(a: number_t; b: number_t): difference_t;
begin
  return (a - b + MODULUS + HALF_RANGE) % MODULUS - HALF_RANGE;
end;

function next_number(a: number_t): number_t;
begin
  return (a + 1) % MODULUS;
end;

function shifted_number(a: number_t; offset: number_t): number_t;
begin
  return (a - offset + MODULUS) % MODULUS;
end;

procedure clear_close(var message: close_t);
begin
  undefine message;
  message.valid := false;
end;

procedure clear_command(var command: command_t);
begin
  undefine command;
  command.valid := false;
end;

-- a new end-of-slice number stays within LAG_LIMIT of every number held, and within DRIFT_LIMIT of every lane's next number

function near(number: number_t; held: number_t; limit: 0..HALF_RANGE-1): boolean;
begin
  return difference(number, held) <= limit & difference(number, held) > -HALF_RANGE;
end;

function within_lag(number: number_t): boolean;
begin
  if running then
    if !near(number, expected, LAG_LIMIT) then return false; endif;
  endif;
  if !isundefined(start_low) then
    if !near(number, start_low, LAG_LIMIT) then return false; endif;
  endif;
  if !isundefined(start_candidate) then
    if !near(number, start_candidate, LAG_LIMIT) then return false; endif;
  endif;
  if copy_active then
    if !near(number, copy_number, LAG_LIMIT) then return false; endif;
  endif;
  for lane: lane_t do
    if !near(number, source[lane], DRIFT_LIMIT) then return false; endif;
    if !isundefined(join_number[lane]) then
      if !near(number, join_number[lane], LAG_LIMIT) then return false; endif;
    endif;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count[lane] then
        if !near(number, queue[lane][i].number, LAG_LIMIT) then return false; endif;
      endif;
    endfor;
    if port_close[lane].valid then
      if !near(number, port_close[lane].number, LAG_LIMIT) then return false; endif;
    endif;
    if landing_close[lane].valid then
      if !near(number, landing_close[lane].number, LAG_LIMIT) then return false; endif;
    endif;
    for half: half_t do
      if closed[lane][half] then
        if !near(number, half_number[lane][half], LAG_LIMIT) then return false; endif;
      endif;
    endfor;
    if burst_age[lane] != 0 then
      if !near(number, burst_number[lane], LAG_LIMIT) then return false; endif;
    endif;
    if accumulated_beats[lane] != 0 then
      if !near(number, accumulated_number[lane], LAG_LIMIT) then return false; endif;
    endif;
  endfor;
  return true;
end;

-- numbers are kept relative to lane 0's next end-of-slice number

procedure normalise();
var offset: number_t;
begin
  offset := source[0];
  if offset != 0 then
    if running then expected := shifted_number(expected, offset); endif;
    if !isundefined(start_low) then start_low := shifted_number(start_low, offset); endif;
    if !isundefined(start_candidate) then start_candidate := shifted_number(start_candidate, offset); endif;
    if copy_active then copy_number := shifted_number(copy_number, offset); endif;
    if draining then drain_target := shifted_number(drain_target, offset); endif;
    for lane: lane_t do
      source[lane] := shifted_number(source[lane], offset);
      if !isundefined(join_number[lane]) then
        join_number[lane] := shifted_number(join_number[lane], offset);
      endif;
      for i: 0..QUEUE_DEPTH-1 do
        if i < queue_count[lane] then
          queue[lane][i].number := shifted_number(queue[lane][i].number, offset);
        endif;
      endfor;
      if port_close[lane].valid then
        port_close[lane].number := shifted_number(port_close[lane].number, offset);
      endif;
      if landing_close[lane].valid then
        landing_close[lane].number := shifted_number(landing_close[lane].number, offset);
      endif;
      for half: half_t do
        if closed[lane][half] then
          half_number[lane][half] := shifted_number(half_number[lane][half], offset);
        endif;
      endfor;
      if burst_age[lane] != 0 then
        burst_number[lane] := shifted_number(burst_number[lane], offset);
      endif;
      if accumulated_beats[lane] != 0 then
        accumulated_number[lane] := shifted_number(accumulated_number[lane], offset);
      endif;
    endfor;
  endif;
end;

-- owners of a closed half: a close on its way, a queue entry, a copy, a release on its way, or the clear

function references(lane: lane_t; half: half_t): 0..16;
var count: 0..16;
begin
  count := 0;
  if port_close[lane].valid then
    if !port_close[lane].nohalf & port_close[lane].half = half then count := count + 1; endif;
  endif;
  if landing_close[lane].valid then
    if !landing_close[lane].nohalf & landing_close[lane].half = half then count := count + 1; endif;
  endif;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count[lane] then
      if !queue[lane][i].nohalf & queue[lane][i].half = half then count := count + 1; endif;
    endif;
  endfor;
  if copy_busy[lane] then
    if copy_busy_half[lane] = half then count := count + 1; endif;
  endif;
  if release_pending[lane][half] then count := count + 1; endif;
  if seq_release[lane].valid then
    if seq_release[lane].half = half then count := count + 1; endif;
  endif;
  if port_release[lane].valid then
    if port_release[lane].half = half then count := count + 1; endif;
  endif;
  if closed[lane][half] & !half_kept[lane][half] then count := count + 1; endif;
  return count;
end;

function drained(): boolean;
begin
  return forall lane: lane_t do
           queue_count[lane] = 0 & !port_close[lane].valid & !landing_close[lane].valid
           & forall half: half_t do !closed[lane][half] endforall
         endforall;
end;

-- environment limits

procedure update_limits();
begin
  for lane: lane_t do
    -- a lane delivers no word in its first cycle out of reset, while its open half is still being cleared
    may_end[lane] := lane_active[lane]
                     & (forall half: half_t do closed[lane][half] | half_kept[lane][half] endforall);
    if draining then
      may_end[lane] := may_end[lane] & difference(source[lane], drain_target) < 0;
      may_lose[lane] := false;
    else
      may_end[lane] := may_end[lane] & within_lag(source[lane]);
      may_lose[lane] := within_lag(next_number(source[lane]));
    endif;
  endfor;
end;

function may_toggle(lane: lane_t): boolean;
begin
  if lane_enable[lane] then
    return lane = DISABLE_LANE & disables < DISABLE_LIMIT;
  endif;
  -- a lane is enabled again only once its reset has reached the sorter and its closes have landed
  return !cfg_lane_enable[lane] & !lane_active[lane]
         & !port_close[lane].valid & !landing_close[lane].valid;
end;

function action_allowed(lane: lane_t; action: action_t): boolean;
begin
  -- a draining lane ends its copy at once, then sends up to the target
  if draining then
    if copy_reading[lane] then
      return action = COPY_LAST;
    elsif may_end[lane] then
      return action = END_WORD;
    else
      return action = IDLE;
    endif;
  endif;
  switch action
  case IDLE: return true;
  case END_WORD: return may_end[lane];
  case LOST_END: return lane = LOSS_LANE & may_lose[lane];
  case ENABLE_TOGGLE: return may_toggle(lane);
  case COPY_LAST: return copy_reading[lane];
  endswitch;
end;

startstate
begin
  for lane: lane_t do
    lane_enable[lane] := false;
    cfg_lane_enable[lane] := false;
    lane_active[lane] := false;
    source[lane] := 0;
    sorter_aligned[lane] := false;
    last_half[lane] := 1;
    for half: half_t do
      closed[lane][half] := false;
      half_kept[lane][half] := false;
      undefine half_number[lane][half];
      undefine half_hits[lane][half];
      undefine half_beats_sent[lane][half];
      release_pending[lane][half] := false;
    endfor;
    clear_close(port_close[lane]);
    clear_close(landing_close[lane]);
    clear_command(port_beats[lane]);
    clear_command(port_copy[lane]);
    clear_command(port_release[lane]);
    clear_command(seq_beats[lane]);
    clear_command(seq_copy[lane]);
    clear_command(seq_release[lane]);
    burst_age[lane] := 0;
    undefine burst_half[lane];
    undefine burst_number[lane];
    copy_reading[lane] := false;
    undefine copy_read_half[lane];
    accumulated_beats[lane] := 0;
    undefine accumulated_number[lane];
    lane_pending[lane] := false;
    copy_done[lane] := false;
    aligned[lane] := false;
    undefine join_number[lane];
    taking_part[lane] := false;
    queue_count[lane] := 0;
    undefine queue[lane];
    beats_state[lane] := NO_BEATS;
    copy_busy[lane] := false;
    undefine copy_busy_half[lane];
    start_enables[lane] := false;
  endfor;
  undefine evaluated_members;
  disables := 0;
  commit_pending := false;
  valid_4 := false;
  decision_valid := false;
  undefine decision_selected;
  copy_active := false;
  undefine copy_number;
  running := false;
  undefine expected;
  evaluating := false;
  decided_waiting := false;
  undefine decided_selected;
  commit_grant := false;
  start_armed[0] := false;
  start_armed[1] := false;
  start_low_valid := false;
  undefine start_low;
  undefine start_candidate;
  draining := false;
  undefine drain_target;
  undefine stall;
  update_limits();
end;

-- one rule firing is one clk_core cycle, with that cycle's inputs as parameters
ruleset action_0: action_t; action_1: action_t; selected: boolean; finish: boolean; commit: boolean do
rule "clock"
  action_allowed(0, action_0) & action_allowed(1, action_1)
  & (disables + (action_0 = ENABLE_TOGGLE & lane_enable[0] ? 1 : 0)
     + (action_1 = ENABLE_TOGGLE & lane_enable[1] ? 1 : 0) <= DISABLE_LIMIT)
  & (!selected | valid_4)
  & ((finish = (copy_active & forall lane: lane_t do !lane_pending[lane] endforall)) | (!finish & !draining))
  & (!commit | (COMMITS & !commit_pending))
==>
var
  action: array [lane_t] of action_t;

  close: array [lane_t] of close_t;
  done_now: array [lane_t] of boolean;
  lane_accumulated: array [lane_t] of boolean;
  head: array [lane_t] of entry_t;
  head_current: array [lane_t] of boolean;
  head_ahead: array [lane_t] of boolean;
  head_behind: array [lane_t] of boolean;
  enabled_aligned: array [lane_t] of boolean;
  join_reached: array [lane_t] of boolean;
  member: array [lane_t] of boolean;
  decided_lanes: array [lane_t] of boolean;
  accumulated_now: array [lane_t] of boolean;
  part_ready: array [lane_t] of boolean;
  realign: array [lane_t] of boolean;
  any_enabled: boolean;
  any_taking: boolean;
  any_realign: boolean;
  any_beats_busy: boolean;
  stopping: boolean;
  collect: boolean;
  start_ready: boolean;
  start: boolean;
  pre_start: boolean;
  same_enables: boolean;
  evaluate: boolean;
  decide: boolean;
  selected_now: boolean;
  copy_start: boolean;

  grant: array [lane_t] of boolean;
  behind_release: array [lane_t] of boolean;
  copy_request: array [lane_t] of boolean;
  copy_hits: array [lane_t] of boolean;
  pop: boolean;
  push: boolean;
  release_set: array [half_t] of boolean;
  release_send: array [lane_t] of command_t;
  count_after_pop: count_t;
  count_next: count_t;
  nohalf_after_pop: count_t;
  queue_room: boolean;
  after_pop: array [0..QUEUE_DEPTH-1] of entry_t;

  release_hit: array [lane_t] of array [half_t] of boolean;
  sorter_close: array [lane_t] of close_t;
  open_half: half_t;
  lane_end: array [lane_t] of boolean;
  reading: boolean;
  commit_ready: boolean;
  pop_seen: array [lane_t] of boolean;
  freed: array [lane_t] of boolean;
begin
  action[0] := action_0;
  action[1] := action_1;

  -- sequencer view of the expected slice
  any_enabled := false;
  any_taking := false;
  any_beats_busy := false;
  for lane: lane_t do
    close[lane] := landing_close[lane];
    done_now[lane] := copy_done[lane];
    lane_accumulated[lane] := burst_age[lane] = BURST_LENGTH;
    head[lane] := queue[lane][0];
    head_current[lane] := false;
    head_ahead[lane] := false;
    head_behind[lane] := false;
    if running & queue_count[lane] != 0 then
      head_current[lane] := head[lane].number = expected;
      head_ahead[lane] := difference(head[lane].number, expected) > 0;
      head_behind[lane] := difference(head[lane].number, expected) < 0;
    endif;
    enabled_aligned[lane] := lane_enable[lane] & aligned[lane];
    join_reached[lane] := false;
    if running & aligned[lane] & !taking_part[lane] then
      join_reached[lane] := difference(expected, join_number[lane]) >= 0;
    endif;
    member[lane] := beats_state[lane] = GRANTED | beats_state[lane] = ACCUMULATED
                    | (enabled_aligned[lane] & (taking_part[lane] | join_reached[lane]));
    accumulated_now[lane] := beats_state[lane] = ACCUMULATED
                             | (beats_state[lane] = GRANTED & lane_accumulated[lane]);
    part_ready[lane] := !member[lane]
                        | (head_ahead[lane] & FAULT != 2)
                        | (head_current[lane] & (head[lane].nohalf | accumulated_now[lane]));
    any_enabled := any_enabled | lane_enable[lane];
    any_taking := any_taking | (enabled_aligned[lane] & (taking_part[lane] | join_reached[lane]));
    any_beats_busy := any_beats_busy | beats_state[lane] = GRANTED | beats_state[lane] = ACCUMULATED;
  endfor;

  stopping := !any_enabled | (running & !any_taking);
  collect := running & !evaluating & !decided_waiting;

  -- start, one past the highest aligned number
  start_ready := !running & any_enabled
                 & (forall lane: lane_t do !lane_enable[lane] | aligned[lane] endforall)
                 & (!START_AFTER_BEATS | forall lane: lane_t do beats_state[lane] != ABANDONED endforall);
  same_enables := forall lane: lane_t do start_enables[lane] = lane_enable[lane] endforall;
  start := start_ready & start_armed[0] & start_armed[1] & same_enables;
  pre_start := !running & !start;
  any_realign := false;
  for lane: lane_t do
    realign[lane] := false;
    if close[lane].valid & lane_enable[lane] then
      realign[lane] := close[lane].first | (aligned[lane] & pre_start);
    endif;
    any_realign := any_realign | realign[lane];
  endfor;

  -- evaluation and decision
  evaluate := collect & !stopping & (exists lane: lane_t do member[lane] endexists)
              & (forall lane: lane_t do part_ready[lane] endforall);
  decide := false;
  if running & !stopping then
    if evaluating & decision_valid then
      decide := !decision_selected | !copy_active;
    endif;
    if decided_waiting & !copy_active then
      decide := true;
    endif;
  endif;
  selected_now := false;
  if decide then
    selected_now := decided_waiting ? decided_selected : decision_selected;
  endif;
  copy_start := decide & selected_now;

  for lane: lane_t do
    decided_lanes[lane] := false;
    if FAULT = 1 then
      decided_lanes[lane] := member[lane];
    elsif evaluating | decided_waiting then
      decided_lanes[lane] := evaluated_members[lane];
    endif;
  endfor;

  -- the compare reads exactly the beats of the slice's parts
  if evaluate then
    for lane: lane_t do
      if member[lane] & head_current[lane] & !head[lane].nohalf then
        assert accumulated_beats[lane] = 4 & accumulated_number[lane] = expected
          "the evaluation misses beats of a part of the slice";
      else
        assert accumulated_beats[lane] = 0 "the evaluation counts beats of a lane outside the slice";
      endif;
    endfor;
  endif;

  -- per lane events and the close queues
  for lane: lane_t do
    grant[lane] := collect & !(commit_pending & !any_beats_busy) & member[lane]
                   & beats_state[lane] = NO_BEATS & head_current[lane] & !head[lane].nohalf;
    behind_release[lane] := running & beats_state[lane] = NO_BEATS & head_behind[lane];
    copy_request[lane] := decide & selected_now & decided_lanes[lane] & head_current[lane] & !head[lane].nohalf;
    copy_hits[lane] := copy_request[lane] & head[lane].hits;

    for half: half_t do release_set[half] := false; endfor;
    pop := false;

    if behind_release[lane] then
      pop := true;
      if !head[lane].nohalf then release_set[head[lane].half] := true; endif;
    endif;

    -- a half with no hits sends no last word, so it is released with its copy request
    if decide & decided_lanes[lane] & head_current[lane] then
      assert !pop "two pops in one cycle";
      assert head[lane].nohalf | beats_state[lane] = ACCUMULATED "a part is decided without its beats";
      if !head[lane].nohalf then
        assert closed[lane][head[lane].half] & half_number[lane][head[lane].half] = expected
          "a decided part names a half that holds another slice";
      endif;
      pop := true;
      if !copy_hits[lane] & !head[lane].nohalf then
        release_set[head[lane].half] := true;
      endif;
    endif;

    if (beats_state[lane] = ABANDONED | (beats_state[lane] = GRANTED & stopping)) & lane_accumulated[lane] then
      assert !pop "two pops in one cycle";
      pop := true;
      release_set[head[lane].half] := true;
    endif;
    if stopping & beats_state[lane] = ACCUMULATED then
      assert !pop "two pops in one cycle";
      pop := true;
      release_set[head[lane].half] := true;
    endif;

    pop_seen[lane] := pop;
    count_after_pop := queue_count[lane] - (pop ? 1 : 0);
    for i: 0..QUEUE_DEPTH-1 do
      if !pop then
        after_pop[i] := queue[lane][i];
      elsif i < QUEUE_DEPTH - 1 then
        after_pop[i] := queue[lane][i+1];
      else
        undefine after_pop[i];
      endif;
    endfor;

    -- two entries stay free for the lane's two halves
    nohalf_after_pop := 0;
    for i: 0..QUEUE_DEPTH-1 do
      if i < count_after_pop then
        if after_pop[i].nohalf then nohalf_after_pop := nohalf_after_pop + 1; endif;
      endif;
    endfor;
    queue_room := count_after_pop != QUEUE_DEPTH;
    if close[lane].valid then
      if close[lane].nohalf & nohalf_after_pop >= NOHALF_DEPTH then
        queue_room := false;
      endif;
    endif;

    -- an arriving close, which before the start only moves the lane's alignment
    push := false;
    if close[lane].valid then
      if !realign[lane] & lane_enable[lane] & aligned[lane] & queue_room then
        push := true;
      elsif !close[lane].nohalf then
        assert !release_set[close[lane].half] "a close and another release of one half";
        release_set[close[lane].half] := true;
      endif;
    endif;

    count_next := count_after_pop + (push ? 1 : 0);
    if push then
      after_pop[count_after_pop].number := close[lane].number;
      after_pop[count_after_pop].nohalf := close[lane].nohalf;
      after_pop[count_after_pop].hits := close[lane].hits;
      if close[lane].nohalf then
        undefine after_pop[count_after_pop].half;
      else
        after_pop[count_after_pop].half := close[lane].half;
      endif;
    endif;

    -- a disabled lane keeps only a head whose beats are on the way
    if !lane_enable[lane] then
      for i: 0..QUEUE_DEPTH-1 do
        if i < count_after_pop then
          if (i != 0 | beats_state[lane] = NO_BEATS | pop) & !after_pop[i].nohalf then
            assert !release_set[after_pop[i].half] "a flushed entry and another release of one half";
            release_set[after_pop[i].half] := true;
          endif;
        endif;
      endfor;
      if beats_state[lane] != NO_BEATS & !pop & count_after_pop != 0 then
        count_next := 1;
      else
        count_next := 0;
      endif;
    endif;

    if done_now[lane] & copy_busy[lane] then
      assert !release_set[copy_busy_half[lane]] "a copy end and another release of one half";
      release_set[copy_busy_half[lane]] := true;
    endif;

    for i: 0..QUEUE_DEPTH-1 do
      if i < count_next then
        queue[lane][i] := after_pop[i];
      else
        undefine queue[lane][i];
      endif;
    endfor;
    queue_count[lane] := count_next;

    -- one release a cycle, half 0 first
    clear_command(release_send[lane]);
    if release_pending[lane][0] then
      release_send[lane].valid := true;
      release_send[lane].half := 0;
    elsif release_pending[lane][1] then
      release_send[lane].valid := true;
      release_send[lane].half := 1;
    endif;
    for half: half_t do
      if release_set[half] then
        assert !release_pending[lane][half] "a half released twice";
      endif;
      release_pending[lane][half] := (release_pending[lane][half]
                                       & !(release_send[lane].valid & release_send[lane].half = half))
                                     | release_set[half];
    endfor;
  endfor;

  -- partition, the port's commands in this cycle
  for lane: lane_t do
    for half: half_t do
      release_hit[lane][half] := false;
    endfor;
    if port_release[lane].valid then
      assert closed[lane][port_release[lane].half] "release of a half that is not closed";
      assert !(copy_reading[lane] & copy_read_half[lane] = port_release[lane].half) "release of a half during its copy";
      release_hit[lane][port_release[lane].half] := true;
    endif;

    if port_beats[lane].valid then
      assert burst_age[lane] = 0 "beats requested during a burst";
      assert closed[lane][port_beats[lane].half] "beats requested from a half that is not closed";
    elsif burst_age[lane] >= 1 & burst_age[lane] <= 3 then
      assert closed[lane][burst_half[lane]] "a half was released during its beats";
      assert half_number[lane][burst_half[lane]] = burst_number[lane] "a half changed during its beats";
    endif;

    if port_copy[lane].valid then
      assert !copy_reading[lane] "copy requested during a copy";
      assert closed[lane][port_copy[lane].half] "copy requested from a half that is not closed";
      assert half_beats_sent[lane][port_copy[lane].half] "copy requested before the beats";
    endif;
    if copy_reading[lane] then
      assert closed[lane][copy_read_half[lane]] "a half was released during its copy";
    endif;

    -- end-of-slice word at the head of the FIFO
    clear_close(sorter_close[lane]);
    if action[lane] = END_WORD then
      if closed[lane][1 - last_half[lane]] then
        open_half := last_half[lane];
      else
        open_half := 1 - last_half[lane];
      endif;
      sorter_close[lane].valid := true;
      sorter_close[lane].number := source[lane];
      sorter_close[lane].first := !sorter_aligned[lane];
      sorter_close[lane].nohalf := closed[lane][open_half];
      sorter_close[lane].hits := false;
      -- half 0 always holds hits and half 1 none, so both ends of a copy are reached
      if !closed[lane][open_half] then
        sorter_close[lane].half := open_half;
        sorter_close[lane].hits := open_half = 0 & sorter_aligned[lane];
      endif;
    endif;

    lane_end[lane] := action[lane] = COPY_LAST;
    if lane_end[lane] then
      assert lane_pending[lane] "last word of a copy that the builder does not wait for";
    endif;
  endfor;

  -- coincidence engine, with the accumulator cleared after each compare and while the sequencer waits
  for lane: lane_t do
    if valid_4 | !running then
      accumulated_beats[lane] := 0;
      undefine accumulated_number[lane];
    elsif burst_age[lane] >= 4 & burst_age[lane] <= 7 then
      if accumulated_beats[lane] = 0 then
        accumulated_number[lane] := burst_number[lane];
      else
        assert accumulated_number[lane] = burst_number[lane] & accumulated_beats[lane] < 4
          "the accumulator mixes two parts of a lane";
      endif;
      accumulated_beats[lane] := accumulated_beats[lane] + 1;
    endif;
  endfor;
  -- partition, next state
  for lane: lane_t do
    freed[lane] := exists half: half_t do closed[lane][half] & !half_kept[lane][half] endexists;
    for half: half_t do
      if !half_kept[lane][half] then
        if sorter_close[lane].valid & !sorter_close[lane].nohalf then
          assert sorter_close[lane].half != half "close into a half that is being cleared";
        endif;
        closed[lane][half] := false;
        undefine half_number[lane][half];
        undefine half_hits[lane][half];
        undefine half_beats_sent[lane][half];
      endif;
      half_kept[lane][half] := !release_hit[lane][half] & (closed[lane][half] | lane_active[lane]);
    endfor;
    if sorter_close[lane].valid then
      if !sorter_close[lane].nohalf then
        closed[lane][sorter_close[lane].half] := true;
        half_number[lane][sorter_close[lane].half] := sorter_close[lane].number;
        half_hits[lane][sorter_close[lane].half] := sorter_close[lane].hits;
        half_beats_sent[lane][sorter_close[lane].half] := false;
        last_half[lane] := sorter_close[lane].half;
      endif;
      sorter_aligned[lane] := true;
    endif;
    if action[lane] = END_WORD | action[lane] = LOST_END then
      source[lane] := next_number(source[lane]);
    endif;

    -- beat burst and its way up to lane_accumulated
    if port_beats[lane].valid then
      half_beats_sent[lane][port_beats[lane].half] := true;
      burst_age[lane] := 1;
      burst_half[lane] := port_beats[lane].half;
      burst_number[lane] := half_number[lane][port_beats[lane].half];
    elsif burst_age[lane] = BURST_LENGTH then
      burst_age[lane] := 0;
      undefine burst_half[lane];
      undefine burst_number[lane];
    elsif burst_age[lane] != 0 then
      burst_age[lane] := burst_age[lane] + 1;
    endif;

    -- read-out, from the copy command to the last word at the builder
    reading := copy_reading[lane] & !lane_end[lane];
    if port_copy[lane].valid then
      if half_hits[lane][port_copy[lane].half] then
        reading := true;
        copy_read_half[lane] := port_copy[lane].half;
      endif;
    endif;
    copy_reading[lane] := reading;
    if !reading then
      undefine copy_read_half[lane];
    endif;
  endfor;

  -- output builder
  for lane: lane_t do
    copy_done[lane] := (copy_start & !copy_hits[lane]) | lane_end[lane];
    if copy_start then
      lane_pending[lane] := copy_hits[lane];
    elsif lane_end[lane] then
      lane_pending[lane] := false;
    endif;
  endfor;
  if copy_start then
    assert !copy_active "copy started while another is active";
    copy_active := true;
    copy_number := expected;
  elsif finish then
    copy_active := false;
    undefine copy_number;
  endif;

  -- sequencer, per lane state
  for lane: lane_t do
    if realign[lane] then
      join_number[lane] := next_number(close[lane].number);
    endif;

    taking_part[lane] := running & enabled_aligned[lane] & !realign[lane]
                         & (taking_part[lane] | join_reached[lane]);

    if grant[lane] then
      beats_state[lane] := GRANTED;
    elsif beats_state[lane] = GRANTED & lane_accumulated[lane] then
      beats_state[lane] := stopping ? NO_BEATS : ACCUMULATED;
    elsif beats_state[lane] = GRANTED & stopping then
      beats_state[lane] := ABANDONED;
    elsif beats_state[lane] = ABANDONED & lane_accumulated[lane] then
      beats_state[lane] := NO_BEATS;
    elsif beats_state[lane] = ACCUMULATED & (stopping | (decide & decided_lanes[lane])) then
      beats_state[lane] := NO_BEATS;
    endif;

    if copy_hits[lane] then
      copy_busy[lane] := true;
      copy_busy_half[lane] := head[lane].half;
    elsif done_now[lane] then
      copy_busy[lane] := false;
      undefine copy_busy_half[lane];
    endif;
  endfor;

  -- evaluation state
  if stopping | decide then
    evaluating := false;
    decided_waiting := false;
    undefine decided_selected;
    undefine evaluated_members;
  elsif evaluate then
    evaluating := true;
    evaluated_members := member;
  elsif evaluating & decision_valid then
    evaluating := false;
    decided_waiting := true;
    decided_selected := decision_selected;
  endif;
  decision_valid := valid_4;
  if valid_4 then
    decision_selected := selected;
  else
    undefine decision_selected;
  endif;
  valid_4 := evaluate;

  -- registers between the sequencer and the partitions
  for lane: lane_t do
    landing_close[lane] := port_close[lane];
    port_close[lane] := sorter_close[lane];
    port_beats[lane] := seq_beats[lane];
    port_copy[lane] := seq_copy[lane];
    port_release[lane] := seq_release[lane];
    clear_command(seq_beats[lane]);
    if grant[lane] then
      seq_beats[lane].valid := true;
      seq_beats[lane].half := head[lane].half;
    endif;
    clear_command(seq_copy[lane]);
    if copy_request[lane] then
      seq_copy[lane].valid := true;
      seq_copy[lane].half := head[lane].half;
    endif;
    seq_release[lane] := release_send[lane];

    -- the lane reset follows the enable through two registers
    lane_active[lane] := cfg_lane_enable[lane];
    cfg_lane_enable[lane] := lane_enable[lane];
    if !lane_active[lane] then
      sorter_aligned[lane] := false;
      last_half[lane] := 1;
    endif;
  endfor;

  -- start registers, the highest number taking two cycles
  if start_low_valid & !isundefined(start_low) then
    start_candidate := start_low;
  else
    undefine start_candidate;
  endif;
  start_low_valid := exists lane: lane_t do lane_enable[lane] endexists;
  undefine start_low;
  if start_ready then
    if !lane_enable[0] then
      start_low := join_number[1];
    elsif !lane_enable[1] then
      start_low := join_number[0];
    elsif difference(join_number[1], join_number[0]) > 0 then
      start_low := join_number[1];
    else
      start_low := join_number[0];
    endif;
  endif;
  start_armed[1] := start_armed[0] & start_ready & same_enables & !any_realign;
  start_armed[0] := start_ready & !any_realign;
  start_enables := lane_enable;

  -- the configuration drops a pending commit once it sees the grant
  commit_ready := commit_pending & (!running | collect) & !any_beats_busy;
  if commit_pending then
    commit_pending := !commit_grant;
  elsif commit then
    commit_pending := true;
  endif;
  commit_grant := commit_ready;

  if stopping then
    running := false;
    undefine expected;
  elsif start then
    running := true;
    expected := start_candidate;
  elsif decide then
    expected := next_number(expected);
  endif;

  for lane: lane_t do
    if !lane_enable[lane] then
      aligned[lane] := false;
    elsif realign[lane] then
      aligned[lane] := true;
    endif;
    if !aligned[lane] | taking_part[lane] then
      undefine join_number[lane];
    endif;
  endfor;

  -- lane enables written during this cycle
  for lane: lane_t do
    if action[lane] = ENABLE_TOGGLE then
      if lane_enable[lane] then
        disables := disables + 1;
      endif;
      lane_enable[lane] := !lane_enable[lane];
    endif;
  endfor;

  -- while draining, every cycle without a step forward counts toward STALL_LIMIT
  if draining then
    if drained() then
      stall := 0;
    elsif action_0 = END_WORD | action_1 = END_WORD | decide
          | (exists lane: lane_t do close[lane].valid | pop_seen[lane] | freed[lane] endexists) then
      stall := 0;
    else
      assert stall < STALL_LIMIT - 1 "the sequencer makes no progress after the lanes stop";
      stall := stall + 1;
    endif;
  endif;

  normalise();
  update_limits();
end;
endruleset;

-- the lanes stop, each after one more end-of-slice than the newest sent, so that every slice can close
rule "lanes stop"
  !draining
  & forall lane: lane_t do
      !port_close[lane].valid & !landing_close[lane].valid & burst_age[lane] = 0
      & !seq_beats[lane].valid & !port_beats[lane].valid & !seq_copy[lane].valid & !port_copy[lane].valid
    endforall
==>
begin
  draining := true;
  stall := 0;
  if difference(source[1], source[0]) > 0 then
    drain_target := next_number(source[1]);
  else
    drain_target := next_number(source[0]);
  endif;
  update_limits();
end;

-- properties

invariant "every closed half has exactly one owner"
  forall lane: lane_t do forall half: half_t do
    references(lane, half) = (closed[lane][half] ? 1 : 0)
  endforall endforall;


