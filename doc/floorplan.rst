Partition floorplan
===================

The lane partition is a rectangle of 661.44 by 873.18 um, with its core half a row inside the die at
the north and south edges, so that the via pads of the edge rails stay inside the outline. The four
bank SRAMs stand in two strips of two along the west and east edges, flush with the north edge,
and the logic fills the column between them and the band below their feet. The lane port enters
at the middle of the south edge, and every other port leaves on the north edge towards the top's
landing registers. The floorplan script (``flow/lane_partition/floorplan.tcl``) finds the SRAMs
by their master and the lane path by its ports, so it follows the netlist without instance lists.

Outline
-------

The outline is sized from the synthesis of the partition RTL with REGIONS at 16 (run synth-2 of
the runs table). Utilization is the standard-cell area over the core area less the SRAM area,
and it must land between 62 and 64 % on the placed design.

======================================================== ============
Quantity                                                 Value
======================================================== ============
standard-cell area after synthesis                       185,220 um2
flops swapped for scan flops                             2,630
area after the scan swap (14.5 um2 a flop)               223,440 um2
area after placement, with port buffers and repair       238,717 um2
free area for 63 % utilization                           378,900 um2
SRAM area (four 416.64 x 118.78 um)                      197,954 um2
core area needed                                         576,900 um2
======================================================== ============

The strips set the height. Two SRAMs turned on their side are 833.28 um tall, and the band
below their feet must stay a channel of at most 40 um, so the height is 230 rows of 3.78 um
(869.40 um) of core, which leaves 36.12 um under each strip, and half a row (1.89 um) of margin at
the north and south edges makes the die 873.18 um tall. The width then follows from the core area:
576,900 um2 over 869.40 um is 663.6 um, rounded to 1,378 sites of 0.48 um (661.44 um). The
core is 575,056 um2 and the placed utilization is 63.10 % in the final build (the sign-off of both levels on
the fixed RTL, runs/signoff_final.rst).

Placement repair added about 7 % to the area after the scan swap in the first placement (run place-1),
which is why the free area is taken from the placed figure. The plan's outline of 785 by 1,120 um
assumed 23,000 cells, about two and a half times what the RTL synthesizes to.

SRAMs
-----

The SRAM's pins all lie on one long edge. Turned R90 on the west strip and MXR90 on the east
strip, that edge faces the centre column, where the capture registers of the read data are
placed. The two SRAMs of a strip abut, so no channel opens between them.

============================= ========= ============================ =====================
Instance                      Turn      Lower left (um)              Regions
============================= ========= ============================ =====================
``u_bank.u_sram0.u_macro``    R90       (0.00, 452.76)               0 to 3
``u_bank.u_sram1.u_macro``    R90       (0.00, 36.12)                4 to 7
``u_bank.u_sram2.u_macro``    MXR90     (542.66, 452.76)             8 to 11
``u_bank.u_sram3.u_macro``    MXR90     (542.66, 36.12)              12 to 15
============================= ========= ============================ =====================

Rows are cut 5 um clear of every SRAM, which is the keep-out that the floorplan check holds
the placement to.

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
TopMetal1                 vertical     2.20 um    45.60 um  straps, first at 12.00 um,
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
latch, because it has half a scan period of hold margin. The order is written to
``build/lane_partition/scan_chains.txt`` for the scan shift simulation.
