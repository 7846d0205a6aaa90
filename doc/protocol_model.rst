Slice protocol models
=====================

The slice sequencer and the four lane partitions exchange closes, beat requests, copy
requests and releases. Two explicit-state models in Murphi check that exchange, and
``make model`` runs both with Rumur. The message model (``model/slice_protocol.m``) checks
the ordering and ownership rules with every message as one step. The pipeline model
(``model/slice_pipeline.m``) checks the same rules cycle by cycle against the registers of
the RTL, because the sequencer reads its tables in one cycle and writes the result
several cycles later. The rules that the models settled are listed in section Rules of the
specification.

Message model
-------------

Each lane partition holds two bank halves. A half is free or closed. The sorter writes a
free half, and an end-of-slice word closes it with the slice number, or closes the slice
with no half when both halves are closed. After a lane reset the first end-of-slice is
sent as the alignment close. Lane 1 can lose an end-of-slice word at a full FIFO, so that
its next close skips one number. The partition answers a beat request with the beats of
the half, a copy request with the hit words and the last word (none for a half without
hits), and a release by freeing the half.

The sequencer holds per lane a queue of closes, the lane's alignment, whether it takes
part, and the state of its beats for the open slice. It grants beats, decides, starts
copies of selected slices and releases halves as the rules below state. The decision
itself is a free choice between selected and rejected. Lane enables are set and cleared
by the environment, and clearing one asserts that lane's reset. One write can also clear
lane 0's enable and set lane 1's (a hand-over).

Every message that a state does not expect stops the search as an error, for example a
beat request for a free half, a release of a free half, a copy before the beats, beats
that were not granted or a non-alignment close from a lane that is not aligned.

.. list-table:: Size of the message model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - lanes
     - 2
     - 4
   * - halves per lane
     - 2
     - 2
   * - close queue per lane
     - 3, at most 1 close without a half
     - 4, at most 2 closes without a half
   * - slice number
     - 4 bits, signed difference
     - 16 bits, signed difference
   * - messages in flight from a partition
     - 1
     - a few cycles of pipeline
   * - lane disables per run
     - 1, of lane 1 alone or of lane 0 in a hand-over to lane 1
     - any
   * - newest number ahead of the oldest held number
     - 3 for lane 1, 2 for lane 0, and no lane sends a number ahead of the other lane's
       next number (lane 1 one ahead after a lost end-of-slice)
     - below 32,768
   * - lost end-of-slice words
     - lane 1, while aligned
     - any lane

Numbers are kept relative to lane 0's next end-of-slice number, so states that differ
only by an offset are merged. Half 0 always closes with hits and half 1 without, so both
endings of a copy are reached without a separate choice.

Pipeline model
--------------

One rule firing of the pipeline model is one ``clk_core`` cycle. Its parameters are the
inputs of that cycle: for each lane nothing, an end-of-slice word at the head of the FIFO,
a lost end-of-slice word, a write of its enable bit or the last read-out word of a copy,
and for the top the result of a decision and the end of the output builder's copy. The
next state is computed from the registers of ``slice_sequencer`` and from the stages of
``event_select``, the partition and the coincidence engine that feed it.

.. list-table:: Stages of the pipeline model
   :header-rows: 1

   * - Path
     - Stages, as in the RTL
   * - close
     - sorter close, partition port register, landing register, then the sequencer's queue
       in the next cycle
   * - commands (beats, copy, release)
     - sequencer output, command register, partition port register, then the partition
   * - release
     - one per cycle and lane, half 0 first, from ``release_pending``; the half is cleared
       in the cycle after the release reaches the sorter and is free the cycle after that
   * - beats
     - four beats from the bitmap from the cycle in which the command reaches the partition,
       added to the accumulator 4 to 7 cycles later (stage 2 of the engine),
       ``lane_accumulated`` 8 cycles later, 10 cycles after the grant
   * - decision
     - ``evaluate``, ``valid_4`` with the compare, ``decision_valid``; the accumulator is
       cleared after each compare and in every cycle in which the sequencer is not running
   * - start
     - the highest aligned number through ``start_low`` and ``start_candidate``, and the
       two ``start_armed`` cycles
   * - lane enable
     - read by the sequencer at once, and through ``cfg_lane_enable`` and ``lane_active``
       two cycles later by the sorter, whose lane reset clears the open half
   * - copy
     - ``copy_busy`` per lane, ``copy_done`` one cycle after the last word or after a copy
       start with no hits, one copy at a time in the builder

