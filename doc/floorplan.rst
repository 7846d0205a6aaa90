Partition floorplan
===================

The lane partition is a rectangle of 720.48 by 812.70 um (1,501 sites by 215 rows), with its core
half a row inside the die at the north and south edges, so that the via pads of the edge rails
stay inside the outline. The four bank SRAMs stand turned in one row across the middle. Hits
enter at the middle of the south edge and flow north: the lane receiver, FIFO and hit sorter
fill the south band, the slice bitmaps and occupancy counters fill the two logic columns
between the SRAMs' pin edges and the north band, and the port registers stand along the north
edge, where every port other than the lane's leaves towards the top's landing registers. The
read data of a copy goes from the SRAM pins up the columns to the port. The floorplan script
(``flow/lane_partition/floorplan.tcl``) finds the SRAMs by their master and the lane path by its
ports, so it follows the netlist without instance lists.

Outline
-------

The height and the SRAM row come from the block's ratio of about 2.2:1, and the width from the
placed cell area. Utilization is the standard-cell area over the core area less the SRAM area,
and it must land between 62 and 63 % on the placed design.

The height comes from the block. Four partitions of about 0.58 mm2 and the top's band, at
2.2:1, give a block about 1,350 um tall, and the top's band needs about 520 um of it, which
leaves about 805 um. That is too short for two SRAMs on end (833.28 um), so the four stand in
one row of 416.64 um across the middle, and 214 rows of core give 396.3 um for the two bands.

The width was first sized from the frozen netlist (run synth-5 of the runs table) at 722.40 um,
which placed at 62.27 % in release 1.0. Release 1.2 narrowed it to 714.72 um for the smaller placed
area of the release 1.1 flow, by bringing the SRAMs of each column 3.84 um closer, and placed at
62.28 %. Release 1.4 adds 14 spare groups (section Spare cells), which that outline would place at
63.4 %, over the band. The partition row of the top keeps its step of 744.96 um, which is 1,552
sites and 16 of the TopMetal1 strap pitches below, so that all four partitions meet the top's
sites, tracks and straps in the same way, and the top keeps its width (Top-level floorplan,
section Outline). The partition therefore takes the widest outline that leaves margins of 10
sites (4.80 um) at the top's west and east edges, 2,964.96 less two margins and three steps, and
the gaps between partitions narrow to 24.48 um. The 12 sites are shared between the two logic
columns, so the SRAM row and both band heights stay.

Release 1.6 adds the synchronous clear of the lane's core side, 389 cells and 2,529 um2 of
synthesized area, which places the 212-row outline at 63.32 % (CI run ci-16a), over the band.
The partition row holds the width, so the core grows by two rows, both in the north band, to 214
rows and a die 812.70 um high, which places at 62.35 % (run final-38). The top grows by the same
two rows (Top-level floorplan, section Outline).

======================================================== ============
Quantity                                                 Value
======================================================== ============
placed cell area without spare groups (build final-30)   234,058 um2
spare groups (14 of 308.41 um2)                          4,318 um2
SRAM area (four 416.64 x 118.78 um)                      197,954 um2
core height (212 rows of 3.78 um)                        801.36 um
core width (1,501 sites of 0.48 um)                      720.48 um
core area                                                577,364 um2
free area                                                379,410 um2
placed utilization with spare groups (build final-31)    62.76 %
placed utilization, release 1.6 on 212 rows (ci-16a)     63.32 %
core area, release 1.6 (214 rows)                        582,811 um2
placed utilization, release 1.6 (final-38)               62.35 %
======================================================== ============

Bands and columns
-----------------

================== ================================= =============== ========== ==========
Region             Extent (um)                       Contents        Placed,    Placed,
                                                                     1.4        1.6
================== ================================= =============== ========== ==========
south band         0 to 202.23 in y, 53 rows         lane receiver,  63.31 %    62.13 %
                                                     FIFO, sorter,
                                                     bank queues
logic column west  118.78 to 240.00 in x             read capture of 57.74 %    64.84 %
                                                     SRAMs 0 and 1,
                                                     bitmaps
logic column east  480.70 to 601.44 in x             read capture of 57.67 %    57.80 %
                                                     SRAMs 2 and 3,
                                                     bitmaps
north band         618.87 to 810.81 in y (803.25     bitmaps, port   66.67 %    63.97 %
                   in release 1.4)                   registers
================== ================================= =============== ========== ==========

