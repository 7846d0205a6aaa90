Integration notes
=================

The event-selection block is delivered as one hard macro, ``event_select``,
with the four lane partitions and all twenty SRAMs inside it. The chip places
it with its south edge facing the pad ring of the four front-end links, feeds
its supply through the chip's TopMetal2 straps, and times it from the
Liberty views or flat from the netlist and the parasitics.

Hand-off views
--------------

``make views`` builds these views from the routed databases of both levels,
under the build folder.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - GDS
     - the whole block, merged with the partitions' and the SRAMs' layouts
   * - LEF
     - outline, pins, and obstructions on all layers up to TopMetal1
   * - Liberty
     - timing model of the block in functional mode, one per corner, slow
       (1.08 V, 125 C) and fast (1.32 V, -40 C). The SRAMs' fast view is
       characterized at -55 C and is used at the fast corner.
   * - netlist
     - Verilog of the top with its four ``lane_partition`` instances, and of
       the partition
   * - SPEF
     - parasitics of the top and of the partition, one per corner
   * - SDC
     - constraints of the block for each mode (``func``, ``scan_shift``,
       and ``scan_capture`` once it is closed)
   * - flat timing
     - reports of setup and hold across both levels at both corners
   * - lane capture table
     - data against clock at each lane's capture flops, at both corners, for
       the four placements
   * - scan report
     - the order and length of each of the 20 chains

For flat timing the chip reads the top's netlist and SPEF, and each
partition instance's SPEF under its instance path.

Placement and pins
------------------

The block is about 3,200 by 1,425 um, as planned, and the final outline is
given in its LEF. It needs no keep-out beyond that outline.

.. list-table::
   :header-rows: 1
   :widths: 12 73 15

   * - Edge
     - Ports
     - Count
   * - south
     - ``lclk<k>``, ``lane<k>_data``, ``lane<k>_frame``, each lane on the
       stretch of its own partition, lane 0 at the west
     - 72
   * - north
     - ``axis_*``, ``axil_*``, ``clk_core``, ``clk_cfg``, ``rst_core_n``,
       ``rst_cfg_n`` and ``scan_*``, in a central pin field
     - 300
   * - west
     - ``host_link_in[129:0]``, at the height of the band above the
       partitions
     - 130
   * - east
     - ``host_link_out[129:0]``, at the same height
     - 130

Lane k is taken by partition ``u_lane<k>``. The lane window is given at the
block's pins, so the chip must bring each lane's data and frame from its pads
to the south edge matched to that lane's clock.

Supply and TopMetal2
--------------------

The supply pins are ``VDD`` and ``VSS``. They are the block's TopMetal1
straps, which run from north to south across the whole outline. The SRAMs'
array supply is joined to ``VDD`` inside the block. The block draws nothing
on TopMetal2, which belongs to the chip. The chip's TopMetal2 straps cross
the block from east to west and connect to every TopMetal1 strap through
TopVia2 at the crossings.

The block's static IR drop is counted from its TopMetal1 straps. The drop
of the chip's grid down to those straps comes on top of it and belongs to the
chip's budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - What the chip provides
   * - ``clk_core``
     - 150 MHz from the chip's clock unit
   * - ``clk_cfg``
     - 75 MHz, divided 2:1 from the same source as ``clk_core``. Its rising
       edges must meet every second rising edge of ``clk_core`` within
       100 ps at the block's pins, because the two are timed as one
       synchronous pair.
   * - ``lclk0`` to ``lclk3``
     - each link's forwarded 50 MHz clock, straight from its pads
   * - ``scan_clk``
     - 25 MHz during scan shift, held low in functional use
   * - ``rst_core_n``, ``rst_cfg_n``
     - asynchronous, active low, held for at least the minimum lengths of
       the specification's section Resets with the clocks running, and high
       during scan shift
   * - ``scan_mode``, ``scan_enable``
     - 0 in functional use. ``scan_mode`` switches the clock muxes, so it
       changes only while the block is in reset, and a reset follows the
       change.

Each reset may be asserted alone. What each does, and that no port accepts
a transfer during it, is given in the specification's section Resets. The
AXI4-Lite master should be reset together with ``rst_cfg_n``.

Scan hook-up
------------

The block has 20 chains on ``scan_in[19:0]`` and ``scan_out[19:0]``, four of
the top and four in each partition, balanced by flop count. The chip connects
all 20 to its test access, drives ``scan_clk``, ``scan_mode`` and
``scan_enable`` from its test controller, and holds both resets high while
the chains shift. The numbering of the chains is given in the specification's
section Scan, and their lengths in the scan report.

Port budgets
------------

Each budget is the part of the cycle that the chip uses outside the block,
counted from the mean clock arrival at the block's port registers. The block
is timed against its part at the slow corner with 3% setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 25 15 30 30

   * - Interface
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - lane data and frame
     - lclk<k>
     - valid from 2.0 before to 2.0 after each edge, at the pins
     -
   * - AXI4-Stream
     - clk_core
     - 3.0
     - 3.0
   * - AXI4-Lite
     - clk_cfg
     - 6.7
     - 6.7
   * - host link
     - clk_core
     - 3.7
     - 3.3

The host link crosses the block through two register stages, one at the
west end and one at the east end, with a fixed latency of two cycles.

What the chip must keep
-----------------------

The kit's rule TM2.bR applies to the chip's straps over the block as
anywhere else. Two TopMetal2 lines must be 5 um apart where one of them is
wider than 5 um and they run side by side for over 50 um, in straps and
rings as well as in signal routing.

The chip must not route on Metal1 to TopMetal1 over the block, and places
it in orientation R0, in which its pin sides face the pad ring and its
neighbours as planned. It keeps the lane routes matched
within each lane, keeps ``clk_cfg`` aligned to ``clk_core`` as stated above,
and connects every TopMetal1 supply strap of the block.
