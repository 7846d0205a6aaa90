Release 1.4
===========

Release 1.4 takes the veto conditions of release 1.3 into the RTL and the testbench, retires
release 1.3's ECO from the head, adds spare-cell groups to both levels, and lays the block out
again on outlines derived for them. Its commit is ``585b982``.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=2`` ran twice from fresh clones. On ``3e33780``
the partition gave SIGNOFF PASS (signoff-23), but the top's sign-off had started beside the
partition's run, read the partition as not yet judged, and failed drc and lvs (signoff-top-20:
8,192 markers of ``metal1_pin_Offgrid`` inside the SRAMs of the partitions, which a judged
partition leaves out as the kit's black boxes, and no sign-off of the partition for LVS); every
other check of it passed. Commit ``585b982`` starts the top's sign-off after the partition's, and
changes nothing else. From a fresh clone of it into an empty build folder, ``make signoff`` passed 7 of 7 steps in
69 min 43 s: SIGNOFF PASS for the partition (signoff-24) and the top (signoff-top-21), and the own
checks and the cell account passed.
The databases of both runs are byte for byte the same (final-33 and final-34, final-top-51 and
final-top-52, their DEFs compared).

``signoff run --release`` passed on the partition (release-9, 30 checks) and on the top
(release-top-6, 32 checks with lock, record, levels, goals and faults) in the clone of ``3e33780`` beside the locked files, on that database.
CI (``.ci/run`` with no home folder, from a fresh clone) passed 22 of 22 steps on ``075fb1b`` in
28 min; on ``3e33780`` it had failed the route check's and the scan trace's spare self-tests,
which expected the count of spare cells of a layout without groups (section Open).

=========================== ======== ===============================================================
Step (``585b982``)          Time     Result
=========================== ======== ===============================================================
build-lane_partition        49 s     synthesis and layout to GDS (final-34)
build-views                 15 s     the partition's abstract and one timing model per corner
build-event_select          256 s    synthesis and layout to GDS (final-top-52)
signoff-lane_partition      1,922 s  SIGNOFF PASS, 29 checks (signoff-24)
signoff-event_select        2,091 s  SIGNOFF PASS, 31 checks (signoff-top-21), after the partition's
checks                      121 s    reset, scan shift through all 20 chains with 198 tied spare
                                     flops left out, flat timing, flat clocks and capture table
account                     12 s     cell account of both levels, every target met
release-9                   27.9 min ``signoff run --release``, lane_partition, SIGNOFF PASS, 30
                                     checks, lock and record compared (build of ``3e33780``)
release-top-6               36.2 min ``signoff run --release``, event_select, SIGNOFF PASS, 32
                                     checks, lock, record, levels, goals and faults compared
                                     (build of ``3e33780``)
antenna-strict              about    the stricter antenna deck on the top's GDS, no marker over 31
                            40 min   rules (build of ``3e33780``)
make views                  about    54 views, the spare lists among them; model comparison 0.052 /
                            10 min   0.025 ns at slow / fast; capture table and integration tables
                                     regenerated (run final-top-51)
=========================== ======== ===============================================================

The change
----------

Release 1.3 changed the function by ECO, and release 1.4 takes that change into the RTL: the RTL
part of release 1.3's patch is applied to ``rtl/`` as it stood (commit ``a9028ef``) and the test part
to ``tb/`` (``5676711``), and the specification's section Veto conditions is part of the base's
text. No other function changes. Synthesis builds the read multiplexer whole, where the ECO had a
correction netlist. The partition's synthesized netlist is byte for byte that of release 1.3. The
ECO's patch, stage, configuration, design file, netlist matching script, make targets and CI steps
are gone from the head of main, and the route check and cell account lost their support for a
changed copy of a level. Release 1.3 rebuilds from ``2e1a929``, the commit that records it (a
``make signoff`` from a fresh clone of it passed 11 of 11 steps, signoff-22, signoff-top-19 and
signoff-eco-2).

Both levels carry spare-cell groups (Partition floorplan and Top-level floorplan, sections Spare
cells), the outlines are derived again for them and for the veto logic, the goals are raised by
their synthesized area and estimated power, and the block is laid out again from its RTL.

Spare cells
-----------

