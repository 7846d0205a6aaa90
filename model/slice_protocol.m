const
  LANES: 2;
  HALVES: 2;
  QUEUE_DEPTH: 3;
  NOHALF_DEPTH: QUEUE_DEPTH - 2;
  UP_DEPTH: 1;
  DOWN_DEPTH: 4;
  MODULUS: 16;
  HALF_RANGE: 8;
  -- lane 1 reaches the queue's drop at a lag of 3, and lane 0 is held to 2 to keep the run short
  LAG_LIMIT: 3;
  OTHER_LAG_LIMIT: 2;
  DRIFT_LIMIT: 0;
  LOSS_LANE: 1;
  DISABLE_LIMIT: 1;

  -- 0 is the design, 1 is the fault run of make model that treats no head ahead of the
  -- expected number as a missing part (the lost end-of-slice rule removed)
  FAULT: 0;

type
  lane_t: 0..LANES-1;
  half_t: 0..HALVES-1;
  number_t: 0..MODULUS-1;
  difference_t: -HALF_RANGE..HALF_RANGE-1;

  half_state_t: enum { FREE, CLOSED };
  up_kind_t: enum { CLOSE, BEATS_END, COPY_END };
  down_kind_t: enum { BEATS, COPY, RELEASE };
  beats_state_t: enum { NO_BEATS, GRANTED, ACCUMULATED, ABANDONED };

  up_message_t: record
    kind: up_kind_t;
    number: number_t;
    half: half_t;
    nohalf: boolean;
    first: boolean;
    hits: boolean;
  end;

  down_message_t: record
    kind: down_kind_t;
    half: half_t;
  end;

  entry_t: record
    number: number_t;
    half: half_t;
    nohalf: boolean;
    hits: boolean;
  end;

  read_state_t: record
    busy: boolean;
    half: half_t;
  end;

  copy_state_t: record
    busy: boolean;
    half: half_t;
    number: number_t;
  end;

var
  -- partition
  half_state: array [lane_t] of array [half_t] of half_state_t;
  half_number: array [lane_t] of array [half_t] of number_t;
  half_hits: array [lane_t] of array [half_t] of boolean;
  half_beats_sent: array [lane_t] of array [half_t] of boolean;
  lane_in_reset: array [lane_t] of boolean;
  need_first: array [lane_t] of boolean;
  source_number: array [lane_t] of number_t;
  copy_read: array [lane_t] of read_state_t;

  -- registered buses
  up_count: array [lane_t] of 0..UP_DEPTH;
  up_queue: array [lane_t] of array [0..UP_DEPTH-1] of up_message_t;
  down_count: array [lane_t] of 0..DOWN_DEPTH;
  down_queue: array [lane_t] of array [0..DOWN_DEPTH-1] of down_message_t;

  -- configuration
  lane_enable: array [lane_t] of boolean;

  -- sequencer
  running: boolean;
  expected: number_t;
  aligned: array [lane_t] of boolean;
  join_number: array [lane_t] of number_t;
  taking_part: array [lane_t] of boolean;
  close_count: array [lane_t] of 0..QUEUE_DEPTH;
  close_queue: array [lane_t] of array [0..QUEUE_DEPTH-1] of entry_t;
  beats_state: array [lane_t] of beats_state_t;
  copy_state: array [lane_t] of copy_state_t;

  -- observers
  delivered: array [lane_t] of array [number_t] of boolean;
  unanchored: array [lane_t] of boolean;
  disables: 0..DISABLE_LIMIT;

function difference(a: number_t; b: number_t): difference_t;
begin
  return (a - b + MODULUS + HALF_RANGE) % MODULUS - HALF_RANGE;
end;

function next_number(a: number_t): number_t;
begin
  return (a + 1) % MODULUS;
end;

-- bus helpers

procedure send_up(lane: lane_t; kind: up_kind_t; number: number_t; half: half_t;
                  nohalf: boolean; first: boolean; hits: boolean);
begin
  assert up_count[lane] < UP_DEPTH "close bus overflow";
  alias slot: up_queue[lane][up_count[lane]] do
    slot.kind := kind;
    slot.number := number;
    if nohalf then
      undefine slot.half;
    else
      slot.half := half;
    endif;
    slot.nohalf := nohalf;
    slot.first := first;
    slot.hits := hits;
  endalias;
  up_count[lane] := up_count[lane] + 1;
end;

