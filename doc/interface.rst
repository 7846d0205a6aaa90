Interface
=========

.. |lane start| replace:: 8 lane-clock cycles
.. |lane stop| replace:: 8 clk_core cycles
.. |axil ready| replace:: 8 clk_cfg cycles
.. |commit idle| replace:: 32 clk_cfg cycles

The block is seen through four lane ports on the south edge, an AXI4-Stream
master and an AXI4-Lite slave on the north edge, the host-link pass-through
from west to east, and the scan ports. This section gives what each port
does, the register map, and the rules that decide the outcome wherever two
requests meet. Lane k is the link on ``lclk<k>``, served by partition
``u_lane<k>``.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 12 9 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 150 MHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - north
     - configuration clock, 75 MHz, edge-aligned with ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - north
     - configuration reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - north
     - scan clock, 25 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - north
     - 1 in every test mode
   * - ``scan_enable``
     - in
     - 1
     - scan_clk
     - north
     - 1 during shift
   * - ``scan_in``
     - in
     - 20
     - scan_clk
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - scan_clk
     - north
     - chain outputs
   * - ``lclk0`` to ``lclk3``
     - in
     - 1
     -
     - south
     - forwarded lane clocks, 50 MHz, each on its partition's stretch
   * - ``lane0_data`` to ``lane3_data``
     - in
     - 16
     - lclk<k>, both edges
     - south
     - lane data
   * - ``lane0_frame`` to ``lane3_frame``
     - in
     - 1
     - lclk<k>, both edges
     - south
     - lane frame
   * - ``axis_tdata``
     - out
     - 128
     - clk_core
     - north
     - stream data
   * - ``axis_tkeep``
     - out
     - 16
     - clk_core
     - north
     - valid bytes
   * - ``axis_tlast``
     - out
     - 1
     - clk_core
     - north
     - last beat of a packet
   * - ``axis_tvalid``
     - out
     - 1
     - clk_core
     - north
     - beat valid
   * - ``axis_tready``
     - in
     - 1
     - clk_core
     - north
     - beat accepted
   * - ``axil_awaddr``, ``axil_awvalid``
     - in
     - 12, 1
     - clk_cfg
     - north
     - write address
   * - ``axil_awready``
     - out
     - 1
     - clk_cfg
     - north
     -
   * - ``axil_wdata``, ``axil_wstrb``, ``axil_wvalid``
     - in
     - 32, 4, 1
     - clk_cfg
     - north
     - write data
   * - ``axil_wready``
     - out
     - 1
     - clk_cfg
     - north
     -
   * - ``axil_bresp``, ``axil_bvalid``
     - out
     - 2, 1
     - clk_cfg
     - north
     - write response
   * - ``axil_bready``
     - in
     - 1
     - clk_cfg
     - north
     -
   * - ``axil_araddr``, ``axil_arvalid``
     - in
     - 12, 1
     - clk_cfg
     - north
     - read address
   * - ``axil_arready``
     - out
     - 1
     - clk_cfg
     - north
     -
   * - ``axil_rdata``, ``axil_rresp``, ``axil_rvalid``
     - out
     - 32, 2, 1
     - clk_cfg
     - north
     - read data and response
   * - ``axil_rready``
     - in
     - 1
     - clk_cfg
     - north
     -
   * - ``host_link_in``
     - in
     - 130
     - clk_core
     - west
     - host link from the chip
   * - ``host_link_out``
     - out
     - 130
     - clk_core
     - east
     - host link to the chip, two cycles later

The AXI4-Lite port has no AWPROT or ARPROT, because the block has no
protection levels.

Lane port
---------

Each lane sends one 32-bit word per lane-clock cycle. The half sampled on a
rising edge of ``lclk<k>`` is bits 31 to 16 of the word, and the half sampled
on the following falling edge is bits 15 to 0. Words are always paired in
this way, from rising edge to falling edge.

=======================  =====================================
Frame on the two halves  Result
=======================  =====================================
high, high               a word
low, low                 no word
high on one half only    frame error, word dropped and counted
=======================  =====================================

.. list-table:: Lane words
   :header-rows: 1
   :widths: 15 20 65

   * - Bits 31:30
     - Type
     - Fields
   * - 01
     - hit
     - [29:21] channel in the lane, which is {region [29:26], channel in
       region [25:21]}, and [20:0] payload
   * - 10
     - end of slice
     - [15:0] slice number, with bits 29 to 16 ignored
   * - 00, 11
     - idle, reserved
     - counted as idle words, and take no FIFO entry

An end-of-slice word closes the lane's current slice. The hits between two
end-of-slice words belongs to the slice that the second one names.