The columns are placement area at the same density as the rest, not channels. Global
placement spreads the logic until no bin exceeds its target density, so with nothing else to hold
them the bands fill up to the target and the columns take what is left: about 40 % in the columns
at the target of 0.70 of release 1.1, and a fill that jumped between 40 and 60 % from one target
or netlist to the next (targets from 0.63 to 0.70 in release 1.4). In release 1.6 the lane's
synchronous clear, at the same target of 0.67, left the east column at 49.75 % (ci-16a), and a
target of 0.63 at 48.60 %, since the bands then still passed the target by the overflow that global
placement leaves and by the repair's buffers.

Global placement therefore runs with a partial placement blockage over each band that leaves 96 %
of the band's sites to it. At the target of 0.67 a band holds at most 0.63 of its area, about three
points over the 60 % of the cell area over the free area, so the columns take the rest wherever the
bands reach that bound. The blockages are removed before the spare groups, legalization and repair,
which see the whole core. On the 212-row outline they gave 62.98 and 57.11 % in the columns, and on
the 214-row outline of release 1.6 57.80 % at the lowest (final-38). The target of 0.67 stays,
because a lower target spreads the registers of each clock gate further, which lengthens the tree's
leaves and takes larger leaf drivers (2.33, 2.22 and 1.97 mW of clock cells at 0.66, 0.67 and 0.69
in release 1.4, against the goal of 2.3 mW). The figures of the table are the floorplan check's on
the placed partition of each release's final build, which fails a band or column more than ten
points from the average. The south band's 53 rows (200.34 um) hold the units that the
placed area of the lane path and the sorter needs, and the north band takes the rest. The SRAMs
keep a 5 um keep-out, in which rows are cut.

SRAMs
-----

The SRAM's pins all lie on one long edge. Turned R90, that edge faces east, and turned MXR90 it
faces west, so SRAMs 0 and 1 face each other across the west column and SRAMs 2 and 3 across
the east column. SRAMs 1 and 2 stand back to back at the centre, 3.14 um apart, since their
wells closer than 1.8 um break the kit's rule NW.b1. Each lower left corner is on the site grid.

============================= ========= ============================ =====================
Instance                      Turn      Lower left (um)              Regions
============================= ========= ============================ =====================
``u_bank.u_sram0.u_macro``    R90       (0.00, 202.23)               0 to 3
``u_bank.u_sram1.u_macro``    MXR90     (240.00, 202.23)             4 to 7
``u_bank.u_sram2.u_macro``    R90       (361.92, 202.23)             8 to 11
``u_bank.u_sram3.u_macro``    MXR90     (601.44, 202.23)             12 to 15
============================= ========= ============================ =====================

Every address, write-data and enable input of every SRAM must meet the SRAM's hold (about
0.85 ns on the address and 0.91 ns on the write data at the slow corner), and the bit-mask
inputs are tied in the wrapper. The clock of each SRAM is taken from a buffer of its own about
0.4 ns ahead of its read-data capture flops, which gives the input hold part of that margin,
and hold repair puts delay cells on the rest, next to the pins. The table gives the worst hold
slack of each input class on the final layout, with extracted parasitics
(``make lane_partition-sram-hold``, final-7 of the runs table).

=============== ====== =============== ===============
Input class     Pins   Hold, slow      Hold, fast
=============== ====== =============== ===============
``A_ADDR``      32     +0.352 ns       +0.136 ns
``A_DIN``       120    +0.257 ns       +0.109 ns
``A_MEN``       4      +0.894 ns       +0.302 ns
``A_WEN``       4      +0.634 ns       +0.250 ns
``A_REN``       4      +0.855 ns       +0.335 ns
=============== ====== =============== ===============

The eight write-data bits of the 128 that the wrapper ties and the 128 bit-mask inputs carry no
timing path.

Pins
----

The lane port stands on the south edge in 18 columns of 17.76 um, centred on the die:
``lane_data[0]`` to ``lane_data[7]``, ``lclk``, ``lane_data[8]`` to ``lane_data[15]`` and
``lane_frame``. Each data pin has its input buffer and its rising-edge and falling-edge capture
flops fixed in the first rows of its own column, and the ``lclk`` column holds the clock mux and
the clock inverter of the falling-edge flops. The column pitch is the width of
a scan flop with two sites to spare. Because every capture path runs straight up from its pin,
the data paths of the lane have nearly the same length, and the clock enters among them.