The tables are those of the RTL: the close queue of four entries with two kept for the
halves, the beat state per lane, ``release_pending``, ``copy_busy``, ``aligned``,
``join_number``, ``taking_part`` and ``evaluated_members``. Idle fields are undefined (a
command's half without its valid bit, a queue entry beyond the count, a join number once
the lane takes part), so that states differ only where the RTL's behaviour differs.

.. list-table:: Size of the pipeline model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - lanes
     - 2
     - 4
   * - close queue per lane
     - 4, 2 kept for halves
     - 4, 2 kept for halves
   * - newest number ahead of the oldest held number
     - 1, and 1 between the lanes' next numbers
     - below 32,768
   * - lane disables per run
     - 1, of lane 1
     - any
   * - lost end-of-slice words
     - lane 1
     - any lane
   * - commit of conditions
     - left out (``COMMITS``), see below
     - holds the first grant of a slice while pending

The lag of 1 keeps the run under five minutes. With a lag of 2 and rule 7 the search had passed
2.1 million states after 420 s with no error and was stopped. At a lag of 1 a lane never
holds two closed halves and sends a third number, so no close without a half reaches the
pipeline model, and those closes are checked by the message model alone. The commit
stall (a pending commit holds the first grant of a slice until the configuration has
seen ``commit_grant``) is in the model but switched off in ``make model``. A run with it
switched on and with rule 7 found no error in 1,664,120 states and took 277 s, too close
to the limit for every run.

Deadlock is checked by letting the lanes stop. In any state with no close, command or
beat on its way, the environment can stop the lanes. Each enabled lane then sends its
end-of-slice words up to one past the newest number that either lane had reached, every
copy ends at once and the builder finishes at once. From then on, a run of 20 cycles in
which no word is sent, no close lands, no queue entry leaves, no half is freed and no
slice is decided is an error. The longest gap of the design is the 12 cycles from a
grant to the decision. Rumur's own liveness check was tried first and proved about 50
states a second in its final phase, so it could not finish.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Pipeline model
   * - ownership
     - Every closed half has exactly one owner (a close in flight, a queue entry, a copy or
       a release in flight), and a free half has none.
     - The same, with the landing and port registers, ``release_pending``, the command
       registers and the cycle of the clear as owners. Setting a release that is already
       pending is an error.
   * - data
     - Beats and copied words carry the number that the half was closed with, and it
       equals the slice that asked for them.
     - A half is closed and keeps its number while its beats are read. In the cycle of
       ``evaluate`` the accumulator holds the four beats of exactly the parts of the slice
       and nothing of another lane. A decided part has accumulated its beats and names a
       half that holds the slice. A copy reads a closed half whose beats were sent, and
       no release reaches a half during its copy.
   * - order
     - Slices are decided one at a time in increasing order. A taking-part lane whose
       close of that number was delivered must supply it as its part, and is counted
       missing only otherwise.
     - One queue entry leaves a lane per cycle, one copy is active at a time, and the
       next expected number grows by one per decision.
   * - queue
     - A close that holds a half is never dropped.
     - The queue rule of the RTL is modelled, and its drop is not reached at lag 1.
   * - behind release
     - A lane's close is released as behind only if an enabled lane was taking part when
       the lane's alignment close reached the running sequencer.
     - not checked
   * - deadlock
     - No reachable state is stuck, and from every state all halves can become free
       (Rumur liveness).
     - After the lanes stop, every close is decided or released within 20 cycles of the
       last step forward.

Rules of the specification
--------------------------

These rules complete the section Slice sequencing of the interface. The sequencer must
follow them.

