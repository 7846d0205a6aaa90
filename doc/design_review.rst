Design review
=============

The plan was reviewed before design work, and a second review of the plan
followed while the first RTL was written. Each review worked concrete cases
through the plan by reading and arithmetic, and made no run. The first
review reported the nine faults R1 to R9, and the second the six cases S1
to S6. Every case held for the plan as written. The plan was changed for
each of them, and the specification holds the changed rules. The last
column names the testbench run (``+test=NAME`` of the top-level testbench)
or the check that covers each case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With 96 hits a slice per lane, all in regions 0 to 3, the hits
       of each partition sit in one SRAM. Copying the partitions one after
       another takes 576 cycles against 291 for the next slice, and about
       half the hits are lost.
     - high
     - The four partitions are copied at the same time, each reading only
       its own lane's hits, and the hits of a packet are interleaved by
       lane.
     - test=workload, with slices whose hits fall in one SRAM of each
       partition (throughput figure)
   * - R2
     - After a reset, or when a lane rejoins, the first end-of-slice words
       of the lanes arrive a few cycles apart. The slices they close are
       never evaluated or released, and the sorter stalls for good two
       slices later.
     - high
     - A lane is aligned by its first end-of-slice, whose half is released
       unevaluated, and the sequencer starts one past the highest aligned
       number. A closed half that will not be evaluated is released at once
       and counted.
     - test=align, the four lanes' first end-of-slice words in every order,
       after power-up and after lane enable
   * - R3
     - A lane disabled with 12 hits in its open half keeps them. After it is
       enabled again new hits start at slot 12, and the old channels appear
       under a later slice number. A configuration reset alone does the
       same.
     - high
     - The lane reset clears the open half, and the sorter discards words
       up to the lane's first end-of-slice.
     - test=resets, each lane disabled in mid-slice, and test=cfg_reset,
       the configuration reset alone in mid-traffic
   * - R4
     - With ``axis_tready`` held low until the FIFOs fill, end-of-slice
       words are dropped with the hits. Slices merge under later numbers,
       arrive out of order and strand their halves.
     - high
     - An end-of-slice word is never dropped at a FIFO with room. A full
       FIFO drops hits, and the end-of-slice waits in a register with a
       flag. A slice with no free half still closes, empty and flagged.
     - test=backpressure, ``axis_tready`` held low past the FIFO fill
   * - R5
     - In scan shift the lane resets and the partitions' core reset come
       from scan flops, so shifted zeros reset logic in the chains.
     - high
     - In scan mode every reset is taken straight from its reset port,
       which the tester holds inactive during shift.
     - the scan shift simulation through every chain (``make
       check-scan-shift``), with zeros through the enable and reset-pipeline
       flops
   * - R6
     - Moving a condition takes three register writes, and slices decided
       between them, or during one of them, use a half-written condition.
     - medium
     - Condition writes go to a shadow set, and a commit copies it to the
       active set between slice evaluations.
     - test=config, conditions rewritten and committed in mid-traffic
   * - R7
     - Counted from the clock port, the clk_core insertion of 5.1 ns makes
       ``host_link_out`` miss its output delay by 2.8 ns and ``axis_*`` by
       2.5 ns. Counted from the mean arrival at the port registers it
       passes, but fails if those registers arrive far apart.
     - medium
     - The port registers at the west, east and north edges arrive within
       300 ps of their mean. The partitions take clk_core from the top's
       clock mux.
     - the flat clock report (``make check-clock-report``) and the clocks
       check of sign-off at the top
   * - R8
     - Four partitions of 785 um with 40 um gaps need 3,260 um in a
       3,200 um outline, and the height leaves no rows for the lane port
       buffers.
     - medium
     - Gaps of 15 um, margins of 7.5 um, a 20 um strip of rows below the
       partitions, and an outline of 3,200 by 1,425 um.
     - the floorplan check on the placed design (``make
       event_select-check-floorplan``)
   * - R9
     - Counting the channels and the strip below the partitions as top
       area, the top's 0.545 mm2 of cells fill 0.925 mm2 to 59%, 5 points
       under its target.
     - medium
     - The outline is sized from the top's whole area outside the
       partitions and its SRAMs (64.5%), and is redone from the first
       synthesis.
     - the utilization figure of the floorplan check at each level
   * - S1
     - A long stall of the stream loses an end-of-slice word, and the
       sequencer then waits for that lane's part for ever.
     - high
     - A lane whose number runs ahead has its missing parts treated as
       closed empty and flagged. Its later half waits for its turn, and only
       halves that are behind are released. An end-of-slice with no free
       half closes with no half.
     - test=numbers, one lane losing an end-of-slice word, and
       test=backpressure
   * - S2
     - Slice numbers wrap at 65,536, but the release rule compared them with
       the start number, so the slices after the wrap count as behind.
     - high
     - Numbers are compared by their signed 16-bit difference from the next
       expected number, and so is the highest aligned number.
     - test=numbers, a start near 60,000 and numbers across 65,535 to 0
   * - S3
     - A dead lane cannot be disabled, because lane enables wait for a
       commit that waits for the dead lane's slice.
     - high
     - Lane enables apply at once. Only condition masks, thresholds and
       enables wait for the commit.
     - test=dead_lane, a lane clock stopped in mid-slice and the lane
       disabled
   * - S4
     - All lanes are disabled and enabled again without a core reset, and
       no rule says when the sequencer starts again.
     - high
     - With no lane taking part the sequencer returns to its reset state.
       It starts when at least one lane is enabled and every enabled lane is
       aligned.
     - test=numbers, every lane disabled and enabled again at a far
       number
   * - S5
     - ``rst_cfg_n`` alone changes inputs of running clk_core logic at an
       untimed moment.
     - medium
     - Both top resets are synchronized on assertion as well as release,
       and registers that feed the other domain are reset synchronously.
     - test=cfg_reset, the configuration reset alone at random times in
       traffic, and the crossings check of sign-off
   * - S6
     - The scan capture cycle is never timed, although every domain is
       clocked together in it.
     - medium
     - A mode ``scan_capture`` (``scan_mode`` = 1, ``scan_enable`` = 0) is
       timed at both corners, and the cross-domain hold paths are repaired.
     - setup and hold of sign-off in ``scan_capture`` at the slow and fast
       corners, at both levels