The other 297 ports are on the north edge, 1.20 um apart and alternating between Metal2 and
Metal4, in this order: clock, reset and scan ports, ``cfg_lane_enable``, the ``seq_*`` buses,
the ``slice_close_*`` buses, ``slice_valid``, ``slice_kind``, ``slice_last``, ``slice_data``
and the ``stat_*`` counters. Each bus is contiguous and in bit order.

Power grid
----------

========================= ============ ========== ========= ===========================
Layer                     Direction    Width      Pitch     Role
========================= ============ ========== ========= ===========================
Metal1                    horizontal   0.44 um    3.78 um   rails along the cell rows
TopMetal1                 vertical     2.20 um    46.56 um  straps, first at 12.00 um,
                                                            pins of the partition
Metal5 (over the SRAMs)   horizontal   1.00 um    11.24 um  one VDD and one VSS strap
                                                            a pair, on the SRAM stripes
========================= ============ ========== ========= ===========================

The TopMetal1 straps run the full height of the die, over the SRAMs too, and are the only
supply pins of the partition, so the top joins them from above at the same pitch and offset.
No TopMetal2 is used.

Turned on its side, an SRAM's Metal4 supply stripes (``VDD!``, ``VDDARRAY!``, ``VSS!``) run east
to west, 2.81 um wide, alternating between VDD and VSS every 5.62 um. The Metal5 straps of the
SRAM grid are laid along them, the first 5.165 um above the SRAM's south edge, and are joined to
the stripes below and to the TopMetal1 straps above. Where the SRAM's centre stripes break the
5.62 um step, three of the 36 stripes of each net are missed, and the other 33 carry the supply.
``VDDARRAY!`` is tied to VDD.

Routing
-------

Signals and clocks route on Metal2 to Metal5, with Metal1 for pin access. The tracks of Metal1
to Metal5 are laid at 0.48 um in x and 0.42 um in y, which is the cells' own grid. The tracks
that the kit's technology file gives are off that grid and cost routing time.

Scan
----

Every flop is replaced by its scan twin after the floorplan and before the power grid. After
a first global placement the flops are ordered by clock domain and, within a domain, along a
serpentine over bands of 18.9 um, and the order is cut into four chains of equal length
(657 or 658 flops). The falling-edge capture flops of the lane come first, the other lane-clock
flops follow, and one lockup latch (``sg13g2_dllrq_1``, reset tied high) stands where the chain
passes from the lane clock to ``clk_core``. A chain that would end on the first stage of a
synchronizer ends one flop earlier. The step from falling-edge to rising-edge flops needs no
latch, because it has half a scan period of hold margin.

Once the clock tree is built, each run of flops between a chain's ends and its lockup latch is
stitched again leaf by leaf. The flops on one leaf driver follow each other, the nearest leaf
comes next, and the falling-edge flops stay ahead of the rising-edge ones. The last flop of each
run keeps its place, so the lockup latch keeps its clock and no chain ends on another flop.
Neighbours on one leaf see no skew on their shift path and need no hold cells. The order is
written to ``build/lane_partition/scan_chains.txt`` for the scan shift simulation.

Spare cells
-----------

The partition carries groups of spare cells, so that a later change of its function can be made
in the metal layers alone. Each group holds two scan flops, a clock gate and the gates of small
logic fixes. Every cell is of the master that the partition's synthesized netlist uses most for
its function: the flop is the scan twin of the netlist's only flop, the clock gate is the one
that every clock gate of the netlist uses, and each gate is the most used of its kind. The buffer
is the middle one of the kit's five drive strengths, which the netlist also uses.

=================================== ===================== ========= ====================
Function                            Master                Per group Uses in the netlist
=================================== ===================== ========= ====================
scan flop with asynchronous reset   ``sg13g2_sdfrbpq_1``  2         2,631
clock gate with test enable         ``sg13g2_slgcp_1``    1         65
inverter                            ``sg13g2_inv_1``      2         1,253
2-input NAND                        ``sg13g2_nand2_1``    2         315
2-input NOR                         ``sg13g2_nor2_1``     2         360
AND-OR-invert                       ``sg13g2_a22oi_1``    1         1,180
OR-AND-invert                       ``sg13g2_o21ai_1``    1         356
2-input XOR                         ``sg13g2_xor2_1``     1         70
2-input multiplexer                 ``sg13g2_mux2_1``     1         5
buffer                              ``sg13g2_buf_4``      1         50
tie-high                            ``sg13g2_tiehi``      1
tie-low                             ``sg13g2_tielo``      5
=================================== ===================== ========= ====================

