Top-level floorplan
===================

The top, ``event_select``, is a rectangle of 2,728.80 by 1,469.16 um. The four lane partitions
stand in one row along the south edge, all R0, above a strip of rows for the lane port buffers.
The top logic fills the band between the partition row and the north edge, where the four
output buffer SRAMs sit in two pairs on either side of a central pin field. The host link
crosses the band from the west edge to the east edge. The scripts in ``flow/event_select/`` find
the partitions and SRAMs by their masters, the lane pins by the partition's own pins and the
host-link registers by name, so the floorplan follows the netlist without instance lists.

Outline
-------

The outline is sized from the synthesis of the top with the partition as a black box (run
synth-3) and from the partition's placed outline (run place-3). Utilization is the standard-cell
area over the core area less the macro area, with the partitions counted as macros, and it must
land between 64 and 66 % on the placed design.

======================================================== ==============
Quantity                                                 Value
======================================================== ==============
standard-cell area after synthesis                       792,227 um2
flops swapped for scan flops                             8,909
area after the scan swap                                 921,706 um2
area after placement, with port buffers and repair       970,824 um2
partitions (four of 661.44 x 873.18 um)                  2,310,224 um2
SRAMs (four of 416.64 x 118.78 um)                       197,954 um2
free area for 65 % utilization                           1,493,600 um2
core area needed                                         3,991,800 um2
======================================================== ==============

The partition row sets the width. Four partitions, three gaps of 22.56 um and margins of
7.68 um at the west and east edges take 2,728.80 um (5,685 sites). The height then follows from
the core area: 3,991,800 um2 over 2,728.80 um is 1,462.8 um, or 387 rows of 3.78 um
(1,462.86 um). The placed area is taken from the first placement (run place-top-1), whose 390
rows came to 63.68 %. The core starts one row above the south edge and ends 2.52 um below the
north edge, so the rails along its edges and their TopMetal1 via pads stay inside the die.

================================= ============ ==============
Part, south to north              Height (um)  Top edge (um)
================================= ============ ==============
margin below the core             3.78         3.78
strip of lane port rows           22.68        26.46
partition row                     873.18       899.64
band of top logic                 452.00       1,347.86
SRAMs                             118.78       1,466.64
margin above the core             2.52         1,469.16
================================= ============ ==============

The final build uses 385 rows, from the synthesized area of the frozen RTL (769,096 um2) times
the ratio of placed to synthesized area of the earlier placement (1.231), which predicted 64.72 %.
Its die is 2,728.80 by 1,461.60 um and its placed utilization 64.61 % (runs/signoff_final.rst).
The table above gives the first derivation, whose heights follow the same rules.

The aspect ratio is 1.87:1, not the 2.2:1 of the specification. The width cannot grow without
widening the gaps, and the height is what the top's cells need. At 2.2:1 and this width the
block would be 1,240 um tall, and its free area of about 868,000 um2 would not hold the
970,000 um2 of placed cells. Keeping 2.2:1 at the needed area would take a width of about
2,960 um, which means gaps of about 100 um between the partitions against the 40 um allowed.
The partition's height is fixed by its SRAM strips (833.28 um of SRAM), and the top's logic
synthesizes to 45,482 cells against the 28,000 that the plan assumed.

Partition row
-------------

The gap of 22.56 um makes the partitions step by 684.00 um, which is 15 pitches of the
partition's TopMetal1 straps, so every partition's straps lie on the top's own strap grid.

==================== ========== ==================
Instance             Turn       Lower left (um)
==================== ========== ==================
``u_lane0``          R0         (7.68, 26.46)
``u_lane1``          R0         (691.68, 26.46)
``u_lane2``          R0         (1,375.68, 26.46)
``u_lane3``          R0         (2,059.68, 26.46)
==================== ========== ==================

Rows are cut 4.80 um beside and 3.78 um above and below every macro. That leaves five rows
(18.90 um) in the strip under each partition and 12.96 um of rows in each gap. The slivers of
row in the west and east margins are removed by the power grid, which reaches none of them.

The strip, the gaps and the margins are closed to placement up to the top of the partition row,
except for the sites of the lane port buffers in the strip's first row. Logic of the band
placed there would have to reach the band through the 22.56 um gaps. In the first two
placements about 2,600 cells landed there, and a trial global route of place-top-2 came out
56,635 tracks short, most of them upright in the gaps. With the row closed (run place-top-3) it
came out 6,073 tracks short with routing adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above, and 20 short with a flat 0.2, the worst of it in the band south-west of
``u_out.u_buf2``.

SRAMs
-----

The output buffer SRAMs are R0 and flush with the core's north edge, so their pins, which all
lie on the SRAM's south edge, face the band. Word j of the 128-bit buffer is held in SRAM j.
The two SRAMs of a pair stand 5.76 um apart.

============================ ========== ==================
Instance                     Turn       Lower left (um)
============================ ========== ==================
``u_out.u_buf0.u_macro``     R0         (0.00, 1,347.86)
``u_out.u_buf1.u_macro``     R0         (422.40, 1,347.86)
``u_out.u_buf2.u_macro``     R0         (1,889.76, 1,347.86)
``u_out.u_buf3.u_macro``     R0         (2,312.16, 1,347.86)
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
          ``clk_core``, ``rst_core_n``, ``scan_*``,          Metal4 in      1,005.84 to 1,723.44 um
          ``axis_*``, in that order                          turn
west      ``host_link_in[129:0]``                            Metal3 and     1.26 um apart, y from
                                                             Metal5 in turn 1,040.13 to 1,202.67 um
east      ``host_link_out[129:0]``                           Metal3 and     at the same heights
                                                             Metal5 in turn
========= ================================================== ============== ========================

