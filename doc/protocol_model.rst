Slice protocol model
====================

The slice sequencer and the four lane partitions exchange closes, beat requests, copy
requests and releases. The ordering and ownership rules of that exchange are checked by
an explicit-state model in Murphi (``model/slice_protocol.m``), run by ``make model``.
The rules that the model settled are part of the specification and are listed below.

Contents of the model
---------------------

Each lane partition holds two bank halves. A half is free or closed. The sorter writes
a free half, and an end-of-slice word closes it with the slice number, or closes the slice
with no half when both halves are closed. After a lane reset the first end-of-slice is
sent as the alignment close. End-of-slice words can be lost, so a lane's numbers can skip.
The partition answers a beat request with the beats of the half, a copy request with the
hit words and the last word (none for a half without hits), and a release by freeing the
half.

The sequencer holds per lane a queue of closes, the lane's alignment, whether it takes
part, and the state of its beats for the open slice. It grants beats, decides, starts
copies of selected slices and releases halves as the rules below state. The decision
itself is a free choice between selected and rejected. Lane enables are set and cleared
by the environment, and clearing one asserts that lane's reset. One write can also clear
lane 0's enable and set lane 1's (a hand-over).

Every message that a state does not expect stops the search as an error, for example a
beat request for a free half, a release of a free half, a copy before the beats, beats
that were not granted or a non-alignment close from a lane that is not aligned.