#. Every close that will not be evaluated is released at once. This covers closes from
   a disabled lane, alignment closes and closes behind the next expected number. Closes
   without a half take at most two of the four entries of a lane's queue, and the other
   two are kept for the lane's two halves. A close that holds a half therefore always
   finds room. A close without a half that finds two such closes queued is dropped and
   counted in CLOSES_DROPPED.
#. Before the sequencer starts, a close from a lane that is already aligned is released
   at once and moves the lane's alignment to its number. The start number is one past
   the highest of these numbers, so no held number ages while a slow lane aligns.
#. A lane's join number (its alignment number plus one) is kept only until the next
   expected number reaches it. From then on a per-lane flag marks the lane as taking
   part. A join number compared for ever would put the lane out of the slices again
   after 32,768 slices.
#. A lane takes part only once its alignment close has reached the sequencer. The lanes
   of a slice are fixed in the cycle in which its evaluation starts. A lane whose
   alignment close arrives later, while the slice is in the compare and decision
   registers, takes part from the next slice, and its own close of the slice under
   evaluation is released as behind (review case C1).
#. Clearing a lane enable releases every queued half of that lane at once, except a
   part whose beats are already granted. That part stays in the open slice, its beats
   are accepted and it is decided normally.
#. When no enabled lane takes part, because every lane is disabled or because no enabled
   lane is both aligned and joined, the sequencer returns to its reset state. A disabled
   lane has already lost its alignment. A part with accumulated beats is released at
   once, and a part whose beats are still arriving is released after its last beat. An
   enabled lane that is aligned but has not joined keeps its queued closes, and the start
   then begins from the highest join number. A copy in progress ends and releases
   normally. A lane reset never clears a closed half, and the partition serves beats,
   copies and releases while its lane is in reset.
#. After a return to the reset state the sequencer starts only once the beats of every
   part released after its last beat have arrived (no beat state ``ABANDONED``). Until
   then those beats can still reach the accumulator, which is cleared only while the
   sequencer is stopped and after a compare.
#. A lane enable must stay cleared until every close sent before it was cleared has
   reached the sequencer, so the minimum disable length must exceed the latency of the
   close path.
#. A selected decision waits while the previous selected slice is still being copied.
   A rejected decision does not wait.
#. A selected half without hits gets its copy request and is released at once, because
   the partition sends no last word for it.
#. A head ahead of the next expected number makes the lane's part missing, so a slice
   whose end-of-slice word a lane lost is decided at that lane's next close.
#. The next expected number advances only by a decision. By rule 6 a running sequencer
   always has an enabled lane that takes part, so there is no slice to pass over.
#. Every number that the sequencer holds must stay within 32,767 slices of the newest
   number sent by a lane. An enabled lane that sends no end-of-slice for that long must
   be disabled before then, because 16-bit numbers cannot tell it apart.

The first RTL did not meet rule 7. The pipeline model found it, and the RTL was changed,
see section Start after a return to the reset state.

What the models leave out
-------------------------

Neither model contains the values of the condition evaluation, the commit of conditions,
the stream, the status counters or the core reset other than as the start state. Hits are
one flag per half, so neither can check that every lost hit is counted, and the testbench
checks that instead.

The message model takes a beat burst and a copy as one message each and has no timing.
It never holds two closes without a half in one queue, as the design's queue of four can.
Only one lane disable or hand-over happens in a run. Lane 0 is disabled only by a
hand-over to lane 1, lane 1 is never handed over to lane 0, and only lane 1 loses
end-of-slice words, so a plain disable of lane 0 while lane 1 runs, a hand-over from lane
1 to lane 0 and lost words of lane 0 are not checked. Lane 0 is held to a lag of 2. A
lane therefore never leaves reset behind the sequencer. Progress is checked as the
reachability of all halves being free, not as a decision count.