procedure pop_up(lane: lane_t);
begin
  for i: 0..UP_DEPTH-1 do
    if i < UP_DEPTH-1 then
      up_queue[lane][i] := up_queue[lane][i+1];
    endif;
  endfor;
  undefine up_queue[lane][UP_DEPTH-1];
  up_count[lane] := up_count[lane] - 1;
end;

procedure send_down(lane: lane_t; kind: down_kind_t; half: half_t);
begin
  assert down_count[lane] < DOWN_DEPTH "command bus overflow";
  down_queue[lane][down_count[lane]].kind := kind;
  down_queue[lane][down_count[lane]].half := half;
  down_count[lane] := down_count[lane] + 1;
end;

procedure pop_down(lane: lane_t);
begin
  for i: 0..DOWN_DEPTH-2 do
    down_queue[lane][i] := down_queue[lane][i+1];
  endfor;
  undefine down_queue[lane][DOWN_DEPTH-1];
  down_count[lane] := down_count[lane] - 1;
end;

-- close queue helpers

procedure push_close(lane: lane_t; message: up_message_t);
begin
  alias slot: close_queue[lane][close_count[lane]] do
    slot.number := message.number;
    slot.nohalf := message.nohalf;
    slot.hits := message.hits;
    if !message.nohalf then
      slot.half := message.half;
    endif;
  endalias;
  close_count[lane] := close_count[lane] + 1;
end;

procedure pop_close(lane: lane_t);
begin
  delivered[lane][close_queue[lane][0].number] := false;
  for i: 0..QUEUE_DEPTH-2 do
    close_queue[lane][i] := close_queue[lane][i+1];
  endfor;
  undefine close_queue[lane][QUEUE_DEPTH-1];
  close_count[lane] := close_count[lane] - 1;
end;

function nohalf_entries(lane: lane_t): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < close_count[lane] then
      if close_queue[lane][i].nohalf then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

procedure release_head(lane: lane_t);
begin
  if !close_queue[lane][0].nohalf then
    send_down(lane, RELEASE, close_queue[lane][0].half);
  endif;
  pop_close(lane);
end;

-- participation

function member(lane: lane_t): boolean;
begin
  if beats_state[lane] = GRANTED | beats_state[lane] = ACCUMULATED then
    return true;
  endif;
  return lane_enable[lane] & aligned[lane] & taking_part[lane];
end;

-- the join number is dropped once used, because a number held for 2^15 slices aliases

procedure update_taking_part();
begin
  for lane: lane_t do
    if aligned[lane] & !taking_part[lane] then
      if difference(expected, join_number[lane]) >= 0 then
        taking_part[lane] := true;
        undefine join_number[lane];
      endif;
    endif;
  endfor;
end;

function part_ready(lane: lane_t): boolean;
begin
  if !member(lane) then
    return true;
  endif;
  if close_count[lane] = 0 then
    return false;
  endif;
  if FAULT != 1 & difference(close_queue[lane][0].number, expected) > 0 then
    return true;
  endif;
  return close_queue[lane][0].number = expected
         & (close_queue[lane][0].nohalf | beats_state[lane] = ACCUMULATED);
end;

function copy_idle(): boolean;
begin
  return forall lane: lane_t do !copy_state[lane].busy endforall;
end;

-- ownership count

function references(lane: lane_t; half: half_t): 0..16;
var count: 0..16;
begin
  count := 0;
  for i: 0..UP_DEPTH-1 do
    if i < up_count[lane] then
      if up_queue[lane][i].kind = CLOSE & !up_queue[lane][i].nohalf & up_queue[lane][i].half = half then
        count := count + 1;
      endif;
    endif;
  endfor;
  for i: 0..QUEUE_DEPTH-1 do
    if i < close_count[lane] then
      if !close_queue[lane][i].nohalf & close_queue[lane][i].half = half then
        count := count + 1;
      endif;
    endif;
  endfor;
  if copy_state[lane].busy & copy_state[lane].half = half then
    count := count + 1;
  endif;
  for i: 0..DOWN_DEPTH-1 do
    if i < down_count[lane] then
      if down_queue[lane][i].kind = RELEASE & down_queue[lane][i].half = half then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- numbers still held anywhere must stay within LAG_LIMIT of a new end-of-slice

function in_window(number: number_t; held: number_t; limit: 0..HALF_RANGE-1): boolean;
begin
  return difference(number, held) <= limit & difference(number, held) > -HALF_RANGE;
