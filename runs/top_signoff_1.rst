First sign-off of the top
=========================

The first full run of the sign-off command on the top judged final-top-2: the routed DEF and GDS
of the synth-4 netlist, with the kit's via resistance in the flow but the SRAMs still clocked
from behind their read-data registers' clock gate. It used the partition's views from its routed
database and its GDS of the run signoff-1 of the partition. The run ended in ``SIGNOFF FAIL``
after 60 minutes 48 seconds, most of it in the DRC deck's extra rules. The layout checks
(placement, grid, antenna, routing, lvs, parasitics, corners, electrical, clocks, exceptions,
sdc) passed::

   figures: synth_cells=43150 die_area_um2=4.009e+06 core_area_um2=3.9919e+06 cell_area_um2=1.0452e+06
   wire_length_um=4.8344e+06 period_ns=6.6665 setup_slack_ns=-0.72759 hold_slack_ns=0.094285

======================= ==========================================================================
Result                  Checks
======================= ==========================================================================
pass                    lock, size, placement, grid, antenna, parasitics, electrical, corners,
                        exceptions, clocks, sdc, routing, lvs
open (pending)          slack
fail                    structure, crossings, constrained, equiv, rtl, drc, levels
error                   coverage, mutants, bench, gatesim, design, macros, power, ir, goals, record
not applicable          frozen, rebuilt, faults
======================= ==========================================================================

Failing items
-------------

The SRAMs' clock, fixed in cts-top-6: the tree net chosen for each SRAM lay behind the clock gate
of its read-data registers, so the SRAMs were gated with them::

   FAIL  equiv   fail macros: 4 of 756 macro inputs differ from the synthesised netlist:
                 u_out.u_buf3.u_macro/A_CLK, u_out.u_buf2.u_macro/A_CLK, u_out.u_buf1.u_macro/A_CLK,
                 u_out.u_buf0.u_macro/A_CLK
   FAIL  rtl     error registers: 474 of 8915 registers' next states are undecided, with differences
                 elsewhere: u_cfg.axil_rdata[0], u_cfg.axil_rdata[10], ... and 469 more
                 fail macros: 4 of 756 macro inputs differ from the RTL (the same four pins)

Setup on the slow corner, open under the pending row of the old RTL estimate, which no longer
describes it. The flow timed nominal capacitance, and the sign-off times the slow corner with the
rules' capacitance times 1.12::

   OPEN  slack   fail setup/func/slow_1p08V_125C: -0.72759 ns (at least 0),
                 u_cfg.ar_index[0]$_SDFFE_PP0P_/Q to u_cfg.axil_rdata[9]$_SDFFE_PP0P_/D;
                 7 of 18405 endpoints miss, by 2.213 ns in all

The paths run through single-size cells (nand4_1, or4_2) on wires of 80 to 270 fF, with slews
up to 1.5 ns. From eco-top-3 on, the ECO stage times each corner with its own capacitance
(12 % more at slow, 12 % less at fast), holds every net to 40 % of its slew limit before the
timing repair, and repairs in up to two rounds.

DRC, 0.31 um above the north edges of ``u_lane2`` and ``u_lane3``, at the same offset in both
(147.8 um from their west edges, the partition's VSS strap at 148.8 um). The partition's
edge-rail via pads reach 0.63 um past its outline and belong to its VSS pin, and a Metal5 wire of
the top passes them closer than the rule allows; the router's own checker did not see it::

   FAIL  drc   fail rule/M5.b: 2 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at
               (1524.48, 896.17) in event_select, (2208.48, 896.17) in event_select
               fail rule/M5.e: 2 of '5.17. M5.e Min. space of Metal5 lines if, at least one line is
               wider than 0.195 µm and the parallel run is more than 1.0 µm is 0.24 um' at the same places

Insetting the partition's core, or a routing obstruction on the top over the pads that stand
out, would remove them. Density was not checked.

The levels check needs a passing run of the partition, and the goals and the record need the
bench's figures and a row in runs/signoff.csv::

   FAIL  levels  fail lane_partition: build/signoff/lane_partition.full/report.json says FAIL
   ERROR goals   error bench_throughput_mhits_per_s: this run measured no figure bench_throughput_mhits_per_s
   ERROR record  error run: runs/signoff.csv has no row for event_select: run once with --record, and commit it

Pending rows that no longer match anything, which the check asks to remove::

   FAIL  crossings    fail pending/unlisted/*: nothing fails under the pending row
                      event_select:crossings:unlisted/*: remove the row
   FAIL  constrained  fail pending/endpoints/*: nothing fails under the pending row
                      event_select:constrained:endpoints/*: remove the row

Structure allowances that the configuration lacks::

   FAIL  structure  fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_1_0
                    fail constant_output: 2 constant outputs not listed under [[allow]]
                    what = "constant_output": axil_bresp[0], axil_rresp[0]

The bench entry of the top's design description has neither ``top`` nor ``files``, so every check
that runs the bench stops at once: coverage, mutants, bench, gatesim, design (ports, bench),
macros (the models of the SRAM and the partition), power and ir::

   ERROR bench   error run: the design's bench needs "top" and "files"

The configuration names the synthesized netlist as ``build/event_select/synth.v``, which the
flow does not write (it is ``build/synth/event_select/synth.v``); a link stood in for this run.

After the fixes
---------------

A run of the slack, electrical, equivalence and clocks checks on final-top-3 (SRAMs on the
ungated tree, corner capacitance in the ECO) passed all four on the layout. The slack check
fails only on its pending row, under which nothing fails any more::

   PASS  equiv        6 of 6 items passed, 38 s
   PASS  electrical   28 of 28 items passed, 178 s
   FAIL  slack        66 of 67 items passed, 180 s
           fail pending/setup/func/*: nothing fails under the pending row event_select:slack:setup/func/*: remove the row
   PASS  clocks       18 of 18 items passed, 418 s
   figures: period_ns=6.6665 setup_slack_ns=0.021969 hold_slack_ns=0.11054

============= ================ ============== ============ ============ ===========
Run           Setup, slow (ns) Hold, fast     clk_core     Port skew    Clock slew
                               (ns)           mean arrival (ns)         (ps)
============= ================ ============== ============ ============ ===========
final-top-1   -0.393           not judged     not judged   not judged   not judged
final-top-2   -0.728           +0.11          not kept     not kept     not kept
final-top-3   +0.022           +0.111         3.127        0.242        57
============= ================ ============== ============ ============ ===========

In final-top-3 the flow's own figure was +0.003 ns, 19 ps under the sign-off's. Every mode
meets setup and hold at the three corners; the scan modes keep 17.5 ns of setup. The drc, lvs
and bench checks were not run again on final-top-3, so its DRC markers at the partitions' edges
are unchecked.