The pipeline model has no closes without a half and, in ``make model``, no commit stall,
and only lane 1 is
disabled and loses end-of-slice words. A lane sends no word in the cycle in which its open
half is still being cleared after its reset, which the lane's FIFO start latency ensures
in the design. The read-out and the builder are abstracted to a copy that lasts until a
free choice of its last word and a builder that finishes at a free time after it, which
also stands for a stalled stream and a full descriptor queue. The deadlock check starts
only from states with nothing on its way between the sequencer and the partitions.

Decisions in the models
-----------------------

The writer of the models had to decide the following, where neither the RTL nor the
specification fixes the answer.

* The accumulator is modelled as the number of beats and the slice number held per lane,
  not as sums, so that a beat counted for the wrong slice or lane is an error in itself.
* A lost end-of-slice word is a skip of one number in the lane's next close. Only its
  effect on the numbers reaches the sequencer, and the skip saves the state between the
  loss and the next word.
* A lane is enabled again only once its reset has reached the sorter and its closes have
  landed (rule 8), and a lane sends no word in its first cycle out of reset.
* The decision result, the end of a copy and the end of the builder's work are free
  choices in every cycle, which covers a stalled stream and a full descriptor queue.
* Deadlock in the pipeline model is a stall of 20 cycles after the lanes stop, because
  Rumur's liveness proof does not finish on a cycle model. The lanes then send one more
  number than the newest, since a lost word or a dropped close is only resolved by a
  later close of that lane.
* ``START_AFTER_BEATS`` is true, as the RTL now behaves. Set to false it gives the first
  RTL's start, and the fault run ``slice_pipeline.start_before_beats`` must then find the
  counterexample of section Start after a return to the reset state.

Results
-------

All figures are from one ``make -k model`` on two threads (``taskset`` on two cores),
which took 3 min 33 s in all and passed. The time limit of each run is 300 s. A fault
run stops at its first error, so its state count varies from run to run with the order
in which the two threads search.

.. list-table::
   :header-rows: 1

   * - Run
     - Expected
     - Result
     - States
     - Rules fired
     - Time
   * - ``slice_protocol``
     - no error
     - no error
     - 1,346,276
     - 5,109,409
     - 64 s
   * - ``slice_pipeline`` (the RTL)
     - no error
     - no error
     - 621,997
     - 1,297,185
     - 42 s
   * - ``slice_protocol.lost_rule_removed``
     - counterexample
     - deadlock
     - 340,260
     - 1,115,232
     - 7 s
   * - ``slice_pipeline.lanes_at_decision``
     - counterexample
     - a part is decided without its beats
     - 52,812
     - 84,033
     - 3 s
   * - ``slice_pipeline.lost_rule_removed``
     - counterexample
     - no progress after the lanes stop
     - 118,855
     - 195,128
     - 6 s
   * - ``slice_pipeline.start_before_beats``
     - counterexample
     - the evaluation counts beats of a lane outside the slice
     - 405,712
     - 765,861
     - 26 s

The message model as it stood before, without lost end-of-slice words, took 174 s to
explore 3.45 million states and was still proving liveness when it reached the limit of
300 s. Its rule for a lost end-of-slice word compared the next number with the lane's own
next number under a drift of 0 and never fired. With lost words of both lanes and both
lanes at a lag of 3 the search passed 6.9 million states in 462 s. The lost word is now a
skip of one number in lane 1's next close, and lane 0 is held to a lag of 2. A copy of the
model that stops at the queue's drop of a close without a half failed after 17,324
states, so the size still reaches that drop.

Start after a return to the reset state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline model of the first RTL failed. Lane 1 runs alone from its alignment number
a, so the sequencer starts at a + 1. Lane 0 is enabled, and its alignment close (a)
reaches the sequencer just after the beats of lane 1's part a + 1 are granted. In the
cycle after the grant LANE_ENABLE clears lane 1. No enabled lane takes part, so the
sequencer returns to its reset state and lane 1's part is released after its last beat.
Lane 0 is aligned, so the sequencer started three cycles later at a + 1 and granted lane
0's beats at once. Lane 1's abandoned beats reach the accumulator 6 to 9 cycles after
their grant, after the restart, when the accumulator is no longer cleared. Slice a + 1
was then evaluated with lane 0's beats and lane 1's, so its condition counts included the
channels of a lane that did not take part, against section Conditions of the interface.