Each lane has seven 16-bit counters that wrap. They are cleared by the core
reset and by the lane reset, and can be read over AXI4-Lite.

==  =====================  =====================================================
i   Counter                Counts
==  =====================  =====================================================
0   idle words             words of type 00 and 11
1   frame errors           words whose frame was high on one half only
2   FIFO drops             hits dropped because the lane FIFO was full
3   lost end-of-slice      end-of-slice words lost at a full FIFO
4   region drops           hits of a region at or above REGIONS
5   slot drops             hits beyond the 32 slots of their region
6   no-half drops          hits dropped while the lane had no free half
==  =====================  =====================================================

AXI4-Stream
-----------

Each selected slice leaves as one packet, and packets leave in order of
slice number. A packet is a header beat followed by the hit beats. Each hit
beat holds four 32-bit hit words, word j in ``axis_tdata[32j+31:32j]``.
All hit beats but the last are full. The last beat holds one to four words,
and ``axis_tkeep`` is 0x000F, 0x00FF, 0x0FFF or 0xFFFF for them. Words that
``axis_tkeep`` leaves out carry no defined value. ``axis_tlast`` is high on
the last beat. A slice with no stored hits gives a packet of the header
alone, with ``axis_tkeep`` 0xFFFF and ``axis_tlast`` on it. The header beat
always has ``axis_tkeep`` 0xFFFF.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - slice number
   * - [39:16]
     - condition results, condition c at bit 16 + c
   * - [79:40]
     - hits in the packet per lane, lane k at [40+10k +: 10]
   * - [95:80]
     - flags per lane, lane k at [80+4k +: 4], with bit 3 missing, bit 2
       no-half drop, bit 1 slot overflow and bit 0 FIFO overflow
   * - [99:96]
     - lanes taking part, lane k at bit 96 + k
   * - [127:100]
     - zero

A lane that does not take part has count 0 and flags 0. A lane taking part
has its bit set even when its part is missing, and its missing flag then
marks that.

=========  ==========================
Bits       Hit word field
=========  ==========================
[31:30]    lane
[29:21]    channel in the lane
[20:0]     payload
=========  ==========================

The hits of a packet come in no fixed order, between lanes and within one
lane. For each lane taking part the packet holds exactly the hits that the
lane's half stored for that slice, and their number is the header's count.

The port follows AXI4-Stream. ``axis_tvalid`` does not wait for
``axis_tready``. Once raised it stays high until the beat is taken, and
``axis_tdata``, ``axis_tkeep`` and ``axis_tlast`` stay stable while
``axis_tvalid`` is high and ``axis_tready`` low. The port has no
``tstrb``, ``tid``, ``tdest`` or ``tuser``. ``axis_tready`` may stay low for
any time. The lanes are then not held back, and the overflow rules below
decide what is lost. The header of a selected slice appears on
``axis_tvalid`` a fixed number of cycles, DECISION_TO_HEADER, after the
slice's decision register when the output path is idle and ``axis_tready``
is high. The constant is stated in section Latency.

AXI4-Lite
---------

All AXI4-Lite signals are on ``clk_cfg``. Addresses are 12-bit byte
addresses of 32-bit registers, and address bits 1 and 0 are ignored. The
slave holds one write and one read at a time. It accepts the write address
and the write data in either order, answers once it has both, and accepts
the next of either only after the write response has been taken. It accepts
the next read address only after the read data has been taken. Reads and
writes proceed independently of each other. Outside a reset,
``axil_awready`` is high whenever the slave holds no write address and no
write response waits, ``axil_wready`` whenever it holds no write data and no
write response waits, and ``axil_arready`` whenever it holds no read address
and no read data waits, so a transfer offered to an idle slave is accepted on
the first clk_cfg edge at which it is valid.

