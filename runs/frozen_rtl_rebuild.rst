Rebuild on the frozen RTL
=========================

Both levels were rebuilt from synthesis on the frozen RTL, after four faults of the layout scripts
were mended. Each fault is described below with its cause and fix, and the figures of both levels
before and after follow in one table.

Partition outline
-----------------

The partition's core lay on its die edge, so the Metal1 rails of the first and last rows ran along
the north and south edges, and the via pads where they meet the TopMetal1 straps reached 0.63 um
past the outline. At the top two Metal5 wires passed those pads too closely at the partitions' north
edge (``M5.b`` and ``M5.e`` in the first sign-off of the top), and the abstract had to cut its
obstruction back to the die by hand while the supply pins kept metal outside it.

The core now stands half a row (1.89 um) inside the die at the north and south edges, with the 230
rows kept, so the die grew from 869.40 to 873.18 um in height. The floorplan command snaps a core
that starts half a row up to the site grid, so the rows are made again through the database at
1.89 um plus a whole number of rows, and the horizontal tracks are counted from the first row. The
SRAMs are placed flush with the core's north edge. A first build left them flush with the die, 1.89 um
above the core, which the route check refused as macros outside the core. The floorplan check reads
the core's north edge for the partition's SRAMs, as it already did for the top's.

On the final database no special wire, signal wire or instance lies outside the die, and the abstract
has no rectangle outside its size, so ``abstract.tcl`` writes it as the tool gives it. The top reads
the new height by query and placed the partition row as before, with its band 3.78 um lower.

Partition views from the routed database
----------------------------------------

The top was built on timing models made from the partition's placed database, with estimated wires
and an ideal clock. The views now come from the final database by default. The timing model is made
from extracted parasitics, written and read back, with the corner's capacitance (times 1.12 at the
slow corner and 0.88 at the fast one, as in the top's ECO).

Top rows
--------

The top's placed utilization was 63.24 % against the 64 to 66 % band. In place-top-6 placement came out
at 1.231 times the synthesized cell area (767,239 um2 became 944,664 um2, with scan flops, port and
repair buffers). For synth-6 (769,096 um2) that gives 946,950 um2 of placed cells, and 65 % needs
1,457,000 um2 outside the macros: 385 rows, for a predicted 64.72 %. Placement gave 64.70 % on the
first build and 64.79 % on the last one.

Via resistance
--------------

The platform's wire settings give every cut layer 2 ohm against the technology LEF's 20 ohm. The top
already set the LEF's values in its own scripts. The procedure that reads them now sits with the shared
procedures and runs wherever the constraints and wire values are read, in both levels' stages, the stage
timing reports and the partition's timing models.

Clock mux copies at the top
---------------------------

The first top build on the new views missed setup by 1.9 ns after its ECO. The clock tree builder had
copied both clock muxes into their trees (16 copies), each fed from the port side, so the buffers that
delay the earlier root to balance clk_cfg against clk_core reached only part of the registers::

   balance: clk_core mean 4.039 ns, clk_cfg mean 3.116 ns, 0 cells
   balance: clk_core mean 4.039 ns, clk_cfg mean 4.011 ns, 31 cells
   clocks cts slow clk_cfg top insertion 7.211 min 3.037 mean 4.014 skew 4.173 registers 3802

The tree is now built with ``-no_gate_clones``. Seven balancing cells then brought the means within
2 ps, the tree closed without a setup miss, and the SRAM clocks came out 0.20 to 0.37 ns ahead of
their read-data registers, as intended (all four were up to 0.69 ns behind in the failed build).

Figures
-------

============================ ================== ==================
Figure                       Before             After
============================ ================== ==================
partition die                661.44 x 869.40    661.44 x 873.18
metal outside the partition  0.63 um (pads)     none
partition views from         place (estimated)  final (extracted)
partition placed / final     63.30 % / 67.10 %  62.94 % / 66.79 %
partition flow setup, hold   0.646, 0.093 ns    0.757, 0.112 ns
top core rows                387                385
top placed / final           63.24 % / 70.44 %  64.79 % / 72.22 %
top flow setup, hold         0.003, 0.110 ns    0.172, 0.113 ns
top clk_core insertion       3.424 ns           3.946 ns
top clk_core skew            0.170 ns           0.185 ns
top port register offset     0.086 ns           0.079 ns
top cells                    ..                 59,635
router DRC, antennas         0, 0               0, 0 (both levels)
============================ ================== ==================

The partition's flow figures are those of its ECO stage report (slow setup, fast hold), and the top's
those of its last ECO round. The top's clk_core insertion rose by 0.5 ns. The partitions' models now
carry the routed partition's own tree (about 1.2 ns from the clk_core pin to its registers at the slow
corner), and the top's tree is balanced against it.

Route checks
------------

The partition passes the route check (26 items). The top fails it on 164 endpoints that the check
finds unconstrained, while its slack, DRC, supply, macro and routing items pass (setup 0.325 ns and
hold 0.112 ns there, with the platform's via values). The endpoints are the scan inputs of every
chain head in functional mode (the top's own scan flops and the partitions' ``scan_in`` pins, bounded
only by a ``set_max_delay`` from unclocked ports) and, in both scan modes, the partitions' lane and
scan inputs, whose model checks them against ``lclk``, which carries no clock in scan mode. The models
of the placed and the final database have the same arcs, so the earlier builds had the same endpoints.
The fix lies in the top's constraints and is open.
