Top-level floorplan
===================

The top, ``event_select``, is a rectangle of 2,964.96 by 1,379.70 um (2.149:1). The four lane
partitions stand in one row along the south edge, all R0, above a strip of rows for the lane
port buffers. The top logic fills the band between the partition row and the north edge, where
the four output buffer SRAMs sit in two pairs on either side of a central pin field. The host
link crosses the band from the west edge to the east edge. The scripts in
``flow/event_select/`` find the partitions and SRAMs by their masters, the lane pins by the
partition's own pins and the host-link registers by name, so the floorplan follows the netlist
without instance lists.

Outline
-------

The outline follows from the partition's outline and the top's placed cell area. Utilization is
the standard-cell area over the core area less the macro area, with the partitions counted as
macros, and it must land between 64 and 65 % on the placed design.

The partition row sets the width: four partitions of 720.48 um, three gaps of 24.48 um and margins
of 4.80 um at the west and east edges take 2,964.96 um (6,177 sites). The step of partition and
gap stays 744.96 um, and the width stays that of release 1.2, so the partition's 5.76 um of
growth in release 1.4 (Partition floorplan, section Outline) comes out of the gaps and the
margins. The height then follows from the free area that the top's placed cells need at 64.5 %.
Release 1.4 adds the veto logic and 43 spare groups (section Spare cells), and the wider
partitions take 18,549 um2 more of the core, so the core grows from 355 to 360 rows. Release 1.5
adds the timed reset chains and the slave's read masks, which take the placed design on 360 rows
to 65.37 %, over the band, so the core grows to 362 rows. Release 1.6 makes the partitions two
rows taller (Partition floorplan, section Outline), which takes 21,786 um2 of the top's free area,
so the top's core grows by the same two rows to 364, and places at 64.18 % (run final-top-63).

========================================================== ==============
Quantity                                                   Value
========================================================== ==============
placed cell area without spare groups (build final-top-41) 965,348 um2
spare groups (43 of 310.23 um2)                            13,340 um2
free area at 64.5 % utilization                            1,517,346 um2
partitions (four of 720.48 x 805.14 um)                    2,320,349 um2
SRAMs (four of 416.64 x 118.78 um)                         197,954 um2
core area needed                                           4,035,649 um2
core (2,964.96 um by 360 rows of 3.78 um)                  4,034,717 um2
placed utilization with spare groups (build final-top-42)  64.59 %
placed utilization, release 1.5 on 360 rows (954cb1e)      65.37 %
core, release 1.5 (362 rows)                               4,057,132 um2
placed utilization, release 1.5 (final-top-59)             64.20 %
core, release 1.6 (364 rows)                               4,079,548 um2
placed utilization, release 1.6 (final-top-63)             64.18 %
========================================================== ==============

The core is half a row inside the die at the north and south edges, as in the partition, which
gives 1,379.70 um, a ratio of 2.149:1 and a die of 4,090,756 um2.

================================= ============ ==============
Part, south to north              Height (um)  Top edge (um)
================================= ============ ==============
margin below the core             1.89         1.89
strip of lane port rows           20.79        22.68
partition row                     812.70       835.38
band of top logic                 423.65       1,259.03
SRAMs                             118.78       1,377.81
margin above the core             1.89         1,379.70
================================= ============ ==============

Partition row
-------------

The partitions stand six rows above the die edge, so the partition's own rows, which start half a
row above its edge, continue the top's rows, and its tracks (0.48 um in x from 0.24 um, 0.42 um in
y from the first row) continue the top's. The step of 744.96 um is 1,552 sites and 16 pitches of
the partition's TopMetal1 straps, so every partition's straps lie on the top's own strap grid. The
floorplan check holds each placement to the top's sites, rows and tracks and each partition strap
to a top strap in line.

==================== ========== ==================
Instance             Turn       Lower left (um)
==================== ========== ==================
``u_lane0``          R0         (4.80, 22.68)
``u_lane1``          R0         (749.76, 22.68)
``u_lane2``          R0         (1,494.72, 22.68)
``u_lane3``          R0         (2,239.68, 22.68)
==================== ========== ==================

