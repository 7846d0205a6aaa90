Release 1.7
===========

Release 1.7 corrects the specification's condition for no loss at the full rate (section Shortest
slice at the full rate). It changes no file that the build reads: the RTL, constraints, scripts and
layouts are those of release 1.6, whose figures stand (run record Release 1.6).

The change
----------

=========================================== ================================ ==============================
Fault                                       Mend                             Check that failed before it
=========================================== ================================ ==============================
the condition bounded each slice's wait at  the bound is 31 cycles for every none by design: a document
36 cycles, counted from a copy whose four   REGIONS from 6 to 16 with the    change, measured on a copy of
read-outs end together; alternating slices  lane clocks at 20 ns, set by the the bench (section Full rate)
of 32 and 16 hits at that bound lost a hit  lane whose read-out ends last;
at 20 ns where one lane's hits fall in the  32 and 16 are outside it, and no
SRAM of its slice before, and with REGIONS  bound is stated for lanes 1 %
= 6 in random regions; with the lanes 1 %   fast (specification, section
fast in most such runs                      Shortest slice at the full rate)
=========================================== ================================ ==============================

Full rate
---------

The wait formula of release 1.6, w = 2a - 3b + 20 + c, counts from a copy whose four read-outs end
together. The four partitions are copied at the same time into the output builder's staging,
which writes one line of four words every second cycle. Where the sorter writes one lane's next
hits into the SRAM that the copy reads on that lane (``read_conflict`` in the slice bank), and the
other lanes' hits fall elsewhere, that lane's reads give way while the other lanes fill the
staging, and its read-out ends last. In three traced runs of alternating 32 and 16 at 20 ns with
REGIONS = 16, the copies of 32 hits ended at 67 to 69 cycles from the copy's start at the output
builder on every lane with all lanes' hits in random regions of the first SRAM, and at up to 73
and 74 cycles on one lane with each slice's hits in one random region or with lane 0's hits in its
first region and the other lanes' spread, within the copy row's 2(H + 1) + 10 = 76. That lane's
half is released that much later, its next hits wait longer, and its FIFO drops a hit.

The excess grows with the slice copied, so the formula's wait at which hits are first lost falls
as the slices grow: at 20 ns, 34 cycles for alternating 34 and 18 hits, 33 for 38 and 21, 30 for 50
and 30 (table below). With a - b <= 16 a pair at the wait bound W has at most 68 - W hits in its
longer slice; at 31 the pair where both bounds meet is 37 and 21, and 36 and 20 (a wait of 32) and
35 and 19 (33) lost no hit at 20 ns. With the lanes 1 % fast a pair delivers its words in 1 % less
time while the copies keep their length, and the lane read last ended past the copy row in the
traced losses (89 cycles for 38 hits against 88, 95 for 40 against 92): pairs at a - b = 16 with
waits of 30 and 28 cycles, inside the condition, lost a hit in about 1 run in 1,000, so no bound
is stated for lanes faster than 20 ns.

All runs below used a copy of the bench (not committed, since no new test belongs to this change)
with a test that takes a list of slice sizes, a layout of the hits, a lane period, a spacing of
the lanes and a lane-clock phase, and that prints each copy's start and each lane's end at the
output builder, on the RTL of this release built with REGIONS at 16, at 10 and at 6. Each run
aligns the lanes, then sends the sizes on every lane at one word per lane-clock cycle with no idle
words, condition 0 selecting every slice and ``axis_tready`` high, and counts the hits delivered
and the FIFO and no-half drops. Lane clocks are 20 ns or 19.8 ns on all four lanes, the lanes 3.7
ns, 5 ns or a random time up to 20 ns apart, at a random phase to the core clock. The layouts of
the hits are: spread (hit h in region h + lane + slice mod REGIONS); the first SRAM (region h mod
4); random regions; one random region per slice; random regions of one random SRAM per slice (of
the first SRAM where the slice has more hits than the picked SRAM holds); random regions of the
first SRAM; lane 0's hits in random regions of the first SRAM, in one random region per slice or in
its first region, with the other lanes' spread; and every lane's hits in the first region. The
figures are runs that lost at least one hit, out of the runs made.

============================================== ========= =====================================================
Measurement                                    Runs      Result
============================================== ========= =====================================================
alternating 32 and 16, 40 pairs, six layouts   3,600     spread, first SRAM, random regions of the first SRAM:
(spread, first SRAM, random regions, one                 none; REGIONS 16, random regions: none; REGIONS 6,
random region per slice, random regions of               random regions: 1 of 150 at 20 ns, 10 at 19.8 ns; one
one random SRAM, random regions of the first             region per slice: 4 (REGIONS 16) and 3 (6) of 150 at
SRAM), both lane clocks, three spacings, 50              20 ns, 127 and 93 at 19.8 ns; one random SRAM: 2 and
runs each, REGIONS 16 and 6                              1 at 20 ns, 123 and 102 at 19.8 ns
alternating 32 and 16 with the one-lane        360       lane 0 in the first SRAM: 4 of 45 at 20 ns, 30 at
layouts and every lane in the first region,              19.8 ns; lane 0 in its first region: 7 and 30; lane 0
REGIONS 16                                               in one region per slice: 0 and 17; every lane in the
                                                         first region: none
alternating a and a - 16 (wait 68 - a), a =    6,720     REGIONS 16, 240 runs a point: at 20 ns 3, 7 and 5 for
32 to 36, 38, 40, 40 pairs, one region per               a = 32 to 34, none from 35; at 19.8 ns 216, 211, 211,
slice and one random SRAM, REGIONS 16 and 6              6 for a = 32 to 35, none from 36. REGIONS 6: at 20 ns
                                                         5, 6 and 1, none from 35; at 19.8 ns 155, 169, 159, 6,
                                                         0 for 36, 1 for 38, 0 for 40