The first review also recomputed these and found them consistent: the
decision latency (about 20 cycles against 25), the pin counts on all edges,
the track capacity of the band above the partitions, the lane window with
data up to 0.8 ns behind the clock, the SRAM read path (0.7 to 0.8 ns of
margin at the slow corner), the partition area with its SRAM strips, and the
IR-drop split.

Open items
----------

The fixes of the second review change the architecture. They add rules to
the sequencer, move the synchronization of both resets and add a timing
mode, so they get the same kind of review as the plan. Its results are in
section Review of the changed rules.

Review of the changed rules
---------------------------

The changed rules were reviewed in the same way, from the requirements and
the specification alone, by working cases through them without runs. The
fourteen cases below were reported. The last column gives the run or check
that covers each case and its state at the time of writing. A case marked
open is a known weakness of the specification or the design that no run has
yet settled.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Lanes 0 to 2 close slice n+1, and lane 3's first end-of-slice (n)
       reaches the sequencer 8 to 12 cycles later, while n+1 is still in the
       count and decision pipeline. Lane 3 joins n+1 after its beats were
       counted, its own close of n+1 never matches, and the sequencer hangs.
     - high
     - The lane set of a slice is fixed in the cycle of its last beat, or its
       decision cycle without beats. A lane that aligns later takes part from
       the next slice, and its close of that slice is released as behind and
       counted. The rule is written in the interface and in the testbench
       model.
     - test=rules, case 1 (alignment swept over 6 to 14 cycles after the
       others' closes), which passes
   * - C2
     - One write changes LANE_ENABLE from 0001 to 0010. No lane is left
       taking part, and the rule that passes over such slices lets the next
       expected number run ahead until lane 1 aligns, so lane 1's closes can
       count as behind.
     - high
     - Return to the reset state whenever no enabled lane takes part or waits
       to join, in every document.
     - test=rules, case 2, which failed and passes since the sequencer
       returns to its reset state (commit ``f840254``)
   * - C3
     - A lane alone is disabled one cycle after its beats are granted. One
       rule decides the slice as usual, another drops it.
     - medium
     - No lane left wins over granted beats. The only lane's slice is dropped
       unless its decision register was loaded on an edge before the one on
       which the enable falls. While another lane takes part, a lane with
       granted beats stays in the slice. The rule is written in the interface
       and in the testbench model.
     - test=review, case lone_disable (the only lane disabled 6 to 33 cycles
       after its end of slice, each outcome checked against the header time),
       which passes, and test=rules, case 3
   * - C4
     - Every lane is disabled while a copy waits on ``axis_tready``, and
       one lane is enabled again before the copy ends. No rule covers its
       closes in between.
     - medium
     - The sequencer returns to its reset state at once and drops every slice
       whose copy has not started. The running copy ends with its ``axis_tlast``,
       lanes align meanwhile, and the next selected copy follows it.
     - test=review, case disable_in_copy (every lane disabled with the buffer
       full, lane 1 aligned and a slice decided before the copy ends), which
       passes
   * - C5
     - The queue rule that let a close holding a half be dropped at a full
       queue was still written in the interface and the protocol model.
     - medium
     - No-half closes take at most two of the four entries, in the RTL, the
       interface, the model (run with room for both halves) and its tests.
     - test=backpressure (every lost hit counted) and ``make model``
   * - C6
     - ``rst_core_n`` held for its 16-cycle minimum holds each lane reset
       for about 5.3 lane-clock cycles, under the lane minimum of 8.
     - medium
     - The minimums are derived from what each reset clears and the edges on
       which its ports stop (specification, section Reset lengths): ``rst_core_n``
       6 clk_core cycles, ``rst_cfg_n`` 3 clk_cfg cycles and a lane enable cleared
       for 1 clk_cfg cycle, which every pair of writes exceeds. The core reset
       then holds each lane reset for at least 10 clk_core cycles.
     - test=reset_edges, each reset at exactly its minimum, alone and
       together, from a random start state (both resets together with
       ``+seed=12``, one after the other with ``+seed=13``) and in each cycle of
       a counter read, a commit and a lane word crossing, which passes
   * - C7
     - With synchronized assertion a reset acts two clock edges after its
       port falls, so a beat or an AXI4-Lite transfer can still complete in
       those two edges.
     - medium
     - The synchronizers' asynchronous outputs assert as the port falls, and
       the registers between the domains take the reset from their timed
       outputs on the second edge. The interface gives the edge on which each
       port stops: AXI4-Lite on clk_cfg edge 3 after ``rst_core_n`` falls and
       edges 2 (readies) and 3 (responses) after ``rst_cfg_n`` falls, the
       stream and the lanes at the fall.
       The minimums count these edges.
     - test=reset_edges, reads held across each reset falling in each clk_core
       cycle around their handshake (answered on edge 1 or 2 of the core reset,
       abandoned on edge 1 of the configuration reset, none later) and the
       core reset in each cycle after a packet starts, which pass
   * - C8
     - A lane's last close of a run is dropped at a full queue and the front
       ends go idle, so the slice waits for that lane's next close, which
       never comes.
     - low
     - A close dropped at a full queue moves the lane past its number, so the
       lane's part is counted missing when the slice is evaluated. The
       sequencer keeps the dropped number for that (RTL change).
     - test=review, case output_wait (empty slices overflow the queue while a
       result waits for the stream, then the front ends go idle), which failed
       with the last slice never decided and passes with the change
   * - C9
     - The latency budget leaves out the close's trip to the sequencer, the
       queue and the grant: 21 to 22 cycles, not 19. The limit of 25 holds.
     - low
     - Add those steps to the budget.
     - test=workload (``FIGURE decision_latency_cycles`` 20)
   * - C10
     - A lane with two queued halves is disabled, and both must be released
       in one cycle over a port that carries one release a cycle.
     - low
     - The sequencer keeps one pending release per half of each lane and sends
       one release a cycle, so two queued halves leave on consecutive cycles.
       The interface states it.
     - test=review, case two_halves (a lane disabled with both halves queued
       and no beats granted, then back at the full rate with no hit lost),
       which passes
   * - C11
     - Lanes align at numbers a third of the range apart, so no highest
       number exists to start from.
     - low
     - The start number is found in a fixed lane order (lane 0 against 1, lane
       2 against 3, then the winners), not in arrival order, so it is defined
       for any spread and is the highest number when the spread is below
       32,767. The rules assume that the numbers held for a lane stay within
       32,767 of E.
     - test=review, case far_alignment (four sets of numbers a third of the
       range apart, in varied arrival orders), which passes
   * - C12
     - In the model's test of the behind rule across the wrap, the early
       lane's closes arrive before the start and count as alignment closes,
       so the expected release count is wrong.
     - low
     - Run the early lane two slices behind in time.
     - test=rules, case behind_wrap (two halves released as behind, slices
       0 to 2 decided in order), which passes
   * - C13
     - A selected decision waits on ``axis_tready``, a commit waits on the
       evaluation, and a held condition write blocks a later LANE_ENABLE
       write for as long as ``axis_tready`` stays low.
     - low
     - The evaluation ends when the result is registered, so a commit and a
       write held behind it go ahead while a selected result waits for the
       output builder (RTL change). The waiting slice keeps its results.
     - test=review, case output_wait (commit within 32 clk_cfg cycles with
       ``axis_tready`` low, old results on the waiting slice), which failed and
       passes with the change
   * - C14
     - In scan_capture the latency of ``scan_clk`` to each partition's
       ``scan_clk`` pin has no budget and differs between the four
       placements, while the lane-clock to clk_core paths inside the macro
       need hold margin from it.
     - low
     - The scan_clk latency is budgeted at the fast corner, 0.35 to 0.75 ns
       at each partition's ``scan_clk`` pin and 1.00 to 1.25 ns at its
       ``clk_core`` pin, the same in all four placements, and the partition's
       scan SDCs repair its hold for every offset that the budget allows
       (doc/constraints.rst).
     - scan_shift and scan_capture slack at both levels, and the flat check,
       which holds each placement's latencies to the budget and the flat
       scan hold at both corners

The review also recomputed these and found them consistent: the behind test
across the wrap, alignment closes that arrive just before or after a
decision, missing parts taking no queue entry, the cap arithmetic of the
queue, the decision service time of 12 cycles, the lane FIFO clearing at the
core reset minimum, the lane start and stop bounds, the disable length
against the close path, AXI4-Lite readiness after either reset, commits with
slices decided every cycle, and the header field widths.

Review of the revised floorplan
-------------------------------

The first routed pass came out at 1.87:1, because the partition stood its SRAMs two high, and the
floorplan was revised to reach about 2.2:1 with the four SRAMs in one row across the partition.
The revision was reviewed from the requirements and the specification alone, by reading and
arithmetic. The four cases below held, and the floorplan was changed for each. The layout follows
the revised arrangement, so no case of its own arose from the build.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The north band of 180 by 725 um holds about 1,500 scan flops at
       63.5 um2 or more each, 73 % of the band in flops alone, while the two
       logic columns hold only the 128 read-data flops and delay cells. The
       bands end near 83 % and the columns act as 125 um channels.
     - high
     - The columns are placement area at the average density and take part
       of the bitmaps and occupancy. Band heights follow from the placed
       area of their units.
     - The floorplan check's utilization of each band and column on the
       placed partition (south 65.8 %, north 64.4 %, columns 58.8 % and
       54.6 % against 62.5 %), and the first global route of the
       partition, which ends with no edge short of tracks.
   * - F2
     - A step of 725 plus 22.5 um is 16.39 strap pitches of 45.6 um, so
       the partitions land off the top's site, track and strap grid, and
       the four lane paths meet different tracks and straps. 805 um is
       212.96 rows.
     - high
     - Every size is snapped to sites and rows, and the step is a whole
       number of strap pitches: partitions of 722.40 by 805.14 um, gaps of
       22.56 um and a step of 744.96 um, 16 straps at 46.56 um.
     - The floorplan check on the placed top (sites, rows, tracks and all
       31 straps of each partition continued by a top strap), and the
       capture table, identical in all four placements.
   * - F3
     - Sized as written, the partition is at 61.7 % and the top at 62.8 %,
       both under their targets, and the row of partitions is wider than
       the outline.
     - medium
     - Size from the targets and the placed area: 2,972.64 by 1,353.24 um
       (357 rows of core, 2.197:1).
     - The floorplan check's utilization and ratio on the placed design:
       partition 62.63 %, top 64.29 %, ratio 2.197 (62.27 % and
       64.31 % at release 1.0).
   * - F4
     - Delay cells were planned on the SRAM address only. The write data and
       bit mask need about 0.91 ns of hold at the slow corner, so 512 data
       bits in the partitions and 128 in the output buffer would miss hold.
     - medium
     - Every address, data and mask input of every SRAM gets its hold met
       next to its pin, unless the wrapper ties the pin.
     - Hold by SRAM input class at both corners on the final layouts
       (``make <level>-sram-hold``), listed in the run record, and hold in
       sign-off at both levels.

Review of release 1.3
---------------------

Release 1.3 adds veto conditions and the counter SLICES_VETOED as a functional ECO on the
signed-off top of release 1.2.1 (specification, section Veto conditions). Its plan was reviewed
from the requirements, the plan, the released project and the sign-off command's notes, by
reading and arithmetic and without runs. The five cases below held, and the plan was changed
for each. The figures of the patch in the table are counted from its RTL. The checks in the last
column belong to the ECO's own sign-off configuration, and their results go into the run record
Release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan asked for new testbench runs that reach the wrap of the 32-bit counter by
       forcing it or by a long count. The testbench already has the twelve runs that the design check allows,
       may not force signals inside the design, and takes 70 s. A wrap takes 2^32 slices, so no
       short run can catch a mutant in the counter's upper bits.
     - high
     - The veto cases go into named existing runs without making them slower. The wrap follows
       from the counter's form, a plain increment like the other slice counters, and surviving
       mutants in its upper bits are listed with that reason.
     - The design, bench, coverage and mutant checks of the ECO's configuration, and the run
       times in the run record Release 1.3.
   * - E2
     - The patch adds 130 flops, 48 on clk_cfg and 82 on clk_core. Stitched into the nearest
       chain, the clk_cfg flops land in clk_core segments, where each needs new lockup latches,
       and the four top chains lose the balance within one flop that the floorplan check
       requires.
     - high
     - Each new flop joins the chain order of its own domain, beside a flop on its clock leaf,
       and the three cuts between the top's chains move so that the chains stay within one
       flop. No domain change or lockup latch is added.
     - The scan shift simulation through every chain of the ECO's netlist, the chain rule of
       the floorplan check, and hold in ``scan_shift`` at the fast corner.
   * - E3
     - Touched paths repaired by upsizing base cells move those cells in legalization, which
       fails the frozen placement check. A new leaf buffer that takes over sinks of the base
       fails the frozen clock-tree check.
     - high
     - Touched paths are repaired with new cells, and the base cells stay locked. A base cell
       is resized only where nothing else serves, and is then named as a frozen exception. New
       leaf buffers drive only new registers.
     - The frozen check of the ECO's configuration, with its counts of cells moved and
       resized.
   * - E4
     - A goal on the added cells taken from the patch's synthesis alone fails by construction
       once hold, clock-tree and repair cells are added, and power goals raised by the ECO
       run's own measured power cannot fail. The 130 new scan flops alone take at least
       8,255 um2 (63.5 um2 each), more than the 7,430 um2 left under the top's cell-area goal.
     - medium
     - The ECO's goals are fixed as numbers before the first layout of the patch. The added
       cells stay within the patch's synthesized cells plus stated allowances, and the area,
       power and clock power goals rise only by the patch's synthesized area and estimated
       power.
     - The goals check of the ECO's configuration, with the derivation of each goal in the run
       record Release 1.3.
   * - E5
     - CI would run only the lock, design and bench checks on the changed RTL, which leaves it
       without coverage, mutants or an equivalence proof of the ECO's netlist, although CI
       takes about 12 minutes against its aim of 30.
     - medium
     - CI runs the lock, design, bench, coverage and mutant checks on the ECO's configuration,
       the ECO stage, and the equivalence proof of the ECO's netlist against the patched RTL.
     - CI's log on the release commit of release 1.3.

Review of release 1.4
---------------------

Release 1.4 takes the veto conditions of release 1.3 into the RTL, adds spare-cell groups to both
levels and lays the block out again. Its plan was reviewed from the requirements, the plan, the
released project and the sign-off command's notes, by reading and arithmetic and without runs.
The review also recomputed the outlines and found them inside the utilization bands and the area
goals, with the partition about 16 sites wider and the top 3 to 7 rows taller. The four cases
below held, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Spare scan flops (about 18 to 36 in each partition and 74 to 150 at the top) are on no
       chain and have tied clocks. The floorplan check fails every scan flop that is on no chain,
       the scan shift check fails on scan flops off the chains, and the route check reports every
       register clock pin without a clock, tied ones included, so neither CI nor ``make signoff``
       could pass. A spare flop taken into use and left off the chains would break full scan.
     - high
     - The three checks leave out a spare flop or clock gate only while its inputs are tied and
       its outputs open, and still fail on any other scan flop off the chains or unclocked
       register. Each check has a self-test with one spare flop, which passes tied and fails once
       the flop is wired. A spare flop taken into use is stitched into its own domain's chain by
       the same metal change (specification, section Scan).
     - The self-tests of the three checks in CI, and the three checks on both levels in
       ``make signoff``.
   * - R2
     - The README would have release 1.3 rebuilt from its release commit. At that commit the run
       table of sign-off figures has no row for the ECO's configuration, so the record check of a
       plain ``make signoff`` fails there; the rows landed with the commits that recorded the
       release.
     - medium
     - The README names the commit that records release 1.3 for its rebuild.
     - A ``make signoff`` from a fresh clone of that commit.
   * - R3
     - A rule on the largest distance from any standard cell to its nearest spare group counts
       the 68 lane-port buffers fixed in the top's south strip, where no group can stand. The
       nearest band row is about 830 um away, so a figure derived from the grid's pitch fails on
       them by construction, and a figure of 830 um passes any grid.
     - medium
     - The distance is taken over the cells that placement places. Cells fixed by script (the
       lane-port buffers, port buffers, tap and end cells) are left out, and the floorplan
       documents say so.
     - The floorplan check's spare rule in CI, with its figures derived in the floorplan
       documents.
   * - R4
     - The plan kept the ECO's netlist matching, hook-up, incremental routing and frozen
       exception list while it removed the veto stage, its configuration and its CI steps. The
       exception list existed only in that configuration and named release 1.2.1's cells, and the
       scripts would have had no make target or CI step.
     - medium
     - The ECO's scripts retire with the veto stage. The next ECO starts from release 1.3's
       scripts at its commit.
     - The head of main at release 1.4, where every script has a make target and a CI step.

Review of release 1.5
---------------------

Release 1.5 gives the registers with a synchronous reset a reset whose assertion leaves a clock edge,
lets the AXI4-Lite slave ignore address bits 1 and 0, and carries the chip's misalignment of up to
100 ps between ``clk_cfg`` and ``clk_core`` in the constraints. These changes were reviewed from the
requirements, the specification and the changed RTL and constraints, by working edges through them
without runs. The five cases below were reported. The change to the output builder's copy pace was
not part of this review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - ``rst_cfg_n`` falls between two ``clk_cfg`` edges and a read is offered on edge 2. The slave's
       accept register saw the timed reset one edge late, so ``axil_arready`` was high on edge 2,
       the edge on which the handshake registers take the reset, and the read was accepted and
       never answered.
     - medium
     - The readies also take the timed configuration reset, so only a transfer on edge 1 is
       abandoned, and the interface gives the readies low from edge 2.
     - test=reset_edges and the port checker, which fail a handshake from edge 2 of a
       configuration reset
   * - T2
     - The specification still placed ``clk_cfg`` 0.08 ns behind ``clk_core`` and gave no
       uncertainty between the two clocks beyond each clock's own.
     - low
     - The specification's sections Clock structure and Timing budgets give the offset of 0.18 ns
       and the 0.1 ns between the clocks.
     - The documents of release 1.5
   * - T3
     - The flow and the clock tree document said that the paths from ``clk_core`` into
       ``clk_cfg`` have hold to spare, but the timed core reset into the slave's accept register
       and the commit grant are one to three gates deep and need about 0.33 ns at the fast corner.
     - low
     - The texts say that the hold repair takes care of those paths. The repair now adds its margin
       to the uncertainty between the two clocks as well.
     - The top's sign-off, slack check
   * - T4
     - The reset ports are bounded to one ``clk_core`` period up to the synchronizers, longer than
       the clock's insertion, so a fall just before an edge at the pins can be sampled an edge late.
       A status read answered on the second ``clk_core`` edge of a core reset can then return the
       value before the reset.
     - low
     - The interface gives the value after the reset only for reads answered from the third
       ``clk_core`` edge. The port edges of the table hold with that slip.
     - None by a run: a simulation without delays does not show the slip
   * - T5
     - A lane reset from LANE_ENABLE clears the partition's lane counters through their clear pins,
       and the top's copies sample them without a timed path through that clear. A read of the lane's
       counters at that moment could return a partly cleared value.
     - low
     - The enable register is a synchronous clear of the lane's core side, counters and
       synchronizers included, so no core-clock register is cleared from a clock and the copies
       take the value before the clear or 0, on ordinary paths of ``clk_core``.
     - The flat timing's lane reset check, at both corners