``axil_wstrb`` is honoured per byte, and a write with no strobe set to a
writable register changes nothing and is answered OKAY. Fields not listed read as zero and ignore
writes. An unmapped address, or a write to a read-only register, is answered
SLVERR (10) and changes nothing, and such a read returns zero. All other
accesses are answered OKAY (00).

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 18 10 14 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4553_0002
     - block identifier
   * - 0x004
     - PARAMS
     - RO
     - 0x0004_1810
     - [4:0] REGIONS, [12:8] CONDITIONS (24), [18:16] LANES (4). The reset
       value is for REGIONS = 16.
   * - 0x008
     - LANE_ENABLE
     - RW
     - 0
     - [3:0] lane enables, applied at once
   * - 0x00C
     - COMMIT
     - RW
     - 0
     - [0] write 1 to request a commit. It reads 1 while the commit is
       pending.
   * - 0x010
     - STATUS
     - RO
     - 0
     - [3:0] lanes aligned, [4] sequencer running, [5] core in reset,
       [31:16] next expected slice number (0 while not running). Bit 5
       reads 1 only in a read answered during a core reset, which the
       slave accepts no later than clk_cfg edge 2 after ``rst_core_n``
       falls.
   * - 0x020
     - SLICES_DECIDED
     - RO
     - 0
     - slices decided, 32 bits, wrapping. A selected slice is counted when
       its copy starts.
   * - 0x024
     - SLICES_SELECTED
     - RO
     - 0
     - slices selected, 32 bits, wrapping. A selected slice is counted when
       its copy starts.
   * - 0x028
     - HALVES_RELEASED
     - RO
     - 0
     - closes released unevaluated because they were behind
   * - 0x02C
     - PARTS_MISSING
     - RO
     - 0
     - lane parts counted missing
   * - 0x030
     - CLOSES_DROPPED
     - RO
     - 0
     - closes without a half dropped at the queue
   * - 0x034
     - SLICES_VETOED
     - RO
     - 0
     - slices rejected by a veto (section Veto conditions), 32 bits,
       wrapping
   * - 0x040 + 0x20 k + 4 i
     - LANE<k>_COUNT<i>
     - RO
     - 0
     - [15:0] lane counter i of lane k, i = 0 to 6 (table in section Lane
       port)
   * - 0x100 + 0x10 c
     - COND_MASK_LO<c>
     - RW, shadow
     - 0
     - mask bits 31 to 0 of condition c, c = 0 to 23
   * - 0x104 + 0x10 c
     - COND_MASK_HI<c>
     - RW, shadow
     - 0
     - mask bits 63 to 32 of condition c
   * - 0x108 + 0x10 c
     - COND_CTRL<c>
     - RW, shadow
     - 0
     - [11:0] threshold, [30] veto, [31] enable
   * - 0x10C + 0x10 c
     - reserved
     - RO
     - 0
     - Reads 0 with OKAY. A write is answered SLVERR.

The other addresses are unmapped: 0x014 to 0x01C, 0x038 to 0x03C, 0x05C +
0x20 k, 0x0BC to 0x0FC, and 0x280 to 0xFFC. The counters at 0x020 to 0x034
and the lane counters are cleared by the core reset, and the lane counters
also by their lane's reset. A read of a lane counter while its lane is reset
returns its value before the clear or 0. The RW registers are cleared by the
configuration reset only, so they keep their values through a core reset.

Mask bit 16p + r of a condition selects region r of lane p. Bits with r at
or above REGIONS read as zero and ignore writes.

Conditions
----------

For each slice the engine counts, for each region of each lane taking part,
the channels that have at least one hit in the slice. A hit dropped for
want of a slot sets no bit, so the counts are those of the stored hits. The
count of
condition c is the sum of the region counts that its mask selects, which
never exceeds 2,048 and is held in 12 bits. The result of condition c is
its enable and (count >= threshold). With every veto bit 0 the slice is
selected when any result is 1, and a threshold of 0 with the enable set
therefore selects every slice. Section Veto conditions gives the rule with
veto bits set.

The engine uses the active set of masks, thresholds and enables. Writes to
COND_MASK_LO, COND_MASK_HI and COND_CTRL go to the shadow set, and reads of
them return the shadow value. The active set cannot be read.

A write of 1 to COMMIT bit 0 requests a commit, and COMMIT reads 1 from that
write's response until the commit has been applied. A commit copies the
whole shadow set into the active set between two slice evaluations. The
evaluation of a slice runs from the cycle in which its first beat enters the
accumulators to the cycle in which its result is registered. A slice with no
beats is evaluated in that cycle alone. The active set never changes during
an evaluation, so each slice is decided with one whole set. A slice whose
result is registered before the COMMIT write is answered uses the old set,
and a slice whose first beat arrives after COMMIT reads 0 uses the new one. A
slice evaluated between those points may use either. The sets switch once
and in slice order, so after the first slice evaluated with the new set all
later slices use it. When no slice is being evaluated, a commit is applied
within |commit idle|. This includes the time in which the sequencer waits
for alignment, the core is in reset, or a selected result waits for the
output builder, so a commit, and a condition write held behind it, never
wait for ``axis_tready``. The waiting slice keeps the results that it
registered with the old set.

Lane enables are not shadowed. A write to LANE_ENABLE applies at once.

Veto conditions
~~~~~~~~~~~~~~~

