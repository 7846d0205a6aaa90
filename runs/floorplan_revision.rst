Floorplan at 2.2:1
==================

The first routed pass (runs/signoff_final.rst) came out at 1.87:1, because the partition stood
its four SRAMs two high. These runs rebuilt both levels on the revised floorplan of
doc/floorplan.rst and doc/floorplan_top.rst, on the frozen RTL at first and from commit c6bd526
on the RTL with the two sequencer fixes. Every stage was judged at placement or global route
before detailed routing.

Partition
---------

place-8 put the SRAMs in one row across the middle, 0.26 um apart at the centre, at 62.49 %
placed utilization. Its first global route overflowed 11,075 tracks on 5,361 gcell edges and
ended after seven rounds with no edge short of tracks, the tightest area 106 % at
(489.6, 187.2) um, in the south band below the east column. The floorplan check read the bands
and columns::

   region column u_bank.u_sram0.u_macro to u_bank.u_sram1.u_macro: 123.62 by 416.64 um, utilization 62.11 %
   region column u_bank.u_sram2.u_macro to u_bank.u_sram3.u_macro: 123.14 by 416.64 um, utilization 54.64 %
   region south band: 722.40 by 200.34 um, utilization 63.90 %
   region north band: 722.40 by 184.38 um, utilization 64.24 %

It routed with no router violation and met setup and hold. Its sign-off (signoff-5, not
recorded) failed on three checks::

   fail rule/NW.b1: 389 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
        at (361.31, 517.50) in lane_partition ...
   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1]
   fail setup_slack_ns: 0.16742, recorded as 0.76588 (within 0.133)

The wells of the two centre SRAMs stood 0.26 um apart; SRAMs 1 and 2 now stand at sites 502 and
756, 3.14 um apart. The chain heads had taken over two scan inputs after placement, as the chain
ends do the scan outputs, and the clock-tree stage now gives the scan inputs their buffers back.
The record row moves with the layout and is rewritten by the final sign-off. The worst setup
path is the lane-active reset fanning out to the frame-error synchronizers through 25 repair
buffers, with 0.167 ns to spare; it is left as the repair built it.

The capture table of that build failed at the slow corner (window 0.878 ns, spread 0.670 ns)
because hold repair had put a 0.56 ns delay cell on the D input of each rising-edge capture
flop for scan shift, where the lane inputs count from the clk_core tree and the lane flops see
scan_clk through the input buffer and the lane clock mux. The falling-edge flops got none. The
lane data nets are now left as placed by every repair, and scan shift holds with the lane delay
chain alone (about 0.10 ns at the fast corner).

The scan_clk budget of review case C14 (commit 7f10dfc) then changed the lane inputs' scan hold.
The partition's scan SDCs let the lane side's clock come up to 1.05 ns at its pin, and the hold
repair put a 0.62 ns delay cell on each lane port net, ahead of both edges' flops. On
final-top-10 the capture table passed its spread (0.043 ns) but not its window at the slow
corner::

   u_lane0    slow    34     0.852   0.043   1.161      631        fail

Timing the lane inputs against the lane side's own clock in the scan modes made the hold worse
(-0.259 ns at the fast corner in scan_capture), and was dropped. The lane delay chain then lost
its long cell, which brought the data 0.65 ns earlier, but the top's lane ports then missed
functional setup into the partitions by 20 ps::

   u_lane0/lane_data[14] (lane_partition)    8.09    8.11   -0.02 (VIOLATED)

The budget's late end came from the old outline's layout. Set from the present outline alone
(0.35 to 0.75 ns at the scan_clk pin, commit ec26070), it let the top's ECO close at +0.234 ns;
both route checks pass.

Top
---

The first power grid on the new outline stopped with PDN-0179: the short rows that cutting left
in the gaps and margins beside the partitions met only one of the two supplies, since the straps
step with the partitions at 46.56 um. Those rows take no logic and are now removed. With 354 rows
the placement came out at 65.42 %, with 356 at 64.40 %, and on the fixed RTL at 64.96 %, so the
outline took 357 rows (64.27 %, 2,972.64 by 1,353.24 um, 2.197:1). Every partition lies on the
top's sites, rows and tracks, and all 31 of its straps meet a top strap in line.

The route stage's overflow is now read from the global router's summary. Its first reading
counted the last overflow line before the final report, which was stale when the last round
ended with nothing left, and failed a route with no congestion left; it now takes the final
report's Total row.

Clock tree
----------

The partitions' clk_core pins are taken off the net while the top's tree is built, and an early
branch of four levels reaches them at the same offset. The top's tree and the branch are then
matched at their root, and clk_cfg is matched to clk_core. The table compares the last top build
on the old outline with the final build on the new outline (final-top-11, RTL of commit
d7c7772, constraints of commit ec26070). The earlier figures are those of runs/top_clock_tree.rst and runs/signoff_final.rst.

======================================= ======================== ==========================
Figure                                  old outline, one tree    new outline, branch
======================================= ======================== ==========================
clock-tree cells                        3,298                    2,356
clock wire after routing                about 455 mm             364 mm
cells delaying a branch or a root       in the leaves            6 on the branch, 2 on
                                                                 clk_cfg
flat clk_core insertion, slow           3.707 ns                 3.466 ns
partitions' latest registers, slow      within 0.05 ns           3.454 to 3.466 ns
port registers from their mean, slow    0.067 ns                 0.061 ns
utilization: placed, tree, route, final 64.8, 69.7, 74.2 %       64.29, 68.69, 70.23, 71.15 %
clock power at the workload (sign-off)  10.06 mW of 77.06 mW     10.68 mW of 78.27 mW
power of the clock-tree cells alone     9.67 mW                  10.28 mW
======================================= ======================== ==========================

The clock power rose by 6 % although the tree has 29 % fewer cells, on a band 244 um wider;
which of the tree's cells and wires take the difference was not analysed. The power of the
tree cells alone is summed by ``scripts/clock_power.py`` from the sign-off's per-instance power
table of each run.

Cells added after placement, by class, on final-top-11 (the repair count is the change against
placement, 8,688 cells, most of them the placement's own repair):

============= ======== ======== ========
Class         tree     route    eco
============= ======== ======== ========
clock tree    2,356    2,356    2,356
hold          1,268    2,811    3,635
repair        -82      152      850
antenna       0        1,138    1,185
============= ======== ======== ========

Hold is now the largest class. Most hold cells sit on the scan inputs of flops next to each
other on a chain, which the hold margins of 0.1 ns before and 0.05 ns after extraction ask for at
the fast corner; the rest are on functional paths between close registers. The top's own tree
is as deep as before, because the band is 2,973 um wide and the mux stands at its middle, so the
flat insertion did not fall; the saving is in cells, wire and utilization.