the same with the one-lane layouts in the      1,440     a = 34: 2 of 120 at 20 ns, 61 at 19.8 ns; 35: 0 and
first SRAM or first region, a = 34 to 38, 40,            3; 36 to 40: none
REGIONS 16
alternating 40 and 24 (wait 28) and 39 and 23  2,880     40 and 24: 1 of 480 at 19.8 ns with REGIONS 16 and 1
(29), 40 pairs, four layouts of the table,               of 480 with 6, none of 480 at 20 ns with either; 39
REGIONS 16 and 6                                         and 23: none of 240 at either clock with either
alternating a and b for the table, 20 pairs,   4,992     the specification's table; 74 runs of 53 and 30, 67
four layouts (one region per slice, one                  and 40 and 68 and 40, rows that lose hits, stopped at
random SRAM, lane 0 in the first SRAM or in              the bench's limit of 30 errors and count as lost
its first region), 96 runs a row and clock,
REGIONS 16
the same near the largest a, REGIONS 6         1,920     the same largest a as REGIONS 16
the runs at the bound of 31: 39 steps from     6,402     REGIONS 16: none lost
steady slices of 16 to 64 hits, 30 random      6,402     REGIONS 6: none lost
runs of 18 slices, equal slices of 15, 16, 20  277       REGIONS 10: none lost (stopped, below)
and 32 and the alternation at the largest a
allowed for each b from 17 to 40, in seven
layouts, both clocks, three spacings
the same runs at a bound of 28                 2,243     none lost (stopped, below)
============================================== ========= =====================================================

Every lost hit was a FIFO drop, with no-half drops as well in 31 runs of 67 or 68 and 40 with
the lanes 1 % fast. Phases were drawn, not swept. Three sets were stopped before their end: the
runs at the bound of 31 with REGIONS = 10 and those at a bound of 28, when alternating 38 and 22
lost a hit with the lanes 1 % fast and the lane-clock range was narrowed to 20 ns in place of
another bound, and the first attempt at REGIONS = 6, whose 7 runs with a layout that asked for
more hits than the picked SRAM holds waited on the test's own placement; those were run again
with the first SRAM and are not counted.

Figures
-------

Release 1.7 has release 1.6's netlists, layouts and figures: the ``make signoff`` of the release
commit (section Release runs) gave setup +0.248 / +0.166 ns at the slow corner, hold +0.063 /
+0.065 ns at the fast corner, cell area 258,113 / 1,017,472 um2, power 9.05 / 71.15 mW, 12,103 /
55,081 placed cells and 1,092,913 / 4,811,113 um of wire (partition / top), those of signoff-29
and signoff-top-26, and both record checks compared them with ``runs/signoff.csv``.

Release runs
------------

On the release commit ``d458028``, ``make signoff SIGNOFF_JOBS=2`` from a fresh clone into an empty
build folder passed 7 of 7 steps in 75 min 46 s, with CI and then the partition's release run
beside it, and ``signoff run --release`` passed on both levels in that clone beside the locked
files, on its build. The final DEFs of this build have MD5 sums ``f6c2fca3de50395369088bc6c135c9df``
(partition) and ``1dea7371f8d2d403b4770b71add0b12d`` (top); release 1.6's build was not kept, so
they were not compared byte for byte with its DEFs. CI (``.ci/run`` with no home folder, from a
fresh clone of ``d458028``) passed 23 of 23 steps in 25 min 16 s beside the sign-off.

=========================== ======== ===============================================================
Step (``d458028``)          Time     Result
=========================== ======== ===============================================================
build-lane_partition        134 s    synthesis and layout to GDS (final-41)
build-views                 33 s     the partition's abstract and one timing model per corner
build-event_select          685 s    synthesis and layout to GDS (final-top-66)
signoff-lane_partition      1,836 s  SIGNOFF PASS, 30 checks (signoff-31), record compared
signoff-event_select        2,476 s  SIGNOFF PASS, 32 checks (signoff-top-28), beside the
                                     partition's, record, levels, goals and faults compared
checks                      99 s     reset, scan shift through all 20 chains, flat timing, lane
                                     reset timing, flat clocks and capture table
account                     10 s     cell account of both levels, every target met
release-13                  24.5 min ``signoff run --release``, lane_partition, SIGNOFF PASS, 30
                                     checks, lock and record compared
release-top-10              35.6 min ``signoff run --release``, event_select, SIGNOFF PASS, 32
                                     checks, lock, record, levels, goals and faults compared
ci-17a                      25.3 min ``.ci/run``, 23 of 23 steps
=========================== ======== ===============================================================

The step times are those that ``make signoff`` printed; the two sign-off steps ran side by side,
and the machine also ran CI and the partition's release run, so they are longer than release
1.6's.

Open, and what was not run
--------------------------

- Alternating slices of 32 and 16 hits per lane are outside the condition and lose hits in the
  layouts above; no condition that holds wherever the hits fall can include them with this
  design. The longest alternation with 16 hits that lost no hit is 31 and 16, which the
  condition also refuses (its wait of 34 is over the bound).
- No bound is stated for lane clocks faster than 20 ns: with the lanes 1 % fast, pairs inside the
  condition lost a hit in 3 of 2,640 runs of 40 pairs.
- Where both bounds meet (37 and 21 hits) the condition keeps no hit of the longer slice in hand.
- REGIONS 7 to 9 and 11 to 15 were not built, and REGIONS 10 ran 277 runs only; lane clocks
  slower than 20 ns were not run.
- The copy of the bench that made these runs is not committed, and no committed bench run covers
  runs of decreasing sizes or the layouts above at the full rate.