A group holds two ``sg13g2_sdfrbpq_1`` scan flops with asynchronous reset, one ``sg13g2_slgcp_1``
clock gate, two ``inv_1``, two ``nand2_1``, two ``nor2_1``, one each of ``a22oi_1``, ``o21ai_1``,
``xor2_1`` and ``mux2_1`` (``mux2_2`` at the top, which its netlist uses more) and a ``buf_4``, with
one tie-high and five tie-low cells, so that no tie cell drives more than the fanout limit of 8.
The groups are placed after the timing-driven global placement on a grid of tiles near the pitch,
with a group in each quarter of the third of the tiles where the control units stand densest,
and fixed before detailed placement.

=========================== ================== ==================
Figure                      ``lane_partition`` ``event_select``
=========================== ================== ==================
pitch                       220 um             240 um
tiles                       3 by 4             12 by 2
dense tiles                 4 of 10            8 of 24
groups                      14                 43
cells                       280                860
area                        4,318 um2          13,341 um2
share of placed cell area   1.81 %             1.36 %
largest distance            212.5 um (242.0)   250.4 um (264.0)
=========================== ================== ==================

The largest distance is that of a cell that placement placed to its nearest group, with the
floorplan check's limit of 1.1 pitches in brackets; the lane-port buffers, port buffers, tap and
end cells, which a script fixes, are left out. The cell account compares every spare cell's
master, place, status and pin nets at every stage after placement with those of placement.

Goals
-----

The goals were fixed in ``signoff/`` (commit ``5783cb4``) from the merged RTL's synthesis and the
spare plan, before the layouts that they judge.

============================ =============== ====================================================
Goal                         Value           Derivation
============================ =============== ====================================================
partition cell area          255,718 um2     251,400 plus 14 groups of 308.41 um2
partition power              9.3001 mW       9.3 plus 14 groups of 3.69 nW (typical corner)
partition clock power        2.3 mW          unchanged: the spare flops and clock gates are tied
top cell area                1,019,221 um2   996,000 plus the veto logic's synthesized 9,881.1 um2
                                             (984,749.2 against 974,868.1 um2) and 43 groups of
                                             310.23 um2
top power                    75.438 mW       75.0 plus the veto logic's estimate, 0.437 mW (the
                                             base's 34.38 mW of top logic over its 776,914 um2,
                                             times 9,881.1 um2), and the leakage of 43 top and 56
                                             partition groups (0.4 uW)
top clock power              8.092 mW        8.0 plus the 130 new registers' share of release
                                             1.2.1's 6.31 mW, 130 of 8,982 registers
============================ =============== ====================================================

Outlines
--------

The partition grows by 12 sites to 720.48 um, six in each logic column, with the SRAMs at sites
0, 500, 754 and 1253; that is the widest outline that leaves the top its width with margins of
4.80 um, and the step of 744.96 um narrows the gaps to 24.48 um. The top grows by five rows to
360, for the veto logic, the spare groups and the 18,549 um2 that the wider partitions take
(Partition floorplan and Top-level floorplan, sections Outline).

Runs that decided something
---------------------------

The trials ran the layout stages in worktrees of the commits named in the runs table, into build
folders of their own. Each paragraph gives what a run showed and what changed after it.

- final-top-40 placed the merged netlist on release 1.3's outline at 65.39 %, over the band, and
  final-30 placed the partition without spare groups at 61.69 % on its wider outline. With the
  spare groups, final-31 placed at 62.76 % and final-top-42 at 64.59 %.
- final-top-41 stopped in the tree stage: no ungated tree net within 500 um of the west host-link
  stage arrived early enough (0.69 to 0.79 ns at the fast corner against 0.306 ns). The stage's
  root now takes a feed of its own from the clock mux where no net is early enough. With one
  repeater halfway (final-top-42) a single delay cell moved the stage by more than 0.12 ns and
  ``host_link_in`` missed hold at the route gate, so the feed repeats at most 600 um apart with
  the last repeater beside the root, and the stage then lands 0.115 to 0.139 ns ahead of the mean.
- The sign-off of final-31 (signoff-21) failed hold by 0.0007 ns in both scan modes at the fast
  corner, on ``u_port.stat_frame_errors[12]``, which the partition's eco stage had read at
  +0.072 ns on the nominal extraction. The stage now times each corner of both modes on its own
  copy of the extraction, scaled by 1.12 and 0.88 as the sign-off does, where it read +0.01 ns on
  the same database, and repairs hold to 0.05 ns: final-32 holds +0.051 ns in every mode.