end;

function within_lag(number: number_t; drift: 0..HALF_RANGE-1; lag: 0..HALF_RANGE-1): boolean;
begin
  if running & !in_window(number, expected, lag) then
    return false;
  endif;
  for lane: lane_t do
    if !in_window(number, source_number[lane], drift) then
      return false;
    endif;
    if aligned[lane] & !taking_part[lane] & !in_window(number, join_number[lane], lag) then
      return false;
    endif;
    for i: 0..QUEUE_DEPTH-1 do
      if i < close_count[lane] then
        if !in_window(number, close_queue[lane][i].number, lag) then
          return false;
        endif;
      endif;
    endfor;
    for i: 0..UP_DEPTH-1 do
      if i < up_count[lane] then
        if up_queue[lane][i].kind = CLOSE & !in_window(number, up_queue[lane][i].number, lag) then
          return false;
        endif;
      endif;
    endfor;
    for half: half_t do
      if half_state[lane][half] = CLOSED & !in_window(number, half_number[lane][half], lag) then
        return false;
      endif;
    endfor;
    if copy_state[lane].busy & !in_window(number, copy_state[lane].number, lag) then
      return false;
    endif;
  endfor;
  return true;
end;

-- a lane sends its next end-of-slice, or skips one lost at a full FIFO and sends the one after
function may_send(lane: lane_t; skip: boolean): boolean;
var number: number_t;
begin
  if lane_in_reset[lane] | up_count[lane] >= UP_DEPTH then
    return false;
  endif;
  number := source_number[lane];
  if skip then
    if lane != LOSS_LANE | need_first[lane] then
      return false;
    endif;
    number := next_number(number);
  endif;
  return within_lag(number, skip ? 1 : DRIFT_LIMIT, lane = LOSS_LANE ? LAG_LIMIT : OTHER_LAG_LIMIT);
end;

-- sequencer reactions to a lane enable change

procedure flush_lane(lane: lane_t);
var keep: 0..1;
begin
  keep := 0;
  if beats_state[lane] != NO_BEATS then
    keep := 1;
  endif;
  while close_count[lane] > keep do
    alias last: close_queue[lane][close_count[lane]-1] do
      if !last.nohalf then
        send_down(lane, RELEASE, last.half);
      endif;
      delivered[lane][last.number] := false;
      undefine last;
    endalias;
    close_count[lane] := close_count[lane] - 1;
  endwhile;
  aligned[lane] := false;
  taking_part[lane] := false;
  unanchored[lane] := false;
  undefine join_number[lane];
end;

function any_taking_part(): boolean;
begin
  return exists lane: lane_t do lane_enable[lane] & aligned[lane] & taking_part[lane] endexists;
end;

-- an enabled lane that is aligned but not yet taking part keeps its alignment, moved past its queued closes
procedure enter_idle();
var keep: 0..1;
begin
  running := false;
  undefine expected;
  for lane: lane_t do
    taking_part[lane] := false;
    unanchored[lane] := false;
    keep := 0;
    if beats_state[lane] = GRANTED then
      beats_state[lane] := ABANDONED;
      delivered[lane][close_queue[lane][0].number] := false;
      keep := 1;
    elsif beats_state[lane] = ABANDONED then
      keep := 1;
    elsif beats_state[lane] = ACCUMULATED then
      beats_state[lane] := NO_BEATS;
    endif;
    if lane_enable[lane] & aligned[lane] & close_count[lane] > keep then
      join_number[lane] := next_number(close_queue[lane][close_count[lane]-1].number);
    endif;
    while close_count[lane] > keep do
      alias last: close_queue[lane][close_count[lane]-1] do
        if !last.nohalf then
          send_down(lane, RELEASE, last.half);
        endif;
        delivered[lane][last.number] := false;
        undefine last;
      endalias;
      close_count[lane] := close_count[lane] - 1;
    endwhile;
  endfor;
end;

-- numbers are kept relative to lane 0's source, so states that differ only by an offset are one state

function shifted(number: number_t; offset: number_t): number_t;
begin
  return (number - offset + MODULUS) % MODULUS;
end;

procedure normalise();
var offset: number_t;
    moved: array [number_t] of boolean;