Rows are cut 4.80 um beside and 3.78 um above and below every macro. That leaves five rows
(18.90 um) in the strip under each partition. The short rows that the cut leaves in the gaps and
margins beside the partitions are removed, because they take no logic and the straps, stepped
with the partitions, do not reach them all. The strip is closed to placement above its first
row, and that row to everything but the lane port buffers, so that no logic of the band lands
below the partitions, where its wires would have to climb through the 24.48 um gaps.

SRAMs
-----

The output buffer SRAMs are R0 and flush with the core's north edge, so their pins, which all
lie on the SRAM's south edge, face the band. Word j of the 128-bit buffer is held in SRAM j.
The two SRAMs of a pair stand 5.76 um apart.

============================ ========== ==================
Instance                     Turn       Lower left (um)
============================ ========== ==================
``u_out.u_buf0.u_macro``     R0         (0.00, 1,225.01)
``u_out.u_buf1.u_macro``     R0         (422.40, 1,225.01)
``u_out.u_buf2.u_macro``     R0         (2,125.92, 1,225.01)
``u_out.u_buf3.u_macro``     R0         (2,548.32, 1,225.01)
============================ ========== ==================

Pins
----

========= ================================================== ============== ========================
Edge      Ports                                              Layers         Placement
========= ================================================== ============== ========================
south     ``lclk<k>``, ``lane<k>_data``, ``lane<k>_frame``   Metal2         under partition k, at
                                                                            the partition's own pin
                                                                            offsets
north     ``axil_*``, ``clk_cfg``, ``rst_cfg_n``,            Metal2 and     2.40 um apart, x from
          ``clk_core``, ``rst_core_n``, ``scan_*``,          Metal4 in      1,123.92 to 1,841.52 um
          ``axis_*``, in that order                          turn
west      ``host_link_in[129:0]``                            Metal3 and     1.26 um apart, y from
                                                             Metal5 in turn 943.74 to 1,106.28 um
east      ``host_link_out[129:0]``                           Metal3 and     at the same heights
                                                             Metal5 in turn
========= ================================================== ============== ========================

The top's pin of each lane signal is placed straight below the partition's, so the four lanes
see the same wires. Each bus on the north edge is contiguous and in bit order, and the 300 pins
fill 720 um of the 1,286.88 um between the SRAM pairs. The host link's pins are centred on the
band, three bits to a row of cells.

Cells placed by script
----------------------

The two register stages of the host link are fixed at the ends of the band, each bit in the row
of its pins, three bits to a row. The first stage (``u_host_link.west_stage``) stands in columns
at x = 19.20, 37.92 and 56.64 um, and the second (``u_host_link.link_out``) in three columns
19.20 um from the east edge, in the 44 rows from y = 943.11 um. The pins are on Metal3 and Metal5,
but the wires between the stages are routed like any other signal, on Metal2 to TopMetal1, since
OpenROAD gives no layer range to a single net.

The input buffer of every lane data and frame pin is fixed in the first row of the strip
(y = 1.89 um), centred on its pin, 17 buffers a lane. ``lclk<k>`` has no buffer at the top. Its
pin feeds the partition's ``lclk`` pin 22.68 um above.

Power grid
----------

========================= ============ ========== ========= ==================================
Layer                     Direction    Width      Pitch     Role
========================= ============ ========== ========= ==================================
Metal1                    horizontal   0.44 um    3.78 um   rails along the cell rows
TopMetal1                 vertical     2.20 um    46.56 um  straps, VSS first at 16.80 um,
                                                            VDD half a pitch later
Metal5 (over the SRAMs)   horizontal   2.00 um    11.24 um  one VDD and one VSS strap a pair,
                                                            VDD 3.00 um above the SRAM's edge
========================= ============ ========== ========= ==================================

The strap width, pitch and offset are read from the partition's abstract. Its first VSS strap
is 12.00 um from its west edge, so the top's first is at 4.80 + 12.00 um, and every top strap
that meets a partition continues one of the partition's own. The grid generator stops the top's
straps short of the partitions' obstructions. The script then carries each of the 248 strap ends
to the partition's north or south edge, where it abuts the partition's strap, which is a supply
pin of the partition. Every gap holds one full-height VDD strap, which joins the strip to the band
outside the partitions as well.

The SRAM's supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4, 11.24 um apart
for each net. The Metal5 straps cross them over the whole SRAM and are joined to them below and
to the TopMetal1 straps above. ``VDDARRAY!`` is tied to VDD.