Each condition has a veto bit, COND_CTRL bit 30. The result of a condition
does not depend on its veto bit, and the header reports the results of all
conditions. A slice is selected when at least one condition with the veto
bit 0 has result 1 and no condition with the veto bit 1 has result 1.

=========================================  =========================================
Results of 1 in the slice                  Outcome
=========================================  =========================================
none                                       rejected
only conditions with veto 0                selected
only conditions with veto 1                rejected
conditions with veto 0 and with veto 1     rejected, counted in SLICES_VETOED
=========================================  =========================================

SLICES_VETOED counts a vetoed slice on the same terms as SLICES_DECIDED,
which counts it too. In a selected slice every condition with the veto bit 1
has result 0 in the header. A condition with the veto bit, the enable and a
threshold of 0 rejects every slice.

The veto bit belongs to the shadow set. A write to COND_CTRL with strobe
bit 3 set writes it together with the enable, and a read returns its shadow
value. A commit copies it with the rest of the set, and the sets switch by
the rules above, so each slice is decided with the veto bits of the set
that gave its thresholds. The configuration reset clears it in both sets.

Slice sequencing
----------------

Slice numbers
~~~~~~~~~~~~~

Slice numbers are 16 bits wide and wrap from 65,535 to 0. Two numbers a and
b are compared by the signed 16-bit difference a - b. The number a is ahead
of b when the difference is 1 to 32,767, and behind when it is -32,768 to
-1. The sequencer decides slices one at a time and in order, starting from
the next expected number E and adding one after each decision.

Alignment and start
~~~~~~~~~~~~~~~~~~~

After its reset a lane discards its words up to its first end-of-slice
word. Idle words and frame errors among them are counted, and the discarded
hits are counted in no counter. That word closes an empty half, which is released at once without
evaluation, and the lane is then aligned (STATUS bits 3 to 0).

After a core reset, and whenever it returns to its reset state, the
sequencer waits. While it waits, each close of an enabled lane counts as an
alignment close. Its half is released at once, unevaluated and uncounted,
and the lane's aligned number becomes the close's number. The sequencer
starts when at least one lane is enabled and every enabled lane is aligned,
and STATUS bit 4 is set. E is then one past the highest aligned number, and
each lane takes part from E, or from one past its own aligned number if that
is ahead of E.

After a return to its reset state, the sequencer starts only once no
abandoned beats are on their way. These are the beats of a part that was
granted before the return and is released after its last beat (section
Disabling a lane and restart). They reach the coincidence engine at most 10
cycles after their grant. The start waits for them because the engine clears
its sums only after a compare and while the sequencer is stopped, so beats
arriving after the start would be counted in the next slice evaluated.

The highest number is found in a fixed order of lanes, whatever the order in
which the alignment closes arrived: lane 0 against lane 1, lane 2 against
lane 3, and then the two winners. Of two enabled lanes the higher lane's
number wins only when it is ahead of the other, and a disabled lane never
wins. When the aligned numbers lie within 32,767 of each other, the result
is the number that is ahead of, or equal to, all the others. Numbers spread
wider have no such number (three lanes a third of the range apart), and E is
still one past the winner of that order.

The comparisons of section Slice numbers hold only while every number that
the sequencer holds for a lane (its aligned number, its queued closes and E)
lies within 32,767 of E. Front ends that number the slices of all lanes
alike keep to this.

A lane that aligns while the sequencer runs, with number a, takes part from
slice a + 1 if that is ahead of E, and from E otherwise. Until then slices
are decided without it, and it is not counted as missing. The lane set of
slice E is fixed in the cycle of its last beat, or in its decision cycle if
it has no beats. A lane that would join E but aligns after that cycle takes
part from E + 1, and its close of E is then behind and released (counted in
HALVES_RELEASED).

Closes
~~~~~~

Each lane taking part has a next expected number N, which starts at the
first slice it takes part in and grows by one for each part that it delivers
or misses. A close with number m is handled by d = m - N.

=====  =================================================================
d      Handling
=====  =================================================================
< 0    behind or already closed, released at once with no beats and
       counted in HALVES_RELEASED
0      the lane's part of slice N, queued, N becomes m + 1
> 0    the lane's parts of N to m - 1 are missing, each counted in
       PARTS_MISSING when its slice is decided and treated as closed empty
       with the missing flag, then m is queued as above
=====  =================================================================

The sequencer queues up to four closes per lane, and a missing part takes no
entry. Closes without a half take at most two entries, and the other two are
kept for the lane's two halves, so a close that holds a half always finds
room. A close without a half that finds two such closes queued is dropped and
counted in CLOSES_DROPPED. The lane's N still moves past the dropped number,
so the lane's part of that slice is counted as missing when the slice is
evaluated, also when the lane sends no further close. Its lost hits are
already counted in FIFO drops or no-half drops.