begin
  offset := source_number[0];
  if offset != 0 then
    if running then
      expected := shifted(expected, offset);
    endif;

    for lane: lane_t do
      source_number[lane] := shifted(source_number[lane], offset);
      if !isundefined(join_number[lane]) then
        join_number[lane] := shifted(join_number[lane], offset);
      endif;
      for half: half_t do
        if half_state[lane][half] = CLOSED then
          half_number[lane][half] := shifted(half_number[lane][half], offset);
        endif;
      endfor;
      for i: 0..UP_DEPTH-1 do
        if i < up_count[lane] then
          up_queue[lane][i].number := shifted(up_queue[lane][i].number, offset);
        endif;
      endfor;
      for i: 0..QUEUE_DEPTH-1 do
        if i < close_count[lane] then
          close_queue[lane][i].number := shifted(close_queue[lane][i].number, offset);
        endif;
      endfor;
      if copy_state[lane].busy then
        copy_state[lane].number := shifted(copy_state[lane].number, offset);
      endif;
      for number: number_t do
        moved[number] := delivered[lane][(number + offset) % MODULUS];
      endfor;
      delivered[lane] := moved;
    endfor;
  endif;
end;

startstate
begin
  for lane: lane_t do
    for half: half_t do
      half_state[lane][half] := FREE;
      undefine half_number[lane][half];
      undefine half_hits[lane][half];
      undefine half_beats_sent[lane][half];
    endfor;
    lane_in_reset[lane] := true;
    need_first[lane] := true;
    source_number[lane] := 0;
    copy_read[lane].busy := false;
    undefine copy_read[lane].half;
    up_count[lane] := 0;
    undefine up_queue[lane];
    down_count[lane] := 0;
    undefine down_queue[lane];
    lane_enable[lane] := false;
    aligned[lane] := false;
    taking_part[lane] := false;
    undefine join_number[lane];
    close_count[lane] := 0;
    undefine close_queue[lane];
    beats_state[lane] := NO_BEATS;
    copy_state[lane].busy := false;
    undefine copy_state[lane].half;
    undefine copy_state[lane].number;
    for number: number_t do
      delivered[lane][number] := false;
    endfor;
    unanchored[lane] := false;
  endfor;
  running := false;
  undefine expected;
  disables := 0;
end;