The same fault was reproduced on the RTL by the testbench case abandoned_beats of run
``rules`` (section Tests from the counterexamples). Lane 0 there aligns on m + 1 before
lane 1 closes slice m, so the sequencer starts again from lane 0's join number m + 2.
The case failed (``+seed=10``) in the five steps of its sweep in which lane 1's enable
falls 1 to 5 cycles after its grant, for example::

   BENCH ERROR 224178160 stream: slice 5234 results 000001 fit none of the sets commit4
   BENCH ERROR 225450081 bench: slice 5234 selected after the restart, with counts of lane 1, which had left

The sequencer now starts only when no lane's beat state is ``ABANDONED`` (rule 7), so the
accumulator is cleared while the abandoned beats arrive. With that change the case passes
and the pipeline model of the RTL finds no error, so no other fault of the RTL was found at
this size. The fault run ``slice_pipeline.start_before_beats``, which starts as the first
RTL did, finds the counterexample again.

Fault runs
~~~~~~~~~~

``slice_protocol.lost_rule_removed`` takes no head ahead of the next expected number as a
missing part. Lane 1 loses an end-of-slice word while it takes part and closes the next
number. Its head stays ahead, the slice is never decided, the lag limit stops both lanes,
and the search stops in a state where no rule can fire. The rule is therefore reached and
needed.

``slice_pipeline.lost_rule_removed`` makes the same change in the pipeline model. Lane 1
loses an end-of-slice word while it takes part, the lanes stop, the slice waits for lane
1's part, and 20 cycles pass with no step forward.

``slice_pipeline.start_before_beats`` starts as soon as every enabled lane is aligned, as
the first RTL did, and finds the counterexample of the section above.

``slice_pipeline.lanes_at_decision`` decides with the lanes of the decision cycle instead
of those fixed by ``evaluate``, which is the plan's rule of review case C1. Lane 0 runs
alone and its part n + 1 is accumulated. Lane 1's first end-of-slice (n) and its close of
n + 1 arrive in consecutive cycles, and the alignment close reaches the sequencer in the
cycle of ``evaluate``. Lane 1 joins n + 1 during the evaluation, and its close of n + 1 is
decided as a part whose beats were never counted. The RTL keeps the lanes fixed at
``evaluate`` and passes this case.

Earlier runs of the message model, each made from a copy of it, found a next expected
number that passed over a slice with no enabled lane taking part (behind release failed,
23,250 states), a behind test by unsigned compare (deadlock, 1,339,820 states), a queue
rule without entries kept for halves (queue invariant failed, 51,410 states), a join
number held for ever and a start rule that queued the closes of aligned lanes. Rules 12,
1, 3 and 2 and the signed compare of the interface remove them.

Tests from the counterexamples
------------------------------

The testbench must run these cases. Numbers are 16-bit slice numbers.