- In final-top-43 the SRAM ``u_buf0`` was clocked 0.27 ns after its read-data register instead
  of 0.4 ns ahead, from a tree net 1,300 um away; the global route missed setup at its address by
  0.22 ns and repair resized 2,341 cells and added 822 buffers. An SRAM whose tree net is beyond
  300 um now gets repeaters at most 600 um apart, and one whose clock stays more than 0.1 ns late
  is hung on a net that much earlier (final-top-44: all four 0.39 to 0.59 ns ahead).
- On final-32's views the builder's tree came out one level deeper and 0.18 ns later at the slow
  corner (final-top-44), with the clk_core mux 310 um east of the block's centre. Three bits of
  ``host_link_out`` read -0.004 ns at the route gate. Delaying the east host-link stage did not
  help (final-top-45, final-top-46: -0.117 ns, the port budgets' reference moving with it) and was
  taken back. The gate now leaves both host-link ports to the eco stage, which repairs their nets
  on the extracted wires (final-top-47, final-top-49), and each clock mux stands at the centre of
  its clock's registers before the tree is built (final-top-48: 8 levels, 1.54 to 1.67 ns).
- final-top-47 and final-top-49 routed with 828 and 947 hold cells and 1,024,586 and 1,026,043
  um2 of cell area, over the goal of 1,019,221 um2: the global route read 507 hold misses under
  its margin, most on the engine's copies of the configuration and the partitions' landing
  registers. The balance of clk_cfg now keeps the step that leaves it at or behind its offset, and
  the route stage gives setup slack beyond the target back to smaller cells, as the partition
  does (final-top-50: 1,014,320 um2).

Figures
-------

Each pair is partition / top. The 1.2.1 and 1.3 figures are those of the ``make signoff`` of
``2e1a929`` (signoff-22, signoff-top-19 for the base top of release 1.2.1 and signoff-eco-2 for the
ECO), which repeat the release records of both, and of the own checks and cell accounts of those
releases; the 1.4 figures are those of signoff-23 and signoff-top-20, which judge the databases of
the release build, and of the own checks and the views on that build (the checks of ``make
signoff`` on ``585b982`` repeat them).

Timing, worst slack in ns:

======================= =============== =============== ===============
check, mode, corner     1.2.1           1.3             1.4
======================= =============== =============== ===============
setup func slow         +0.122 / +0.252 +0.122 / +0.181 +0.287 / +0.122
hold func slow          +0.262 / +0.309 +0.262 / +0.262 +0.183 / +0.293
setup func typ          +1.014 / +0.957 +1.014 / +0.957 +1.016 / +0.957
hold func typ           +0.147 / +0.140 +0.147 / +0.142 +0.104 / +0.164
setup func fast         +1.145 / +1.106 +1.145 / +1.106 +1.151 / +1.111
hold func fast          +0.060 / +0.049 +0.060 / +0.050 +0.051 / +0.085
setup scan_shift slow   +4.698 / +6.228 +4.698 / +6.205 +4.874 / +5.871
hold scan_shift slow    +0.262 / +0.282 +0.262 / +0.262 +0.183 / +0.293
setup scan_shift typ    +5.107 / +8.218 +5.107 / +8.205 +5.211 / +8.022
hold scan_shift typ     +0.147 / +0.140 +0.147 / +0.142 +0.104 / +0.164
setup scan_shift fast   +5.364 / +9.302 +5.364 / +9.294 +5.437 / +9.188
hold scan_shift fast    +0.036 / +0.049 +0.036 / +0.050 +0.051 / +0.085
setup scan_capture slow +2.870 / +6.228 +2.870 / +6.205 +1.897 / +5.871
hold scan_capture slow  +0.262 / +0.282 +0.262 / +0.262 +0.183 / +0.293
setup scan_capture typ  +4.023 / +8.218 +4.023 / +8.205 +3.396 / +8.022
hold scan_capture typ   +0.147 / +0.140 +0.147 / +0.142 +0.104 / +0.164
setup scan_capture fast +4.709 / +9.302 +4.709 / +9.294 +4.320 / +9.188
hold scan_capture fast  +0.036 / +0.049 +0.036 / +0.050 +0.051 / +0.085
======================= =============== =============== ===============

=================================== ======================== ======================== ========================
Figure                              1.2.1                    1.3                      1.4
=================================== ======================== ======================== ========================
cell area                           250,471 / 988,570 um2    250,471 / 1,005,678 um2  255,324 / 1,014,320 um2
cells placed, final                 11,350 / 52,884          11,350 / 53,893          11,743 / 54,831
registers                           2,631 / 8,982            2,631 / 9,112            2,631 / 9,112
clock-tree buffers                  524 / 1,728              524 / 1,748              517 / 1,682
rebuffer cells                      334 / 987                334 / 1,223              542 / 2,160
hold cells                          425 / 320                425 / 320                378 / 970
spare cells                         0 / 0                    0 / 0                    280 / 860
power at the workload               9.05 / 70.59 mW          9.05 / 71.33 mW          8.93 / 70.99 mW
clock power                         2.20 / 6.31 mW           2.20 / 6.51 mW           2.08 / 6.57 mW
flat clk_core insertion, slow/fast  2.431 / 1.048 ns         2.667 / 1.083 ns         2.572 / 1.060 ns
flat clk_core skew, slow/fast       0.561 / 0.258 ns         0.791 / 0.291 ns         0.436 / 0.155 ns
port registers from their mean      0.276 ns flat            0.277 ns flat            0.232 ns flat
flat setup at slow, hold at fast    +0.141 / +0.049 ns       +0.141 / +0.050 ns       +0.123 / +0.079 ns (func),
                                                                                      +0.023 ns hold (scan)
utilization at placement            62.28 / 64.43 %          62.28 / 64.43 %          62.76 / 64.59 %
utilization after routing           66.83 / 66.84 %          66.83 / 68.00 %          67.30 / 66.89 %
wire length                         1,080,070 / 4,726,380 um 1,080,070 / 4,958,638 um 1,005,802 / 4,844,780 um
top chains                          2,245 to 2,246 flops     2,278 flops each         2,278 flops each
lane-clock insertion, slow/fast     1.129 / 0.461 ns         1.129 / 0.461 ns         1.104 / 0.463 ns
lane window, spread at slow         0.273, 0.014 ns          0.273, 0.014 ns          0.280, 0.023 ns
coverage, lines and branches (top)  100 %, 99.0 %            100 %, 98.98 %           100 %, 98.98 %
mutants, all and control            96.7/95 %, 90/95 %       96.7/95 %, 86.7/95 %     96.7/95 %, 86.7/95 %
bench, twelve runs simulated        1,287 us                 1,318 us                 1,322 us
=================================== ======================== ======================== ========================

The cells by class of every stage are in the Cell account of release 1.4, against those of the
Cell accounts of releases 1.3 and 1.2.1. The rebuffer cells at the top doubled: the route stage now
gives the setup slack beyond its target back to smaller cells, and the setup repair of the eco
stage's first round then buffers the paths that this left short (its first round read -0.899 ns
before repair). The hold cells at the top tripled, on the engine's copies of the configuration and
the partitions' landing registers, where the global route's clock skew (0.34 ns at the fast corner
against 0.19 ns at the tree stage) put 507 endpoints under the route stage's margin of 0.08 ns.

