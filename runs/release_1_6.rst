Release 1.6
===========

Release 1.6 mends the last open part of release 1.5's reset item: a lane reset cleared the
partition's core side, the lane counters among it, through clear pins that no timing followed
(Design review, case T5). Both levels are laid out again on a taller outline. The specification's
full-rate condition is corrected twice, for runs of decreasing sizes and for hits that fall in one
SRAM, and the hand-off tables are regenerated from the new layout. Its commit is ``00c4d88``.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` from a fresh clone of ``ad68972`` into an
empty build folder passed 7 of 7 steps in 49 min 3 s: SIGNOFF PASS for the partition (signoff-29,
29 checks) and the top (signoff-top-26, 31 checks, with levels, goals and the ``[[fault]]``), and
the own checks, the lane reset check among them, and the cell account passed. Its layouts,
final-39 and final-top-64, have DEFs byte for byte those of the trial final-38 and final-top-63.
The commits after ``ad68972`` change the floorplan check's self-test, which ``make signoff`` does
not run, the documents, the records and the pictures. ``signoff run --release`` passed on both
levels in a clone of ``d79ac72`` beside the locked files, on that build: release-11 (partition, 30
checks, lock and record compared, 16.0 min) and release-top-8 (top, 32 checks, lock, record,
levels, goals and faults compared, 28.0 min). CI (``.ci/run`` with no home folder, from a fresh
clone) failed one step on ``982eb13`` (ci-16a) and one on ``ad68972`` (ci-16b), both mended
(section Floorplan), and passed 23 of 23 steps on ``00c4d88`` in 15 min 44 s (ci-16c).

On the release commit ``00c4d88``, ``make signoff SIGNOFF_JOBS=2`` from a fresh clone into an empty
build folder passed 7 of 7 steps in 46 min 3 s: SIGNOFF PASS for the partition (signoff-30, 30
checks, the record compared) and the top (signoff-top-27, 32 checks), with DEFs byte for byte those
of final-39 and final-top-64 and the same figures. ``signoff run --release`` then passed in that
clone on its build: release-12 (partition, 30 checks, lock and record compared, 13.8 min) and
release-top-9 (top, 32 checks, lock, record, levels, goals and faults compared, 24.4 min). The
stricter antenna deck (``make antenna-strict``) found 0 markers over 31 rules on the top's GDS of
final-top-64 in 31.5 min, and on ``00c4d88`` the four-state bench passed 12 of 12 runs and
``make mutant-proofs`` both proofs.

=========================== ======== ===============================================================
Step (``ad68972``)          Time     Result
=========================== ======== ===============================================================
build-lane_partition        48 s     synthesis and layout to GDS (final-39), DEF byte for byte
                                     final-38's
build-views                 12 s     the partition's abstract and one timing model per corner
build-event_select          233 s    synthesis and layout to GDS (final-top-64), DEF byte for byte
                                     final-top-63's
signoff-lane_partition      1,009 s  SIGNOFF PASS, 29 checks (signoff-29)
signoff-event_select        1,810 s  SIGNOFF PASS, 31 checks (signoff-top-26), beside the
                                     partition's
checks                      76 s     reset, scan shift through all 20 chains, flat timing, lane
                                     reset timing, flat clocks and capture table
account                     7 s      cell account of both levels, every target met
release-11                  16.0 min ``signoff run --release``, lane_partition, SIGNOFF PASS, 30
                                     checks, lock and record compared
release-top-8               28.0 min ``signoff run --release``, event_select, SIGNOFF PASS, 32
                                     checks, lock, record, levels, goals and faults compared
views-16                    about    capture table and integration tables regenerated from
                            10 min   final-39 and final-top-64, with the views they read
=========================== ======== ===============================================================

The step times are those that ``make signoff`` printed; the two sign-off steps ran side by side.

The change
----------

=========================================== ================================ ==============================
Fault                                       Mend                             Check that failed before it
=========================================== ================================ ==============================
a lane reset from LANE_ENABLE cleared the   the enable register is a         the flat timing's lane reset
partition's core side, the lane counters    synchronous clear of the lane's  check (``make checks``): on
and their synchronizers included, through   core side; those registers keep  release 1.5's layout 263 clear
their clear pins, a clear launched from     the core reset as their          pins per lane follow the
``clk_core`` that no timing followed        asynchronous reset               enable, 1,407 path ends behind
(Design review, case T5)                                                     them, worst -3.406 ns slow
the specification's full-rate condition     a wait carried from slice to     none by design: a document
bounded each pair of consecutive slices,    slice, with what a copy in one   change, measured on a copy of
and sequences that meet it lose hits, in    SRAM adds (specification,        the bench (section Full rate)
runs of decreasing sizes and where a lane's section Shortest slice at the
hits fall in one SRAM                       full rate)
the hand-off tables (pins, clocks, scan     regenerated from release 1.6's   none: generated files
chains, lane capture) were those of         final databases
release 1.5's layout
=========================================== ================================ ==============================

Lane reset
----------

Before release 1.6 the partition's enable register (``u_port.lane_active``) cleared the lane
FIFO's read side, its write-pointer synchronizer, the sorter's slice state, the lane counters and
their synchronizers through their clear pins. That clear is launched from ``clk_core``, and no
timing of the flow or of the sign-off follows a clear-to-output arc, so the paths behind it were
timed nowhere. The lane reset check times them: it lists the core-clock registers whose clear pin
the enable register drives, times the paths behind those clears through the timer's clear arcs as
``clk_core`` paths, times the enable register's own paths, and times the lane side's clear,
through the lane clock's clear pins, into the core side's synchronizers against the third
``clk_core`` edge after the fall. On release 1.5's layout (the ``make signoff`` build of
``aaecbfa``) it failed at both corners, the same in each lane. On release 1.6's layout (the
``make signoff`` build of ``ad68972``) it passes, the same in each lane:

=============================================== ================ ================
Item, per lane                                  1.5 slow / fast  1.6 slow / fast
=============================================== ================ ================
core-clock clear pins that follow the enable    263              0
path ends behind those clears                   1,407            none
worst slack behind the clears                   -3.406 / +0.612  (none)
top's copies of the lane counters               -0.603 slow      ordinary paths
enable register's paths, setup                  (not timed)      +3.438 / +5.396
enable register's paths, hold                   (not timed)      +0.529 / +0.156
lane side into the core synchronizers           (not timed)      +11.726 / +16.657
=============================================== ================ ================

The paths behind the clears ended at the FIFO's head register, the bitmap's clock gates, the
SRAMs' enables, the bank cursor and the top's copies of the lane counters, so a copy could take a
partly cleared count and the other registers a partly cleared state. The check covers every
register of the core side that the enable cleared, not only the counters that the top copies.

The mend keeps the core reset as the asynchronous reset of those registers and makes the enable
register a synchronous clear: they clear on each ``clk_core`` edge while it is 0, from the first
edge after it falls to the edge on which it rises. ``sync_cell`` has a synchronous clear for the
core side's synchronizers, which the partition's crossings list as gated by ``lane_active``. The
lane side keeps its asynchronous clear through the lane reset synchronizer, which the enable
register now alone reaches. A counter read during a lane reset returns the value before the
reset or 0 (interface, section Register map). The check's self-test passes a partition whose
core side takes the enable as a synchronous clear and refuses one that clears it through clear
pins (CI step ``lane-reset-selftest``). The sign-off's timing does not follow clear arcs either,
so this own check is the one that times these paths.

The clear adds 389 cells and 2,528.71 um2 to the synthesized partition, which raised the
partition's cell-area goal (section Goals) and took the placed partition over its utilization
band (section Floorplan).

Full rate
---------

The condition of release 1.5 bounded each pair of consecutive slices (2a - 3b <= 16 and a - b <=
16). Runs of decreasing sizes that meet it lose hits, because the single output builder copies
one slice at a time, and a copy that outlasts the next slice's decision delays the next copy. A
first correction carried a copy delay from slice to slice, d' = max(0, d + 2a - 3b + 15), with the
bound 2a - 3b + d <= 16, measured with the hits of each lane spread over the regions. It failed
where the hits of a lane fall in one SRAM: the sorter's writes take an SRAM before the copy's
reads (``read_conflict`` in the slice bank), and the hits that waited for a half are written at up
to one per cycle while the next copy reads the same SRAM, so that copy runs well past the copy
row. Five slices of 34 hits per lane, then 18, 17, 16 and 26, meet the first correction, and the
26-hit slice lost 2 hits per lane, in one SRAM with the lanes in phase, at every phase measured.

The specification now carries the wait of each slice's hits to the next: w = 2a - 3b + 20 + c,
with c = 0 when the hits of the slice before waited v <= 5 cycles and c = v + 11 otherwise (the
copy delay of the first correction, v - 5, and up to 16 cycles of a copy in one SRAM), and the
bound w <= 36 with a - b <= 16. The copy row becomes 2(H + 1) + 10 at most, and up to 16 more in
one SRAM. Alternating slices of 32 and 16 hits stay at both bounds, and equal slices meet it from
15 hits. The table's row for b = 10 is dropped, since no alternation with slices of 10 hits meets
the new condition; the other rows are measured again over all layouts of the hits.

All measurements below used a copy of the bench with a test that takes a list of slice sizes, a
placement of the hits (hit h in region h mod REGIONS; in region h mod 4, the first SRAM; or in a
random region), a lane-clock phase, a spacing of the lanes and a lane period, and that prints each
copy's start and end at the output builder (not committed, since no new test belongs to this
change), on the RTL of this release, with REGIONS at 16 and, in a second build, at 6. The lane
configurations are the lanes in phase, 3.7 ns apart and 5 ns apart at 20 ns, and in phase and
3.7 ns apart at 19.8 ns (1 % fast); six phases are 0.5 to 6.0 ns in steps of 1.1 ns.

============================================== ========= =====================================================
Measurement                                    Runs      Result
============================================== ========= =====================================================
copy length, five steady slices of a, then b,  3,090     over 2(H + 1) + 8: at most 16 cycles in one SRAM,
then 40, every a and b with 2a - 3b from -20   6,180     none there where the hits before waited at most 5
to 20, REGIONS 16                                        cycles; at most 1 with the hits spread and 2 in
                                                         random regions
tightest runs that meet the condition, from    4,860     none lost
steady slices of 16 to 64 hits, and
alternating 32/16, equal 15, 16, 20 and 32
the tightest runs with their last slice 1 to   3,780     none lost
3 hits shorter than allowed
40 random runs of 18 slices at or near the     7,200     none lost
bounds
the sequences of the fault, which the new      900       246 runs lose 1 to 20 hits
condition refuses
the tightest runs computed with bounds of 40,  5,940     REGIONS 16: none lost at 40 and 44, 2 of 990 runs at
44 and 48 cycles in place of 36                          48 (one SRAM); REGIONS 6: 1, 5 and 5 of 990 runs
alternating a and b = 16, 21, 30, 40, a from   7,560     the specification's table; at REGIONS 6 the least
b + 12 to b + 32, phases 0.5, 2.7 and 4.9 ns             largest a are 32, 39, 51 and 67
alternating 32/16, 23 phases from 0 to 6.6 ns, 1,380     REGIONS 16: none lost; REGIONS 6: 16 of 690 runs
six lane configurations (5 ns apart at 19.8              lose 1 hit, all with random regions of one seed, the
ns added), random regions of three seeds, one            lanes apart and 1 % fast
SRAM and spread
the tightest runs with random regions of two   2,424     none lost
more seeds, and 20 of the random runs with
one, six lane configurations
============================================== ========= =====================================================

The copy-length rows count from the copy's start at the output builder to its end there, less the
two command cycles; the first row is one SRAM, the second the hits spread and in random regions.
The table's largest a are the least over the layouts and lane configurations at each phase, with
REGIONS 16: 33, 33, 33 for b = 16, 39, 39, 40 for 21, 52, 52, 53 for 30 and 67, 68, 68 for 40,
against 32, 37, 46 and 56 allowed. The least margin, 1 hit, is that of alternating 32 and 16 with
the hits in random regions or in one SRAM and the lanes apart, which the requirement to include
that alternation fixes. Equal slices of 14 hits, which the condition refuses, were not run.

Floorplan
---------

CI on ``982eb13`` (ci-16a) failed the partition's floorplan check: on the 212-row outline of
release 1.5 the partition placed at 63.32 %, over its band of 62 to 63 %, and its east logic
column at 49.75 %, 13.6 points under the average against a spread of 10. A target density of
0.63 in place of 0.67 left the column at 48.60 % (place-9), because the bands still took the
cells that the global placement's overflow and the repair's buffers put there. A partial
placement blockage over each band during global placement, leaving 96 % of its sites, holds a
band to about 0.63 of its area at the target of 0.67; on 212 rows it gave columns of 62.98 and
57.11 % at 63.38 % (place-10). The blockages are removed before the spare groups, legalization and
repair. With two more rows in the north band (214 rows, die 720.48 by 812.70 um) the partition
places at 62.35 %, columns 64.84 and 57.80 %, bands 62.13 and 63.97 % (final-38). The top grows
by the same two rows to 364 (2,964.96 by 1,379.70 um, 2.149:1), since the taller partitions take
21,786 um2 of its free area, and places at 64.18 % (final-top-63). ``make signoff`` of ``ad68972``
built final-39 and final-top-64 with DEFs byte for byte those of final-38 and final-top-63.

The floorplan check's self-test broke the outline to a ratio that the new rows moved from 1.80 to
1.79, outside the pattern that its expected failure gave (ci-16b); the pattern now takes the ratio
from 1.0 to 1.89.

Goals
-----

============================ =============== ====================================================
Goal                         Value           Derivation
============================ =============== ====================================================
partition cell area          258,247 um2     255,718 plus the synthesized area that the lane's
                                             synchronous clear adds, 2,528.71 um2
other goals                  unchanged       partition 9.3001 mW, 2.3 mW; top 1,031,410 um2,
                                             75.438 and 8.092 mW
============================ =============== ====================================================

The goal was raised after a ``make signoff`` of the mended RTL on release 1.5's scripts
(signoff-27) failed it at 255,760 um2; the raise is the synthesis figure, not that of a layout.

Runs that decided something
---------------------------

- The lane reset check failed on release 1.5's layout at both corners (section Lane reset) and
  passed on the mended RTL's layouts at each corner, from the first (the flow's parasitics of
  ``f87a7a4``) to signoff-28 and signoff-29.
- signoff-27, ``make signoff`` of the mended RTL before the goal was raised, failed the goals
  check (cell area 255,760 over 255,718 um2) and its record comparison; signoff-top-24 was stopped
  when the machine was replaced.
- signoff-28 and signoff-top-25, ``make signoff`` of ``982eb13``: 7 of 7 steps, SIGNOFF PASS at
  both levels. ci-16a on the same commit failed the partition's floorplan check (section
  Floorplan), which ``make signoff`` does not run, so that layout was not released.
- place-9 and place-10 chose the band blockages over a lower target density (section Floorplan);
  final-38 and final-top-63 showed both floorplan checks passing with the outline of 214 and 364
  rows.
- ci-16b on ``ad68972`` passed 22 of 23 steps; the floorplan check's self-test failed on the
  pattern of its expected failure (section Floorplan).

Figures
-------

Each pair is partition / top, from signoff-26 and signoff-top-23 for release 1.5 and signoff-29
and signoff-top-26 for release 1.6, and from the own checks of each ``make signoff``.

Timing, worst slack in ns:

======================= =============== ===============
check, mode, corner     1.5             1.6
======================= =============== ===============
setup func slow         +0.287 / +0.122 +0.248 / +0.166
hold func slow          +0.183 / +0.331 +0.232 / +0.255
hold func fast          +0.051 / +0.085 +0.075 / +0.065
hold scan_shift fast    +0.051 / +0.097 +0.063 / +0.067
hold scan_capture fast  +0.051 / +0.097 +0.063 / +0.067
flat setup, slow        +0.121          +0.166
flat hold func, fast    +0.079          +0.067
flat hold scan, fast    +0.068          +0.008
======================= =============== ===============

The flat scan hold of +0.008 ns is on ``scan_in[2]`` into a staging flop of the output builder
(``u_out.g_stage_line[2].word_held[77]``), which the sign-off, timing the top with the
partition's views, reads at +0.067 ns. The flat timing takes the clock of that flop from the
extracted tree of both levels, 1.61 ns at the fast corner against the input's reference of
1.44 ns.

=================================== ======================== ========================
Figure                              1.5                      1.6
=================================== ======================== ========================
cell area                           255,324 / 1,020,382 um2  258,113 / 1,017,472 um2
cells placed, final                 11,743 / 55,539          12,103 / 55,081
registers                           2,631 / 9,111            2,631 / 9,111
clock-tree buffers                  517 / 1,636              508 / 1,637
rebuffer cells                      542 / 2,002              401 / 2,349
hold cells                          378 / 718                451 / 331
spare cells                         280 / 820                280 / 820
power at the workload               8.95 / 71.15 mW          9.05 / 71.15 mW
clock power                         2.08 / 6.68 mW           2.17 / 6.74 mW
flat clk_core insertion, slow/fast  2.499 / 1.044 ns         2.473 / 1.030 ns
flat clk_core skew, slow/fast       0.486 / 0.185 ns         0.511 / 0.196 ns
port registers from their mean      0.222 ns flat            0.259 ns flat
utilization at placement            62.76 / 64.20 %          62.35 / 64.18 %
utilization after routing           67.30 / 66.31 %          67.07 / 66.09 %
outline of the top                  2.161:1, 4,068,340 um2   2.149:1, 4,090,755 um2
die of the partition                580,087 um2              585,534 um2
wire length                         1,005,802 / 4,894,034 um 1,092,913 / 4,811,113 um
lane capture window, slow / fast    0.280 / 0.123 ns         0.416 / 0.174 ns
top chains                          2,277 to 2,278 flops     2,277 to 2,278 flops
coverage, lines and branches        100 %, 96.83 % /         100 %, 96.97 % /
                                    100 %, 98.74 %           100 %, 98.76 %
mutants, all and control            96.7/95 %, 86.7/95 %     93.3/90 %, 90/95 %
bench, twelve runs simulated        1,340 us                 1,339 us
=================================== ======================== ========================

The bench figure of 1.6 is the sum of the twelve runs' finish times in the top's sign-off, each
rounded to 1 us. The partition's rebuffer cells fell and its hold cells rose with the new
placement; the top's hold cells fell to 331 from 718, within the spread of 236 to 972 that the
trials of release 1.5 showed on the same scripts. The cell counts are those of the Cell account of
release 1.6. The surviving mutants of this draw are listed with their answers in the record
Surviving mutants of the sign-off.

Open, and what was not run
--------------------------

- The sign-off's timing does not follow clear-to-output arcs, so the paths that a lane reset
  starts are timed by the project's lane reset check alone, on the sign-off's netlists and
  parasitics.
- The full-rate condition rests on measurement: its constants (5, 11 and 16 cycles) are the
  envelope of the runs above, phases were sampled, not swept, and REGIONS was simulated at 16
  and 6 only. With REGIONS = 6, hits in random regions, the lanes apart and 1 % fast, alternating
  32 and 16 lost 1 hit in 16 of 690 runs, so there the condition is no guarantee. The measurements
  used a copy of the bench that is not committed; the committed full-rate case runs alternating
  32 and 16 with the hits spread, and no bench run covers runs of decreasing sizes or hits in one
  SRAM at the full rate.
- Two new partition survivors have no catching case: the scan-mode select of the lane reset,
  which changes only scan mode, and bit 14 of the slot-drop count, which needs 16,384 slot drops
  on one lane; that case was not written, since it would about double the gate-level simulation.
- The flat scan hold at the fast corner fell to +0.008 ns (section Figures).
- Condition 21's active enable keeps its undecided proof, which was not run again.