The partition's lane pins stand 17.76 um apart, from 180.24 um (``lane_data[0]``) to 482.16 um
(``lane_frame``) from its west edge, with ``lclk`` at 322.32 um. The top's pin of each lane
signal is placed straight below the partition's, so the four lanes see the same wires. Each
bus on the north edge is contiguous and in bit order, and the 300 pins fill 720 um of the
1,050.72 um between the SRAM pairs. The host link's pins are centred on the band, three bits to
a row of cells.

Cells placed by script
----------------------

The two register stages of the host link are fixed at the ends of the band, each bit in the row
of its pins, three bits to a row. The first stage (``u_host_link.west_stage``) stands in columns
at x = 19.20, 37.92 and 56.64 um, and the second (``u_host_link.link_out``) at 2,655.36,
2,674.08 and 2,692.80 um, in the 44 rows from y = 1,039.50 um. The wires between the stages are
to be routed on Metal3 and Metal5.

The input buffer of every lane data and frame pin is fixed in the first row of the strip
(y = 3.78 um), centred on its pin, 17 buffers a lane. ``lclk<k>`` has no buffer at the top. Its
pin feeds the partition's ``lclk`` pin 26.46 um above.

Power grid
----------

========================= ============ ========== ========= ==================================
Layer                     Direction    Width      Pitch     Role
========================= ============ ========== ========= ==================================
Metal1                    horizontal   0.44 um    3.78 um   rails along the cell rows
TopMetal1                 vertical     2.20 um    45.60 um  straps, VSS first at 19.68 um,
                                                            VDD half a pitch later
Metal5 (over the SRAMs)   horizontal   2.00 um    11.24 um  one VDD and one VSS strap a pair,
                                                            VDD 3.00 um above the SRAM's edge
========================= ============ ========== ========= ==================================

The strap width, pitch and offset are read from the partition's abstract. Its first VSS strap
is 12.00 um from its west edge, so the top's first is at 7.68 + 12.00 um, and every top strap
that meets a partition continues one of the partition's own. The grid generator stops the top's
straps short of the partitions' obstructions. The script then carries each of the 232 strap ends
to the partition's north or south edge, where it abuts the partition's strap, which is a supply
pin of the partition. Every gap holds one full-height VDD strap and a VSS strap of 1.64 um that the
grid generator adds over the gap's rows, so the strip is joined to the band outside the partitions
as well.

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

``clk_core`` enters on the north pin field and passes the clock mux ``u_clk_core_mux``, whose
output feeds the top's registers, the output buffer SRAMs and the ``clk_core`` pins of the four
partitions on their north edges. The tree must bring the host-link stages at the west and east
ends and the stream registers at the north within 300 ps of their mean, which spans 2.6 mm of
band, while the insertion over both levels stays within 5.1 ns and the skew within 0.8 ns. The
partitions' own insertion comes from their timing models. ``clk_cfg`` has its own mux,
``u_clk_cfg_mux``, and its tree is balanced to that of ``clk_core``, because the two are timed
as a synchronous pair. Each ``lclk<k>`` runs from its pin straight to its partition and meets no
top cell. ``scan_clk`` reaches both muxes and the ``scan_clk`` pins of the partitions.

Scan
----

Every top flop is replaced by its scan twin after the floorplan and before the power grid. After
a first global placement the flops are ordered by clock domain and along a serpentine over bands
of 37.8 um, and cut into four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. In run
place-top-4 they hold 2,227, 2,227, 2,227 and 2,228 flops, and one lockup latch stands where
chain 1 passes from ``clk_cfg`` to ``clk_core``. The order is written to
``build/event_select/scan_chains.txt``. The partitions' chains reach ``scan_in[19:4]`` and
``scan_out[19:4]`` through the port map of the RTL.

Placement results
-----------------

Placement is timing driven, with the partitions timed by their models. Both models are
estimates, since they were written from the partition's placed database with ideal clocks. Slack
is at the slow corner with 5 % derates and the locked uncertainties, on estimated wires and
ideal clocks.

================== =============== ============ ============ ============ ============= ==========
Run                Rows (core)     Utilization  clk_core     clk_cfg      scan_clk      Hold
                                                WNS          WNS          WNS (shift)   (ideal)
================== =============== ============ ============ ============ ============= ==========
place-top-1        390             63.68 %      +0.440 ns    -1.478 ns    +17.769 ns    -0.099 ns
place-top-2        387             65.36 %      +0.460 ns    -1.321 ns    +17.799 ns    -0.176 ns
place-top-3        387, row closed 64.96 %      +0.473 ns    -1.277 ns    +17.821 ns    -0.229 ns
place-top-4        387, row closed 64.83 %      +0.462 ns    -1.282 ns    +17.813 ns    -0.206 ns
================== =============== ============ ============ ============ ============= ==========

Run place-top-4 is place-top-3 with the partition's views rebuilt from its later placement
(views-2), and its trial global route came out 7,022 tracks short with the adjustments above
and 34 short with a flat 0.2. Its worst ``clk_core`` paths run from the SRAMs' read data into
``u_out.capture_data`` (+0.46 to +0.51 ns). The three ``clk_cfg`` misses run from
``core_in_reset`` in ``event_select``, a ``clk_core`` register, through logic to
``axil_awready``, ``axil_arready`` and ``axil_wready``. Such a path is launched on the second
``clk_core`` edge of a ``clk_cfg`` period and must reach the port 6.23 ns after the ``clk_cfg``
edge, before it starts, so no layout can meet it. The ready outputs must come from ``clk_cfg``
registers. The hold misses are the SRAMs' data inputs (``A_DIN``) behind ``u_out.g_stage_line``
and are left to the repair after the clock tree, which has not been built yet, nor has the
routing.