.. list-table:: Size of the model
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
     - 3 (no lane sends a number ahead of the other lane's next number)
     - below 32,768

Numbers are kept relative to lane 0's next end-of-slice number, so states that differ
only by an offset are merged. Half 0 always closes with hits and half 1 without, so
both endings of a copy are reached without a separate choice.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - Every closed half has exactly one owner (a close in flight, a queue entry, a copy
       or a release in flight), and a free half has none. This covers a half written
       while the sequencer owns it, a double release and a stranded half.
   * - data
     - Beats and copied words carry the number that the half was closed with, and it
       equals the slice that asked for them.
   * - order
     - Slices are decided one at a time in increasing order. When a slice is decided,
       a taking-part lane whose close of that number was delivered and not dropped
       must supply it as its part, and is counted missing only otherwise.
   * - queue
     - A close that holds a half is never dropped. When it reaches the sequencer
       of an aligned, enabled lane, that lane's queue has a free entry.
   * - behind release
     - A lane's close is released as behind only if an enabled lane was taking part
       when that lane's alignment close reached the running sequencer. Otherwise the
       next expected number would be one that no lane taking part had set.
   * - deadlock
     - No reachable state is stuck, and from every state all halves can become free
       (Rumur liveness).

Rules of the specification
--------------------------

These rules complete the section Slice sequencer rules of the specification. The
sequencer must follow them.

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
#. A lane takes part only once its alignment close has reached the sequencer. A slice
   decided while that close is still on its way does not include the lane, and the
   lane's own close of that number is then released as behind.
#. Clearing a lane enable releases every queued half of that lane at once, except a
   part whose beats are already granted. That part stays in the open slice, its beats
   are accepted and it is decided normally.
#. When no enabled lane takes part, because every lane is disabled or because no enabled
   lane is both aligned and joined, the sequencer returns to its reset state. It forgets
   the next expected number and waits for every enabled lane to align. A disabled lane
   has already lost its alignment. An enabled lane that is aligned keeps it, its queued
   closes are released and its alignment moves to the highest of their numbers. A part
   with accumulated beats is released at once, and a part whose beats are still arriving
   is released after its last beat. A copy in progress ends and releases normally. A lane reset never clears a closed half, and the partition
   serves beats, copies and releases while its lane is in reset.
#. A lane enable must stay cleared until every close sent before it was cleared has
   reached the sequencer, so the minimum disable length must exceed the latency of the
   close path.
#. A selected decision waits while the previous selected slice is still being copied.
   A rejected decision does not wait.
#. A selected half without hits gets its copy request and is released at once, because
   the partition sends no last word for it.
#. The next expected number advances only by a decision. By rule 6 a running sequencer
   always has an enabled lane that takes part, so there is no slice to pass over.
#. Every number that the sequencer holds must stay within 32,767 slices of the newest
   number sent by a lane. An enabled lane that sends no end-of-slice for that long must
   be disabled before then, because 16-bit numbers cannot tell it apart.

Left out
--------

The model does not contain the condition evaluation, the commit of conditions, the
stream, the status counters, core reset (other than as the start state) or the timing of
the sequencer pipeline. A beat burst and a copy are each one message. Hits are one flag
per half, so the model cannot check that every lost hit is counted, and the testbench
checks that instead. Two lanes, a queue of three and 4-bit numbers are enough for
requests to collide and for a close without a half to be dropped. Such a drop needs four
numbers held in one lane (two halves, a queued close without a half and the arriving
one), which sets the lag of 3. The model never holds two closes without a half in one
queue, as the design's queue of four can. Only one lane disable or hand-over happens in a
run. To keep the run under five minutes, lane 0 is disabled only by a hand-over to
lane 1, lane 1 is never handed over to lane 0, and no lane sends a number ahead of the
other lane's next number. A plain disable of lane 0 while lane 1 runs, and a hand-over
from lane 1 to lane 0, are therefore not checked. With a hand-over in both directions and
both plain disables the search found no error in 10.49 million states (167 s), but
the liveness proof did not finish within five minutes. A lane therefore never leaves reset behind the sequencer, and the behind
release property can fail only in the fault run below, which lets a lane send one
number ahead of a lane in reset. Progress is checked as the reachability of
all halves being free, not as a decision count. No cycle-by-cycle model of the
sequencer pipeline was written, so its stalls and bypasses are unchecked.

The rule for a lost or discarded end-of-slice word compares the lane's next number with
its own number under the lag limit of 0, and on reading it appears never to fire. No rule
coverage was run to settle this, so lost end-of-slice words must be taken as unchecked by
the model. The testbench's run test=numbers covers them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time on 2 threads
   * - ``slice_protocol``
     - no error
     - 3,454,007
     - 13,356,208
     - 238 s
   * - pass-over of a slice in which no enabled lane takes part
     - behind release failed
     - 23,250
     - 61,773
     - under 1 s
   * - behind test by unsigned compare
     - deadlock
     - 1,339,820
     - 4,750,409
     - 44 s
   * - earlier queue rule, no entries kept for halves
     - queue invariant failed
     - 51,410
     - 153,141
     - 1 s
   * - reach check, invariant that no close without a half is dropped
     - invariant failed
     - 6,983
     - 18,896
     - under 1 s

The other runs were made by editing a copy of the model in the build folder. Comparing
numbers without wrap left a close that was behind across the wrap at the head of its
queue, neither behind nor due, so the sequencer stopped. The reach check shows that the
size reaches a drop of a close without a half.

Under the earlier queue rule, which dropped any close at a full queue, the model found
this sequence in one lane. The alignment close of half 0 (number a) was released, but
the release was still on its way when half 1 closed a + 1, which was queued as the first
slice. Half 0 was still closed, so the lane closed a + 2 and a + 3 without a half, and
both were queued. The release then reached the partition, half 0 took hits and closed
a + 4, and that close found the queue of three full. The testbench's back-pressure run
found the fault of that rule in the RTL, where a close with hits was dropped and its
hits were lost with only CLOSES_DROPPED counted. The model had allowed the rule because
it does not count hits. An earlier fault run, which dropped a close at a full queue
without releasing its half, no longer applies because no close that holds a half
reaches the drop.

The earlier rule 10 passed over a slice in which no enabled lane took part, and the
sequencer kept running while an enabled lane was left. The review of the changed rules
and the testbench's run test=rules found that this lets the next expected number run
ahead of a lane that is handed over to, and a copy of the model with that rule, the
hand-over and a lane allowed to send one number ahead of a lane in reset fails in the
same way. Lane 0 aligned with
number a + 1 and the sequencer started at a + 2. One write then handed over to lane 1,
whose next number was a. The sequencer kept a + 2 with no lane taking part, lane 1
aligned with a and took part at once, and its close of a + 1 was released as behind, so
slice a + 1 was never decided. Under rule 6 as it now stands the write returns the
sequencer to its reset state, and it starts again at a + 1 from lane 1's alignment.

During development the model also failed on the join number held for ever (the
environment's lag bound was hit with the sequencer waiting, which at 16 bits is the
aliasing after 32,768 slices), and on a start rule that queued the closes of aligned lanes
(held numbers aged while a lane waited to align). Rules 2 and 3 remove both.

Tests from the counterexamples
------------------------------

The testbench must run these cases. Numbers are 16-bit slice numbers.

.. list-table::
   :header-rows: 1

   * - Case
     - Input sequence
     - Expected outcome
   * - late alignment
     - Lanes 0 to 2 run. Lane 3 is enabled so that its first end-of-slice (number n)
       arrives 0 to 3 core cycles before and after the others' end-of-slice of n + 1.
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
     - Lane 0's first end-of-slice is 0xFFFD and the other lanes' is 0xFFFF. All lanes
       then send every number.
     - The sequencer starts at 0x0000. Lane 0's closes 0xFFFE and 0xFFFF are released
       (HALVES_RELEASED rises by two). Slices 0x0000, 0x0001 and 0x0002 are decided in
       that order.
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