A close without a half (the lane had no free half) is the lane's part as
well. It has no beats and no hits, and it carries the flags that the lane
gave it.

Slice E is complete when every lane taking part has its part of E, either
delivered or missing. The beats of E are granted to a lane as soon as its
part of E is at the head of its queue, holds a half, and slice E - 1 has been
decided. E is decided when the beats of all such parts have been
accumulated. Missing parts and parts without a half add nothing to the
counts.

Release
~~~~~~~

======================================  ==================================================
Case                                    Half released
======================================  ==================================================
alignment close                         at once, unevaluated, not counted
close behind N                          at once, counted in HALVES_RELEASED
slice rejected                          all halves of the slice, after the decision
slice selected                          each half once its partition's copy has ended
selected, half holds no hits            after the decision (the copy sends nothing)
lane disabled                           its queued closes outside the slice being
                                        evaluated, at once, not counted
no lane left taking part                the halves of disabled lanes and of the dropped
                                        slice at once, a part whose beats are still
                                        arriving after its last beat, those of a running
                                        copy as each partition's part of it ends. Queued
                                        closes of enabled lanes are kept.
======================================  ==================================================

A released half is cleared in one cycle and is free again from the next.
The sequencer keeps one pending release for each half of a lane, and sends
at most one release a cycle to each partition, so a lane disabled with both
halves queued has them released on two consecutive cycles. A release asked
for a half whose release is still pending is merged with it.

Overflow
~~~~~~~~

=======================================================  ==============================  ======================
Event                                                    Result                          Header flag
=======================================================  ==============================  ======================
hit while the lane FIFO is full                          dropped, FIFO drops             FIFO overflow
end-of-slice while the lane FIFO is full                 waits in one register on lclk   FIFO overflow
end-of-slice while the FIFO is full and the register     lost, lost end-of-slice         the slice is later
is occupied                                                                              missing
hit of a region at or above REGIONS                      dropped, region drops           none
hit beyond the 32 slots of its region                    dropped, slot drops             slot overflow
hit while no half is free and the FIFO is full           read and dropped, no-half       no-half drop
                                                         drops
end-of-slice while no half is free                       closes with no half at once     no-half drop if hits
                                                                                         were dropped
close without a half, two such closes queued             dropped, CLOSES_DROPPED         the slice is later
                                                                                         missing
=======================================================  ==============================  ======================

A flag marks the slice whose hits were lost. Only hits wait for a half.
While no half is free the sorter stalls on a hit, and it starts to drop
hits only once the FIFO is full. Beside the 16 entries of the FIFO the
sorter holds one word in its input register on clk_core, so the FIFO of a
stalled lane is full once 17 words wait. An end-of-slice word that finds no
free half closes its slice without a half at once, whether or not the FIFO
is full. An end-of-slice word is never dropped while the FIFO or its
register has room, and it always closes its slice.

An end-of-slice word that waits in the register flags its slice FIFO
overflow even when none of the slice's hits were dropped. A lost
end-of-slice keeps slice N open until the lane's next close shows its part
missing. That close takes the hits of N with its own, and its slice is
flagged FIFO overflow even when none of those hits were dropped. The other
lanes can run out of free halves meanwhile, so their next slice can lose
hits, which are counted and flagged by the rules above.

Disabling a lane and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clearing a lane's enable puts the lane in reset and removes it from the
slices at once, so a dead lane can be disabled and the open slice then
closes without it. The enable changes on the clk_cfg edge on which the
write's ``axil_bvalid`` rises. While another lane still takes part, a lane
whose beats of E have already been granted stays part of E. Beats are
granted as soon as the lane's part of E is queued and E - 1 is decided,
before the other lanes have closed E, so for the slice being evaluated when
the enable falls the lane may or may not take part. The header's lanes,
counts and hits agree with each other in both cases. The lane reset clears
the lane's open half and leaves its closed halves for the sequencer to
release, so a copy in progress finishes. A close that arrives from a lane
that is not enabled is released at once.

When no lane is left taking part, for example when the only lane taking part
or every lane is disabled, this rule wins over the rule for granted beats.
The sequencer stops granting beats and drops every slice whose copy has not
started: the slice under evaluation, even with its beats granted, and a
selected slice whose result waits for the output builder. A slice is
therefore sent only when its decision register was loaded on a clk_core
edge before the clk_cfg edge on which the enable falls, and a rejected slice
is counted as decided on the same terms. The copy in progress runs to its
end, so a packet that has begun always ends with its ``axis_tlast``, and its
halves are released as its partitions finish. The halves of the dropped
slices and all halves queued for disabled lanes are released at once, except
a part whose beats are still arriving, which is released after its last
beat.