The flops' count is that of ``sg13g2_dfrbpq_1``, which the scan insertion replaces by its twin.
Every input of a spare cell is on a net that one tie cell of its own group drives: the flops'
clock, data, scan input and scan enable, the clock gate's enable, test enable and clock, and every
gate input are held low, and the flops' resets are held high, so inactive. Every output is open.
The 34 inputs held low share five tie-low cells, so that none drives more than the fanout limit of
8 in the kit's Liberty files, and the two resets share the tie-high cell. A group takes 81.60 um
of row, or 308.4 um2, in five rows of at most 20.16 um, about 20 by 19 um.

The cells are named ``spare_<group>_<cell>_<index>`` (``spare_g003_nand2_1``,
``spare_g003_tielo_4``) and their nets ``spare_<group>_low_<index>`` and
``spare_<group>_high_0``, so that a fix finds them by query. The spare flops are on no scan chain
and no clock tree. A spare flop that a fix takes into use is stitched into its own clock domain's
chain by the same metal change, so that the partition stays full scan. The hand-off views list
every group with its box and cells (``lane_partition_spares.tsv``).

Repairs must leave the spare cells as they are. The gates, the clock gate, the tie cells and
their nets are marked dont_touch. A spare flop so marked stops the clock tree builder, so the flops
are left free. With their inputs tied and their outputs open they are on no timing path, and no
repair has reason to change them. The cell account holds every spare cell's master, place,
placement status and pin nets at each stage after placement to those that placement gave them, and
fails on any difference. On the build of the table below no stage changed one.

The groups are made after the timing-driven global placement and fixed (``FIXED`` in the DEF)
before detailed placement, so that legalization moves the other cells around them. The grid is
found by query. The bounding box of the rows that placement may use, less the SRAMs, hard
blockages and the cells that a script fixed, is cut into a whole number of tiles near the pitch of
220 um in each direction. Every tile with at least a quarter of its area free holds one group, at
the free site nearest the centre of its free area. The third of these tiles in which the cells of
the hit sorter (``u_sorter``) and of the slice bank and its control (``u_bank``) stand densest after
global placement, found by these prefixes of the instance names, hold a group in each quarter
instead, where a quarter has at least a quarter of its area free.

======================================================== ============
Quantity                                                 Value
======================================================== ============
pitch                                                    220 um
tiles                                                    3 by 4
tile                                                     240.2 by 200.3 um
tiles with a group                                       10
tiles with a group in each free quarter                  4
groups                                                   14
cells                                                    280
area                                                     4,318 um2
share of the placed cell area (238,126 um2)              1.81 %
farthest point of a tile from its centre                 220.3 um
limit of the floorplan check, 1.1 pitches                242.0 um
largest distance of a placed cell to its nearest group   212.5 um
======================================================== ============

The two tiles of the middle column over SRAMs 1 and 2 have no free area and hold no group. The four
tiles of the outer columns between the bands are 45 % free, since they hold the logic columns, and
the sorter's and bank's cells stand there at 1.9 to 4.0 times their mean density over the
partition, so these four are the dense third of the ten. Two quarters of each lie on an SRAM, so
each of them holds two groups in its logic column, eight in all, and the six tiles of the bands
hold one each. The pitch sets the amount. At 1 to 2 % of the placed cell area the partition takes
8 to 15 groups, and 220 um gives 14, near the upper end, because the columns between the SRAMs,
where the control logic stands, take eight of them.

A group at the centre of a tile of w by h is at most (w + h) / 2 from any point of the tile. The
tiles of both levels are within 10 % of their pitch in each direction, so the floorplan check holds
the largest distance from a cell that placement placed to the centre of its nearest group to 1.1
pitches, which also covers a group that stands off its tile's centre in a tile that is partly
blocked. The distance is measured over the cells that placement places. The 53 cells of the lane
path that the placement script fixes in the columns above the lane pins are left out, and so are
the port buffers and lane delay cells that the tree stage places by script, which the placed
database does not yet hold. The kit has no tap or end cells. The check also holds the count of
groups to 12 to 16 and their share of the placed cell area to 1 to 2 %. The farthest cell is a
lane receiver flop at the south edge, at (474.24, 3.78) um.

The spare cells count in the utilization (62.76 % on that placement), in the cell account, where
they are a class of their own, and in the power, with their leakage. They are never in the
synthesized cell count, because they are made after synthesis.