ruleset lane: lane_t do

  -- configuration

  rule "lane enable set"
    !lane_enable[lane] & lane_in_reset[lane]
    & !exists i: 0..UP_DEPTH-1 do i < up_count[lane] & up_queue[lane][i].kind = CLOSE endexists
  ==>
  begin
    lane_enable[lane] := true;
  end;

  -- lane 0 is disabled only by the hand-over, to keep the run under five minutes
  rule "lane enable cleared"
    lane = 1 & lane_enable[lane] & disables < DISABLE_LIMIT
  ==>
  begin
    lane_enable[lane] := false;
    disables := disables + 1;
    flush_lane(lane);
    if running & !any_taking_part() then
      enter_idle();
    endif;
  end;


  -- partition

  rule "lane reset asserted"
    !lane_enable[lane] & !lane_in_reset[lane]
  ==>
  begin
    lane_in_reset[lane] := true;
    need_first[lane] := true;
  end;

  rule "lane reset released"
    lane_enable[lane] & lane_in_reset[lane]
  ==>
  begin
    lane_in_reset[lane] := false;
  end;

  -- the open half is whichever free half the sorter writes, chosen at the close
  -- half 0 always holds hits and half 1 none, so both copy endings are reached
  ruleset half: half_t; skip: boolean do
      rule "end of slice into a half"
        half_state[lane][half] = FREE & may_send(lane, skip)
      ==>
      var number: number_t;
          hits: boolean;
      begin
        hits := half = 0 & !need_first[lane];
        number := source_number[lane];
        if skip then
          number := next_number(number);
        endif;
        source_number[lane] := next_number(number);
        half_state[lane][half] := CLOSED;
        half_number[lane][half] := number;
        half_hits[lane][half] := hits;
        half_beats_sent[lane][half] := false;
        send_up(lane, CLOSE, number, half, false, need_first[lane], hits);
        if !need_first[lane] then
          delivered[lane][number] := true;
        endif;
        need_first[lane] := false;
        normalise();
      end;
  endruleset;

  ruleset skip: boolean do
  rule "end of slice without a half"
    (forall half: half_t do half_state[lane][half] = CLOSED endforall) & may_send(lane, skip)
  ==>
  var number: number_t;
  begin
    number := source_number[lane];
    if skip then
      number := next_number(number);
    endif;
    source_number[lane] := next_number(number);
    send_up(lane, CLOSE, number, 0, true, need_first[lane], false);
    if !need_first[lane] then
      delivered[lane][number] := true;
    endif;
    need_first[lane] := false;
    normalise();
  end;
  endruleset;

  rule "partition takes command"
    down_count[lane] > 0 & (down_queue[lane][0].kind != BEATS | up_count[lane] < UP_DEPTH)
  ==>
  var half: half_t;
  begin
    half := down_queue[lane][0].half;
    switch down_queue[lane][0].kind
    case BEATS:
      assert half_state[lane][half] = CLOSED "beats requested from a half that is not closed";
      half_beats_sent[lane][half] := true;
      send_up(lane, BEATS_END, half_number[lane][half], half, false, false, half_hits[lane][half]);
    case COPY:
      assert half_state[lane][half] = CLOSED "copy requested from a half that is not closed";
      assert half_beats_sent[lane][half] "copy requested before the beats";
      assert !copy_read[lane].busy "copy requested during a copy";
      if half_hits[lane][half] then
        copy_read[lane].busy := true;
        copy_read[lane].half := half;
      endif;
    case RELEASE:
      assert half_state[lane][half] = CLOSED "release of a half that is not closed";
      assert !(copy_read[lane].busy & copy_read[lane].half = half) "release during its copy";
      half_state[lane][half] := FREE;
      undefine half_number[lane][half];
      undefine half_hits[lane][half];
      undefine half_beats_sent[lane][half];
    endswitch;
    pop_down(lane);
  end;

  rule "copy ends"
    copy_read[lane].busy & up_count[lane] < UP_DEPTH
  ==>
  var half: half_t;
  begin
    half := copy_read[lane].half;
    send_up(lane, COPY_END, half_number[lane][half], half, false, false, true);
    copy_read[lane].busy := false;
    undefine copy_read[lane].half;
  end;

  -- sequencer

  rule "sequencer takes close"
    up_count[lane] > 0 & up_queue[lane][0].kind = CLOSE
  ==>
  var message: up_message_t;
  begin
    message := up_queue[lane][0];
    pop_up(lane);
    if !lane_enable[lane] then
      if !message.nohalf then
        send_down(lane, RELEASE, message.half);
      endif;
      delivered[lane][message.number] := false;
    elsif message.first then
      assert !aligned[lane] "alignment close from an aligned lane";
      aligned[lane] := true;
      join_number[lane] := next_number(message.number);
      if running then
        unanchored[lane] := !any_taking_part();
        update_taking_part();
      endif;
      if !message.nohalf then
        send_down(lane, RELEASE, message.half);
      endif;
    elsif !aligned[lane] then
      error "close from a lane that is not aligned";
    elsif !running then
      join_number[lane] := next_number(message.number);
      if !message.nohalf then
        send_down(lane, RELEASE, message.half);
      endif;
      delivered[lane][message.number] := false;
    -- no-half closes leave two entries free for the lane's two halves
    elsif close_count[lane] = QUEUE_DEPTH | (message.nohalf & nohalf_entries(lane) >= NOHALF_DEPTH) then
      if !message.nohalf then
        send_down(lane, RELEASE, message.half);
      endif;
      delivered[lane][message.number] := false;
    else
      push_close(lane, message);
    endif;
  end;

  rule "behind close released"
    running & close_count[lane] > 0 & beats_state[lane] = NO_BEATS
    & difference(close_queue[lane][0].number, expected) < 0
  ==>
  begin
    assert !unanchored[lane] "a close was released as behind a number that no taking-part lane set";
    release_head(lane);
  end;

  rule "beats granted"
    running & member(lane) & beats_state[lane] = NO_BEATS & close_count[lane] > 0
    & close_queue[lane][0].number = expected & !close_queue[lane][0].nohalf
  ==>
  begin
    send_down(lane, BEATS, close_queue[lane][0].half);
    beats_state[lane] := GRANTED;
  end;

  rule "sequencer takes beats"
    up_count[lane] > 0 & up_queue[lane][0].kind = BEATS_END
  ==>
  var message: up_message_t;
  begin
    message := up_queue[lane][0];
    pop_up(lane);
    assert (beats_state[lane] = GRANTED | beats_state[lane] = ABANDONED)
           & close_count[lane] > 0 "beats that were not granted";
    assert !close_queue[lane][0].nohalf & close_queue[lane][0].half = message.half "beats from another half";
    if beats_state[lane] = GRANTED then
      assert message.number = expected "beats of another slice";
      beats_state[lane] := ACCUMULATED;
    else
      release_head(lane);
      beats_state[lane] := NO_BEATS;
    endif;
  end;

  rule "sequencer takes copy end"
    up_count[lane] > 0 & up_queue[lane][0].kind = COPY_END
  ==>
  var message: up_message_t;
  begin
    message := up_queue[lane][0];
    pop_up(lane);
    assert copy_state[lane].busy & copy_state[lane].half = message.half "copy end that was not requested";
    assert message.number = copy_state[lane].number "copied half holds another slice";
    send_down(lane, RELEASE, message.half);
    copy_state[lane].busy := false;
    undefine copy_state[lane].half;
    undefine copy_state[lane].number;
  end;