.. list-table::
   :header-rows: 1

   * - Case
     - Input sequence
     - Expected outcome
   * - restart after abandoned beats
     - Lane 1 runs alone with condition 0 masking one of its regions at threshold 1 and
       every slice of lane 1 hitting that region. Lane 0 is enabled and aligned with a
       first end-of-slice ahead of the next expected number, and sends slices without
       hits. LANE_ENABLE is then written 0001 so that the write reaches the sequencer 1
       to 5 cycles after lane 1's beats of slice m are granted (swept over the cycles
       around the grant). Later writes let the beats arrive while the sequencer is
       stopped, where the accumulator is cleared.
     - STATUS shows the sequencer stopped and running again. Lane 1's half of m is
       released. The first slice decided after the restart, and every later one, is
       rejected, because condition 0 counts only lane 1's regions and lane 1 no longer
       takes part. The first RTL selected that first slice.
   * - late alignment
     - Lanes 0 to 2 run. Lane 3 is enabled so that its first end-of-slice (number n)
       arrives 0 to 3 core cycles before and after the others' end-of-slice of n + 1,
       and 6 to 14 cycles after them.
     - Slice n + 1 is decided once. Where its header leaves out lane 3, lane 3's close
       of n + 1 is released and HALVES_RELEASED rises by one. Every slice from n + 2 on
       includes lane 3.
   * - long back-pressure
     - Every slice selected, ``axis_tready`` held low until no-half closes are dropped,
       then high.
     - No close that holds a half is dropped. CLOSES_DROPPED counts only no-half
       closes, and every lost hit is counted in FIFO drops or no-half drops. Every
       slice after the hold is decided in order, the dropped parts are counted missing
       and no half stays closed after traffic stops.
   * - behind across the wrap
     - All lanes but lane 0 send first end-of-slice 0xFFFF. Lane 0 runs two slices behind
       in time: its first end-of-slice, 0xFFFD, is sent with the others' 0xFFFF, and it
       then sends every number two slices after the other lanes.
     - The sequencer starts at 0x0000 once lane 0 is aligned. Lane 0's closes of 0xFFFE
       and 0xFFFF arrive after the start and are released as behind, so HALVES_RELEASED
       rises by two. Slices 0x0000, 0x0001 and 0x0002 are decided in that order, each
       with four parts.
   * - lost end-of-slice
     - One lane loses the end-of-slice word of slice n at a full FIFO and sends n + 1.
     - Slice n is decided at that lane's close of n + 1 with the lane's part missing
       (PARTS_MISSING rises by one, missing flag in the header). Slice n + 1 is decided
       with four parts.
   * - slow alignment
     - Lanes 0 to 2 are enabled. Lane 3 is enabled six slices later.
     - The closes of lanes 0 to 2 before lane 3 aligns are released. The sequencer
       starts one past the highest number it has seen, and every later slice is
       decided with four parts.
   * - long participation
     - Sequencer unit bench with short slices. A lane joins, then 40,000 slices pass.
     - The lane takes part in every slice, across both wraps of the difference.
   * - selected half without hits
     - A selected slice in which one lane has no hits.
     - That lane's half is released without a last word, its header count is 0 and the
       next slice is decided.
   * - disable after grant
     - A lane enable is cleared in the cycle after that lane's beats are granted, with
       one more close queued.
     - The slice is decided with the lane's part, both of its halves are released, and
       the next slice is decided without the lane.
   * - lane hand-over in one write
     - Lane 0 runs alone. One write clears lane 0's enable and sets lane 1's, and
       lane 1's first end-of-slice (number a) is at least one below the last number
       that lane 0 closed. This is case 2 of the run test=rules.
     - STATUS shows the sequencer stopped after the write. Lane 1's close of a is
       released as its alignment close, the sequencer starts at a + 1, and every slice
       from a + 1 on is decided with lane 1's part. No close of lane 1 is released as
       behind.
   * - all lanes disabled
     - Every lane enable is cleared while one lane's beats are arriving.
     - STATUS shows the sequencer stopped, every half is released, and after the lanes
       are enabled again the sequencer starts from their alignment.

The case behind across the wrap replaces the earlier one, in which lane 0's closes of
0xFFFD to 0xFFFF all arrived before the start. Before the start a close of an aligned lane
only moves its alignment (rule 2), so that sequence releases none of them as behind and
HALVES_RELEASED does not change (review case C12). The case follows from rules 2 and 4 and
the signed compare. Neither model runs it, because neither lets one lane's numbers run two
ahead of another lane's.

The testbench runs the first case as case abandoned_beats of run ``rules``. The enable
falls 7 to 14 cycles after lane 1's end-of-slice word is sampled, which is from the cycle
of the grant to 7 cycles after it. Because lane 1's hits fall in region 13, which is in
the last beat, the slice is counted wrongly whenever the restart precedes that beat.
Lane 0 closes its first slice after its alignment before lane 1 leaves, and that close is
decided after the restart with PARTS_MISSING unchanged, so the case also checks that an
enabled lane that has not joined keeps its queued closes (rule 6). A stop and a start
within a few cycles cannot be seen through STATUS, so the case shows them as a next
expected number that passes m and m + 1 while SLICES_DECIDED counts only lane 0's three
slices. Both halves of lane 1 are then shown free by a slice of 30 hits that lane 1 fills
while its previous slice waits for lane 0, with no FIFO or no-half drop.

