Design review
=============

The plan was reviewed twice before design work. Each time concrete cases
were worked through it by reading and arithmetic, and no run was made. The
first review reported the nine faults R1 to R9, and the second the six cases
S1 to S6. The plan was changed for each of them, and the specification
holds the changed rules. The runs named in the last column are the testbench
runs and checks that cover each case.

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
     - bench run test=workload, with slices in one SRAM of each partition
       (throughput figure)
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
     - bench run test=alignment, first end-of-slice words in every order
   * - R3
     - A lane disabled with 12 hits in its open half keeps them. After it is
       enabled again new hits start at slot 12, and the old channels appear
       under a later slice number. A configuration reset alone does the
       same.
     - high
     - The lane reset clears the open half, and the sorter discards words
       up to the lane's first end-of-slice.
     - bench run test=resets, lane disable in mid-slice and configuration
       reset in mid-traffic
   * - R4
     - With ``axis_tready`` held low until the FIFOs fill, end-of-slice
       words are dropped with the hits. Slices merge under later numbers,
       arrive out of order and strand their halves.
     - high
     - An end-of-slice word is never dropped at a FIFO with room. A full
       FIFO drops hits, and the end-of-slice waits in a register with a
       flag. A slice with no free half still closes, empty and flagged.
     - bench run test=stall
   * - R5
     - In scan shift the lane resets and the partitions' core reset come
       from scan flops, so shifted zeros reset logic in the chains.
     - high
     - In scan mode every reset is taken straight from its reset port,
       which the tester holds inactive during shift.
     - scan shift simulation through every chain, with zeros through the
       enable and reset-pipeline flops
   * - R6
     - Moving a condition takes three register writes, and slices decided
       between them, or during one of them, use a half-written condition.
     - medium
     - Condition writes go to a shadow set, and a commit copies it to the
       active set between slice evaluations.
     - bench run test=conditions
   * - R7
     - Counted from the clock port, the clk_core insertion of 5.1 ns makes
       ``host_link_out`` miss its output delay by 2.8 ns and ``axis_*`` by
       2.5 ns. Counted from the mean arrival at the port registers it
       passes, but fails if those registers arrive far apart.
     - medium
     - The port registers at the west, east and north edges arrive within
       300 ps of their mean. The partitions take clk_core from the top's
       clock mux.
     - flat clock report of the port registers, and the clocks check of
       sign-off at the top
   * - R8
     - Four partitions of 785 um with 40 um gaps need 3,260 um in a
       3,200 um outline, and the height leaves no rows for the lane port
       buffers.
     - medium
     - Gaps of 15 um, margins of 7.5 um, a 20 um strip of rows below the
       partitions, and an outline of 3,200 by 1,425 um.
     - floorplan check on the placed design
   * - R9
     - Counting the channels and the strip below the partitions as top
       area, the top's 0.545 mm2 of cells fill 0.925 mm2 to 59%, 5 points
       under its target.
     - medium
     - The outline is sized from the top's whole area outside the
       partitions and its SRAMs (64.5%), and is redone from the first
       synthesis.
     - utilization figure of each level after placement
   * - S1
     - A long stall of the stream loses an end-of-slice word, and the
       sequencer then waits for that lane's part for ever.
     - high
     - A lane whose number runs ahead has its missing parts treated as
       closed empty and flagged. Its later half waits for its turn, and only
       halves that are behind are released. An end-of-slice with no free
       half closes with no half.
     - bench run test=stall, and test=review_cases
   * - S2
     - Slice numbers wrap at 65,536, but the release rule compared them with
       the start number, so the slices after the wrap count as behind.
     - high
     - Numbers are compared by their signed 16-bit difference from the next
       expected number, and so is the highest aligned number.
     - bench run test=wrap, with numbers across 65,535 to 0
   * - S3
     - A dead lane cannot be disabled, because lane enables wait for a
       commit that waits for the dead lane's slice.
     - high
     - Lane enables apply at once. Only condition masks, thresholds and
       enables wait for the commit.
     - bench run test=resets, with a dead lane disabled
   * - S4
     - All lanes are disabled and enabled again without a core reset, and
       no rule says when the sequencer starts again.
     - high
     - With no lane taking part the sequencer returns to its reset state.
       It starts when at least one lane is enabled and every enabled lane is
       aligned.
     - bench run test=alignment, with every lane disabled and enabled
   * - S5
     - ``rst_cfg_n`` alone changes inputs of running clk_core logic at an
       untimed moment.
     - medium
     - Both top resets are synchronized on assertion as well as release,
       and registers that feed the other domain are reset synchronously.
     - clock-domain crossing check of sign-off, and bench run test=resets
       with the configuration reset alone
   * - S6
     - The scan capture cycle is never timed, although every domain is
       clocked together in it.
     - medium
     - A mode ``scan_capture`` (``scan_mode`` = 1, ``scan_enable`` = 0) is
       timed at both corners, and the cross-domain hold paths are repaired.
     - setup and hold in ``scan_capture`` at both corners, open until the
       constraints and the layout show it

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
mode, so they must get the same kind of review as the plan. That review has
not been made yet.

Case S6 stays open until the constraints and the layout show the
``scan_capture`` mode timed at both corners. None of the covering runs above
has been made yet, and their results are kept with the run records.