endruleset;

-- one write clears lane 0's enable and sets lane 1's
-- the reverse hand-over is left out to keep the run under five minutes
rule "lane handed over"
  lane_enable[0] & disables < DISABLE_LIMIT
  & !lane_enable[1] & lane_in_reset[1]
  & !exists i: 0..UP_DEPTH-1 do i < up_count[1] & up_queue[1][i].kind = CLOSE endexists
==>
begin
  lane_enable[0] := false;
  disables := disables + 1;
  flush_lane(0);
  lane_enable[1] := true;
  if running & !any_taking_part() then
    enter_idle();
  endif;
end;

rule "sequencer starts"
  !running
  & (exists lane: lane_t do lane_enable[lane] endexists)
  & (forall lane: lane_t do !lane_enable[lane] | aligned[lane] endforall)
==>
var found: boolean;
begin
  found := false;
  for lane: lane_t do
    if lane_enable[lane] then
      if !found then
        expected := join_number[lane];
        found := true;
      elsif difference(join_number[lane], expected) > 0 then
        expected := join_number[lane];
      endif;
    endif;
  endfor;
  running := true;
  update_taking_part();
end;

ruleset selected: boolean do
  rule "slice decided"
    running
    & (exists lane: lane_t do member(lane) endexists)
    & (forall lane: lane_t do part_ready(lane) endforall)
    & (!selected | copy_idle())
  ==>
  begin
    for lane: lane_t do
      if member(lane) then
        if close_queue[lane][0].number = expected then
          if !close_queue[lane][0].nohalf then
            if selected then
              send_down(lane, COPY, close_queue[lane][0].half);
              if close_queue[lane][0].hits then
                copy_state[lane].busy := true;
                copy_state[lane].half := close_queue[lane][0].half;
                copy_state[lane].number := expected;
                pop_close(lane);
              else
                release_head(lane);
              endif;
            else
              release_head(lane);
            endif;
          else
            pop_close(lane);
          endif;
          beats_state[lane] := NO_BEATS;
        else
          assert !delivered[lane][expected] "a part that the lane closed was counted missing";
        endif;
      elsif lane_enable[lane] & aligned[lane] then
        assert !delivered[lane][expected] "a part that the lane closed was left out";
      endif;
    endfor;
    expected := next_number(expected);
    update_taking_part();
  end;
endruleset;

-- properties

invariant "every closed half has exactly one owner"
  forall lane: lane_t do forall half: half_t do
    references(lane, half) = (half_state[lane][half] = CLOSED ? 1 : 0)
  endforall endforall;

invariant "numbers stay inside the comparison window"
  !running | forall lane: lane_t do
    (forall i: 0..QUEUE_DEPTH-1 do
      i >= close_count[lane] | difference(close_queue[lane][i].number, expected) > -HALF_RANGE
    endforall)
    & (forall i: 0..UP_DEPTH-1 do
      i >= up_count[lane] | up_queue[lane][i].kind != CLOSE
      | difference(up_queue[lane][i].number, expected) > -HALF_RANGE
    endforall)
  endforall;

invariant "a close that holds a half is never dropped"
  !running | forall lane: lane_t do
    up_count[lane] = 0 | up_queue[lane][0].kind != CLOSE | up_queue[lane][0].nohalf
    | up_queue[lane][0].first | !lane_enable[lane] | !aligned[lane]
    | close_count[lane] < QUEUE_DEPTH
  endforall;

liveness "every half can be freed"
  forall lane: lane_t do forall half: half_t do half_state[lane][half] = FREE endforall endforall;