The case behind across the wrap is case behind_wrap of run ``rules``, with 8 hits a slice
so that the other lanes' third slice waits in the FIFO while lane 0 lags. The case lost
end-of-slice is covered by run ``numbers``, in which one lane leaves out its end-of-slice
word of slice 60,001, and two other lanes leave out words across the wrap. A word left out
at the lane reaches the sequencer as a lost word does, and the run checks the missing
flag, the lanes of the next slice and PARTS_MISSING.

A loss at a full FIFO is case fifo_lost_end at the end of run ``numbers``. Lane 0 closes
slices n and n + 1 while the other lanes hold back their close of n, so its sorter has no
free half. Seventeen hits of n + 2 fill the FIFO and the sorter's input, and an eighteenth
is dropped. After eight lane-clock cycles without a word a nineteenth hit fills the FIFO
again and is followed at once by the end-of-slice words of n + 2 and n + 3 and one more
hit. The first end-of-slice waits in the register and the second is lost, because the
entry that the sorter frees by dropping its oldest hit reaches the lane no sooner than the
third lane-clock cycle after the fill. The hit behind them finds the register occupied and
is dropped. Once the other lanes close n to n + 6 and lane 0 sends n + 4 to n + 6, the
case expects lane 0's part of n + 2 with 15 hits and the FIFO overflow and no-half drop
flags, its part of n + 3 missing, and its part of n + 4 with exactly the hits sent after
the lost word and the FIFO overflow flag. Lane 0's counters read 2 FIFO drops, 1 lost
end-of-slice and 3 no-half drops, the other lanes' read zero and PARTS_MISSING reads 1.

Both FIFO overflow flags of that case would also follow from a dropped hit, so case
fifo_held_end, which follows it in run ``numbers``, drops none at the FIFO. Lane 0 again
closes n and n + 1 and sends seventeen hits of n + 2, but every later word that fills the
FIFO comes after eight idle lane-clock cycles: the end-of-slice of n + 2, then two hits of
n + 3, the second followed at once by the end-of-slice words of n + 3 and n + 4. Each fill,
the held word's included, makes the sorter drop the oldest hit of n + 2, five in all. The
end-of-slice of n + 3 waits in the register with both its hits stored, and that of n + 4 is
lost. Lane 0 sends again from n + 5. The case expects lane 0's part of n + 2 with 12 hits
and the no-half drop flag alone, its part of n + 3 with 2 hits and the FIFO overflow flag,
its part of n + 4 missing, and its part of n + 5, which holds only hits sent after the
stall, with 10 hits and the FIFO overflow flag. Lane 0's counters read no FIFO drop, 1
lost end-of-slice and 5 no-half drops. Both flags are those of the interface, section
Overflow.

Case fifo_emptying, last in run ``numbers``, sends the end-of-slice of an empty slice n + 3
a few idle lane-clock cycles after that of n + 2 has gone into the register, in four
scenarios with 0 to 3 idle cycles. Lane 0's clock is restarted at the same phase of
clk_core in each scenario, so the first scenario in which the part of n + 3 is present is
the one whose word arrives in the cycle in which the register empties, and that part must
have the FIFO overflow flag clear, while every earlier scenario loses the word and every
later one holds it with the flag set.

The testbench model follows a lane FIFO only while the sorter certainly waits for a half,
and it predicts every flag of the parts whose words it follows. Where a word's fate
depends on the phase of the pointer crossing, the model stops following that lane's FIFO
until the next reset and leaves the FIFO overflow flag of the lane's open part unchecked.
Cases fifo_lost_end and fifo_held_end fail when the model stops following lane 0. In case
fifo_emptying it stops by design, so lane 0's parts from n + 2 on are checked by the case
itself, together with lane 0's count of lost end-of-slice words.