No TopMetal2 is used. The chip's TopMetal2 straps cross the block and land on the TopMetal1
straps, so the spacing rule of wide TopMetal2 lines (TM2.bR) is the chip's to keep.

The partition's edge rails and their via pads sit on its die edge, so its VSS pins reach
0.63 um past its north and south edges. The abstract keeps that metal in the VSS pin and cuts
its obstructions back to the outline, after checking that no other shape lies outside. The rows
of the strip and the band stay 3.78 um clear of it, and only VSS straps meet it.

Clocks
------

``clk_core`` enters on the north pin field and passes the clock mux ``u_clk_core_mux``. Its output
feeds two branches. The top's own tree reaches the top's registers and, through one buffer each,
the output buffer SRAMs. It is built with the partitions' ``clk_core`` pins and the SRAMs taken off
the net, so the builder clusters the leaves for slew and skew alone. The early branch reaches the
four partitions' ``clk_core`` pins through four levels of buffers: one beside the mux, one above
the middle of the partition row, one for each pair of partitions and one above each partition's
pin, at the same offset in all four, so the four pins see the same branch. The partitions' internal
insertion (about 1.2 ns at the slow corner) is then matched at the root: the mean arrival at the
top's registers is compared with the mean at the partitions' registers, and the earlier branch is
delayed by buffers at its root until the two lie within 50 ps, or at the nearer of the last two
buffer steps once the order turns. The partitions' mean is the pin's arrival plus the model's
latest tree path at the pin's slew, less the distance of the registers' mean before their latest,
which the partition's view step writes beside each corner's timing model
(``lane_partition_<corner>.clock``: 0.087 ns at the slow corner and 0.047 ns at the fast corner for
the partition of releases 1.2 and 1.2.1). Up to release 1.2 the middle of the model's earliest and
latest paths stood in for the mean; the earliest path is an SRAM's clock pin, about 0.6 ns before
the registers' mean at the slow corner, and the middle fell 0.25 ns early. In the flat clock report
of release 1.2 the partitions' registers therefore came 0.18 ns after the top's at the slow corner
(means of 2.33 and 2.15 ns) and 0.07 ns after them at the fast corner, which added to the skew over
both levels (0.691 ns) and put the flat reference of the port budgets, the mean over both levels,
behind the top's own. In release 1.2.1 the flat means lie 0.058 ns apart at the slow corner and
0.014 ns at the fast corner, and the skew is 0.561 ns (Clock tree, section Host link). ``clk_cfg``
has its own mux, ``u_clk_cfg_mux``, and the earlier of the two clock roots is delayed in the same
way, because the two clocks are timed as a synchronous pair.

The tree must bring the host-link stages at the west and east ends and the stream registers at
the north within 300 ps of their mean, while the insertion over both levels stays within 5.1 ns
and the skew within 0.8 ns. Each ``lclk<k>`` runs from its pin straight to its partition and meets
no top cell.

``scan_clk`` reaches both muxes from its input buffer, and the partitions' ``scan_clk`` pins
through a branch of its own with the four levels of the early branch, two rows above it. Before
that branch the pins hung on repair buffers that treated the net as data, and their arrival
moved by 0.4 ns between builds. In the scan modes ``scan_clk`` also takes the early branch to
the ``clk_core`` pins, whose length was set for ``clk_core`` alone, while the partitions' scan
hold is repaired for the pin budgets of section Scan clock latency budget of the constraints.
The ECO stage therefore judges both sets of pins on the extracted wires of a repaired and
rerouted round at the fast corner. It puts buffers in front of both muxes' ``scan_clk`` inputs,
or in front of the ``scan_clk`` branch, until the earliest pin of each set lies near the middle
of the range that its budget leaves for it, and stops when a pin stays outside its budget less
20 ps. These buffers carry no functional clock, and the clock-mux side delays the top's
``clk_core`` and ``clk_cfg`` registers alike in the scan modes.

The lane inputs run from their pins through one input buffer each to the partitions. The ports'
nets, the buffers and their output nets are kept from repair after the tree is built, because
hold repair on the estimated wires put delay cells on a few of them, which spread the data
arrivals of the capture window by up to 0.7 ns at the slow corner.

Scan
----