An enabled lane that is aligned but has not yet joined keeps its queued
closes, which follow its alignment close. The start by the rule in section
Alignment and start sets E one past the highest aligned number, so a lane
whose aligned number is the highest takes part from its join number, and its
queued closes from there on are decided. A queued close that is behind E
after the start is released as behind and counted in HALVES_RELEASED. This
happens when another lane's aligned number is higher, or when the lane
closed a slice while the sequencer waited and so moved its alignment.

The sequencer returns to its reset state at once, without waiting for that
copy, and starts again by the rule in section Alignment and start, without a
core reset. Lanes can be enabled and aligned, and slices decided, while the
copy still runs. The copy of the next selected slice starts only after the
running copy has ended, so its packet follows the running one's
``axis_tlast``.

Resets
------

=============  =========================  ===============================================
Reset          Asserted by                Clears
=============  =========================  ===============================================
core           ``rst_core_n`` low         all clk_core logic of the top and the
                                          partitions but the host-link pipe, with the
                                          status counters, and every lane through its
                                          lane reset
configuration  ``rst_cfg_n`` low          LANE_ENABLE, shadow and active condition sets,
                                          a pending commit, the AXI4-Lite handshake
lane k         core reset, or             lane receiver, FIFO (both sides), end-of-slice
               LANE_ENABLE bit k = 0      register, sorter state, open half, lane
                                          counters, aligned flag
=============  =========================  ===============================================

The minimum length of each reset is derived in the specification, section
Reset lengths. A reset held shorter than its minimum is outside this
specification.

Core reset alone
~~~~~~~~~~~~~~~~

The configuration keeps its registers, so the enabled lanes rejoin by
themselves. Each lane goes through its lane reset and aligns again, and the
sequencer starts by the rule in section Alignment and start. A packet in
progress on the stream is cut without ``axis_tlast``, and the stream's
receiver must treat the core reset as the end of any packet. A read or write
accepted before the third clk_cfg edge after ``rst_core_n`` falls still gets
its response. A read of STATUS, a counter or a lane counter then returns its
value before or after the reset, and after it when it is answered from the
third clk_core edge after the fall until the reset has ended. A STATUS read
returning its value after the reset has bit 5 set. A commit that is
pending is applied during the reset or at the latest |commit idle| after it.

Configuration reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

LANE_ENABLE becomes 0, which disables all lanes, and the sequencer follows
the rule for no lane left taking part. All conditions are disabled in both
sets on one ``clk_cfg`` edge, the second after ``rst_cfg_n`` falls, so every
slice whose evaluation begins after that edge is rejected. The status
counters keep counting. A write or read in flight is abandoned unless its
response is taken by that edge, and so is one accepted on the first clk_cfg
edge after ``rst_cfg_n`` falls, so the chip must reset its AXI4-Lite master
with ``rst_cfg_n`` or let its transfers end first.

Lane reset alone
~~~~~~~~~~~~~~~~

The lane's open slice is lost and the lane stops taking part. The other
lanes and the configuration carry on. The lane reset clears the receiver and
the FIFO's write side as soon as it is asserted, whether or not the lane
clock runs, and the FIFO's read side, the sorter and the lane counters on the
next clk_core edge. Only its release waits for the lane clock. A lane is in
reset at the latest
|lane stop| after the response of the write that clears its enable.

Transfers during and after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. A reset
reaches each port through its synchronizer and the registers between the
clock domains, so each port stops on a fixed edge after its reset port
falls, and stays stopped until the reset has ended. Edge n is the n-th
rising edge of the named clock after the fall. A transfer on an earlier edge
takes place as the table says.

==============  ====================================  ====================================
Port            ``rst_core_n`` falls                  ``rst_cfg_n`` falls
==============  ====================================  ====================================
AXI4-Lite       A transfer accepted on clk_cfg edge   A transfer accepted on clk_cfg edge
                1 or 2 completes with its response.   1 is abandoned, and a response is
                From edge 3 ``axil_awready``,         taken on edge 2 at the latest. From
                ``axil_wready`` and ``axil_arready``  edge 2 ``axil_awready``,
                are low.                              ``axil_wready`` and ``axil_arready``
                                                      are low, and from edge 3
                                                      ``axil_bvalid`` and ``axil_rvalid``.
AXI4-Stream     ``axis_tvalid`` is low from the       not affected
                fall, so no beat is taken on any
                edge after it.