Open, and what was not run
--------------------------

- Flat hold in the scan modes at the fast corner is +0.023 ns on ``host_link_in`` into the first
  host-link stage, under the 0.03 ns that a release keeps, while the top's sign-off reads +0.085 ns
  there. The flat run counts the port budgets from the mean over both levels' registers, which in
  the scan modes lies earlier than the top's own, and the eco stage repairs the host link's ports
  on the top's reading. It was found on the release build, and no layout was run for it.
- The flat clk_core insertion is 2.572 ns at the slow corner, 0.041 ns over the aim of release
  1.2.1's 2.431 ns plus 0.1 ns. The clock muxes at their registers' centre took 0.18 ns off the
  builder's tree (final-top-48 against final-top-44), and no further attempt was made.
- Of the top's survivors, condition 21's active enable is argued equivalent with an undecided
  proof, and bit 4 of lane 0's Gray count of lost ends and the staging load that ``axis_tkeep``
  masks have no case; in the partition the scan-mode reset bypass and ``rise_frame`` without reset
  have none (Testbench of release 1.4).
- The twelve bench runs simulate 1,322 us against release 1.3's 1,318 us.
- CI on ``3e33780`` failed two self-tests, whose expected lines counted the spare cells of a layout
  without groups; ``7ec8f04`` and ``075fb1b`` judge the added spare by its own line, and CI then
  passed. CI was not run again on ``585b982``, which changes only the order of ``make signoff``'s
  sign-off steps.
- The stricter antenna deck ran on the top's GDS of the first build (0 markers over 31 rules); the
  release build's GDS differs from it only in its timestamps, its DEF being the same.
- ``signoff run --release`` ran on the build of ``3e33780`` rather than of ``585b982``; the two
  builds' DEFs are byte for byte the same.