Every top flop is replaced by its scan twin after the floorplan and before the power grid. After
a first global placement the flops are ordered by clock domain and along a serpentine over bands
of 37.8 um, and cut into four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. On the final
outline they hold 2,228, 2,229, 2,228 and 2,229 flops, and one lockup latch stands where a chain
passes from ``clk_cfg`` to ``clk_core``. Once the clock tree is built, the chains are stitched
again leaf by leaf in the same way as the partition's (Partition floorplan, section Scan),
which leaves about three of four shift paths between flops on one leaf. The order is written to
``build/event_select/scan_chains.txt``. The partitions' chains reach ``scan_in[19:4]`` and
``scan_out[19:4]`` through the port map of the RTL.

Spare cells
-----------

The top carries groups of spare cells in the same way as the partition (Partition floorplan,
section Spare cells): the same names and wiring, every input on a tie net of its own group and
every output open, the gates, clock gate, ties and their nets kept from repair, the flops free
and held to their placement by the cell account. The mix is chosen from the top's own
synthesized netlist. It differs from the partition's only in the multiplexer, where the top's
netlist uses ``sg13g2_mux2_2`` more than ``sg13g2_mux2_1``, which makes a group 82.08 um of row,
or 310.3 um2.

=================================== ===================== ========= ====================
Function                            Master                Per group Uses in the netlist
=================================== ===================== ========= ====================
scan flop with asynchronous reset   ``sg13g2_sdfrbpq_1``  2         9,094
clock gate with test enable         ``sg13g2_slgcp_1``    1         293
inverter                            ``sg13g2_inv_1``      2         2,709
2-input NAND                        ``sg13g2_nand2_1``    2         5,734
2-input NOR                         ``sg13g2_nor2_1``     2         2,451
AND-OR-invert                       ``sg13g2_a22oi_1``    1         4,496
OR-AND-invert                       ``sg13g2_o21ai_1``    1         3,940
2-input XOR                         ``sg13g2_xor2_1``     1         949
2-input multiplexer                 ``sg13g2_mux2_2``     1         5
buffer                              ``sg13g2_buf_4``      1         347
tie-high                            ``sg13g2_tiehi``      1
tie-low                             ``sg13g2_tielo``      5
=================================== ===================== ========= ====================

The flops' count is that of ``sg13g2_dfrbpq_1``, the top's flop, which the scan insertion replaces
by its twin. The rows that placement may use are those of the band and of the pin field between
the SRAM pairs. The strip's first row is closed outside the lane-port buffers, and no rows lie
under the partitions, so the grid covers the band and the pin field alone. The dense tiles are
those in which the cells of the configuration registers (``u_cfg``), the slice sequencer
(``u_seq``) and the coincidence engine (``u_engine``) stand densest after global placement.

======================================================== ============
Quantity                                                 Value
======================================================== ============
pitch                                                    240 um
tiles                                                    12 by 2
tile                                                     247.1 by 264.6 um
tiles with a group                                       24
tiles with a group in each free quarter                  8
groups                                                   43
cells                                                    860
area                                                     13,341 um2
share of the placed cell area (979,504 um2)              1.36 %
farthest point of a tile from its centre                 255.9 um
limit of the floorplan check, 1.1 pitches                264.0 um
largest distance of a placed cell to its nearest group   250.4 um
======================================================== ============

Every tile is at least half free, including those under the SRAM pairs. The three control units
stand densest in the north row of tiles from the west SRAM pair to the east end of the pin field, at
1.3 to 2.1 times their mean density over the band, and in one tile of the south row at 1.2 times,
and these eight are the dense third. Their quarters under the SRAMs hold no group, so the eight
add 19 groups to the 24 of the plain grid. The pitch sets the amount. At 1 to 2 % of the placed
cell area the top takes 32 to 63 groups. The band and pin field are 529 um high, which 240 um cuts
into two rows of tiles. A pitch of 200 um would cut it into three rows of 15, 45 tiles, whose
dense third could take the count to about 90 groups, or 2.8 %.

The floorplan check holds the top to 40 to 56 groups, 1 to 2 % of the placed cell area, and a
largest distance of 1.1 pitches from the reasoning of the partition's section. It leaves out the
cells that a script fixes in place: the 68 lane-port buffers in the strip, where no group can
stand, and the host link's two register stages at the ends of the band (section Cells placed by
script). The farthest placed cell is a landing register of lane 1 at the band's south
edge, at (986.64, 835.38) um.