lane k          The lane ignores its port from the    LANE_ENABLE is 0 from clk_cfg edge
                fall. Words sampled before it are     2, and the lane ignores its port
                lost with the open slice.             from the second clk_core edge after
                                                      that.
==============  ====================================  ====================================

After the resets have ended, the AXI4-Lite slave is ready at the latest
|axil ready| after the later of the two, and a transfer offered before that
waits with its valid held. A lane takes words at the latest |lane start|
after the core reset ends with the lane enabled, or after the response of the
write that enables it. Words before that may be ignored, and the first
end-of-slice word taken aligns the lane. The host link is not reset (section
Host link).

Host link
---------

``host_link_out`` in cycle t + 2 equals ``host_link_in`` in cycle t, on every
``clk_core`` cycle in functional mode, whatever the state of the resets. The
pipe has no reset, so ``host_link_out`` is unknown for the first two cycles
after power-up. In scan mode its registers are part of the chains.

Scan
----

The block has 20 scan chains. Chains 0 to 3 are the top's own, and chain
4 + 4k + i is chain i of partition k. Shift runs at 25 MHz on ``scan_clk``
with ``scan_mode`` = 1 and ``scan_enable`` = 1. Capture uses ``scan_mode`` = 1
and ``scan_enable`` = 0. In scan mode all domains run on ``scan_clk``,
the synchronizers are bypassed and each internal reset follows its reset
port, which the tester must hold high during shift. The chain lengths are
given with the hand-off views.

Latency
-------

=====================================================  ==================================
Quantity                                               Value
=====================================================  ==================================
decision after the last lane's end-of-slice            at most 25 core cycles (19 planned)
DECISION_TO_HEADER, decision register to header        5 core cycles
on ``axis_tvalid``, output idle and ready high
host link                                              2 core cycles
bitmap beat 0 after ``seq_beats_valid`` at the         2 core cycles
partition port
last read-out word after ``seq_copy_hold`` rises at    at most 2 core cycles
the partition port
=====================================================  ==================================

The testbench takes the decision latency of a slice as the cycle of its
header's first ``axis_tvalid``, less the lane-clock falling edge that samples
the low half of the last lane's end-of-slice word, counted in core cycles
and rounded up, less DECISION_TO_HEADER.

Partition port
--------------

All signal ports of ``lane_partition`` but the clocks, resets and scan are
registered inside the partition, so outputs come straight from flops and
inputs go into flops first. The partition has no lane number, because the four
instances are the same macro, and the top adds the lane number.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 9 54

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``lclk``
     - in
     - 1
     - south
     - lane clock
   * - ``lane_data``, ``lane_frame``
     - in
     - 16, 1
     - south
     - lane data and frame, both edges of ``lclk``
   * - ``clk_core``
     - in
     - 1
     - north
     - from the top's clock mux, so it carries ``scan_clk`` in scan mode
   * - ``rst_core_n``
     - in
     - 1
     - north
     - core reset from the top's pipeline, synchronized to ``clk_core``
   * - ``scan_clk``, ``scan_mode``, ``scan_enable``
     - in
     - 1
     - north
     - scan controls, with ``scan_clk`` feeding the partition's lclk mux
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - north
     - the partition's four chains
   * - ``cfg_lane_enable``
     - in
     - 1
     - north
     - level, 0 holds the lane in reset
   * - ``seq_beats_valid``, ``seq_beats_half``
     - in
     - 1, 1
     - north
     - pulse to send the four bitmap beats of the half
   * - ``seq_copy_valid``, ``seq_copy_half``
     - in
     - 1, 1
     - north
     - pulse to read out the stored hits of the half
   * - ``seq_copy_hold``
     - in
     - 1
     - north
     - level that pauses the read-out words while 1
   * - ``seq_release_valid``, ``seq_release_half``
     - in
     - 1, 1
     - north
     - pulse to clear the half's bitmap and occupancy, making it free
   * - ``slice_close_valid``
     - out
     - 1
     - north
     - pulse for each slice that the lane closes
   * - ``slice_close_number``
     - out
     - 16
     - north
     - number of the end-of-slice word
   * - ``slice_close_half``
     - out
     - 1
     - north
     - half that holds the slice, meaningless with ``slice_close_nohalf``
   * - ``slice_close_nohalf``
     - out
     - 1
     - north
     - closed empty because no half was free
   * - ``slice_close_first``
     - out
     - 1
     - north
     - first close since the lane reset (alignment)
   * - ``slice_close_hits``
     - out
     - 10
     - north
     - hits stored in the half, 0 to 512
   * - ``slice_close_flags``
     - out
     - 3
     - north
     - [0] FIFO overflow, [1] slot overflow, [2] no-half drop
   * - ``slice_valid``, ``slice_kind``
     - out
     - 1, 1
     - north
     - one beat (kind 0) or hit word (kind 1) on ``slice_data`` this cycle
   * - ``slice_data``
     - out
     - 128
     - north
     - A beat b holds region 4b + r at [32r+31:32r], bit c for channel c of
       the region. A word holds {channel[8:0], payload[20:0]} at [29:0], with
       the upper bits 0.
   * - ``slice_last``
     - out
     - 1
     - north
     - beat 3, or the last word of a copy
   * - ``stat_idle_words``, ``stat_frame_errors``, ``stat_fifo_drops``,
       ``stat_lost_eos``, ``stat_region_drops``, ``stat_slot_drops``,
       ``stat_nohalf_drops``
     - out
     - 16 each
     - north
     - the lane counters, binary, wrapping

Protocol
~~~~~~~~

A close is one cycle of ``slice_close_valid`` with its fields. An alignment
close has ``slice_close_first`` set and holds an empty half, or no half when
both are still held.

When ``seq_beats_valid`` is high at the port, the partition sends the four
beats of that half on four consecutive cycles, beat 0 two cycles later and
``slice_last`` on beat 3. The beats always number four, and regions at or
above REGIONS are zero.

When ``seq_copy_valid`` is high at the port, the partition sends each hit
stored in that half as one word each, at most one per cycle and in no fixed
order, with ``slice_last`` on the last. Their number is the close's
``slice_close_hits``, and a half with no hits sends nothing. While
``seq_copy_hold`` is high the copy pauses, and no word leaves later than two
cycles after the first cycle in which it is high at the port.

When ``seq_release_valid`` is high at the port, the half's bitmap and
occupancy are cleared in one cycle, and the sorter may open the half from the
next cycle.

The lclk-side counters (idle words, frame errors, FIFO drops, lost
end-of-slice) are Gray-coded on ``lclk`` and pass ``sync_cell`` into
``clk_core``, so they lag their events by a few core cycles.

The top keeps these rules, and the partition's behaviour is undefined where
it does not:

* Beats are asked only for a closed half that has not been released.
* A copy is asked only after that half's beats have been received, and only
  one copy runs at a time.
* A release is asked only for a closed half that is not being copied.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - AXI4-Lite read and write of one register accepted in the same cycle
     - The read returns the value before the write. A read accepted in a
       later cycle returns the new value.
   * - AXI4-Lite read and write of different registers in one cycle
     - Both are served independently.
   * - write to a condition register while a commit is pending
     - The write is held with ``axil_bvalid`` low until the commit has been
       applied, and then goes into the shadow set. The commit copies the
       shadow set as it was before the write. A read of that register while
       the write is held returns the value before the write.
   * - any write behind a held write
     - It waits, because one write is in flight at a time. Reads go on.
   * - COMMIT written while a commit is pending
     - Answered OKAY at once. The pending commit serves both.
   * - commit requested during an evaluation
     - Applied after that slice's result is registered and before the next
       evaluation begins, also while that result waits for the output
       builder.
   * - LANE_ENABLE written during an evaluation
     - Applied at once, by the rules in section Disabling a lane and
       restart.
   * - the only lane taking part disabled after its beats are granted
     - The slice is dropped unless its decision register was loaded before
       the edge on which the enable falls. No lane left wins over granted
       beats.
   * - every lane disabled while a copy runs, and a lane enabled again
     - The copy ends with its ``axis_tlast``, a result still waiting is
       dropped, the lane aligns meanwhile, and the next selected slice's
       copy follows the running one.
   * - configuration reset and a pending commit
     - The reset wins. Both sets are cleared and no commit is pending.
   * - bitmap beats and read-out words on ``slice_data``
     - Never in the same cycle. Beats go first.
   * - beat request during a copy
     - The copy pauses for the four beats and then resumes. No word is lost
       or repeated.
   * - beat and copy requests in the same cycle
     - Both are taken. The beats go first.
   * - hit write and read-out read on one bank SRAM
     - The write goes first and the read waits a cycle.
   * - release of a half and a close into the other half in one cycle
     - Both take effect. They do not interact.
   * - closes from several lanes in one cycle
     - Each goes to its lane's queue. There is no order between lanes.
   * - close from a lane in the cycle in which its enable falls
     - Taken as a part or released at once. Both are allowed.
   * - ``seq_copy_hold`` while words are in flight
     - Up to two words follow, and the top has room for them.
   * - hits within a packet
     - The order is free, between lanes and within one lane.
   * - several selected slices
     - Their packets leave in order of slice number and never interleave.
