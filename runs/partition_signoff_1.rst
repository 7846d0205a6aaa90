First sign-off of the partition
===============================

The first full run of the sign-off command on the partition judged the layout of final-2 (the
routed DEF, its GDS and the synthesized netlist) and ended in ``SIGNOFF FAIL``. Every layout,
timing and deck check passed, and every failure lies in the bench, the structure allowances or
the record. The run took 6 minutes 13 seconds. It was repeated once the GDS was streamed without
timestamps, on the same DEF and netlist, and gave the same verdict and figures in 7 minutes
35 seconds.

========================== ===================================================================
Result                     Checks
========================== ===================================================================
pass                       lock, size, placement, grid, antenna, macros, crossings, equiv,
                           parasitics, corners, electrical, slack, constrained, clocks,
                           exceptions, sdc, rtl, routing, lvs, drc
fail                       structure
error                      design, bench, coverage, mutants, gatesim, power, ir, record
not applicable             frozen, rebuilt, levels, goals, faults
========================== ===================================================================

Failing items
-------------

The design description of the partition names the top's testbench, whose top module is in
none of its listed files, so the bench cannot be built::

   ERROR design       10 of 11 items passed, 3 s
           error bench: the bench's files do not hold its top, event_select_tb
   ERROR bench        0 of 1 items passed, 1 s
           error run: the bench does not build: %Error: Specified --top-module 'event_select_tb' was not found in design.

Coverage, mutants, the gate-level simulations of the synthesized and final netlists, power and
IR drop all start from that bench and stop with the same message. The bench's file list holds
the top's RTL but none of the files under ``tb/``.

The structure check finds the scan lockup latch and the 16 bits of ``stat_region_drops``, which
stay at zero because REGIONS is 16 and no region can lie at or above it::

   FAIL  structure    4 of 6 items passed, 6 s
           fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0_0
           fail constant_output: 16 constant outputs not listed under [[allow]] what = "constant_output": stat_region_drops[0], stat_region_drops[10], stat_region_drops[11], stat_region_drops[12], stat_region_drops[13] and 11 more

Both need an ``[[allow]]`` entry with its reason in the partition's sign-off configuration.
The record check has no row to compare against, since ``runs/signoff.csv`` does not exist yet::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lane_partition: run once with --record, and commit it

The configuration expects the synthesized netlist at ``build/lane_partition/synth.v``, while
synthesis writes it to ``build/synth/lane_partition/synth.v``. This run read it through a link
made by hand, so the path in the configuration has to follow the flow before the next run.

Figures
-------

================================== =========== ============= ===========
Figure                             Slow        Typical       Fast
================================== =========== ============= ===========
func setup slack                   0.646 ns    0.979 ns      1.128 ns
func hold slack                    0.318 ns    0.186 ns      0.093 ns
scan shift setup slack             5.464 ns    5.951 ns      6.235 ns
scan shift hold slack              0.298 ns    0.167 ns      0.093 ns
scan capture setup slack           2.485 ns    4.159 ns      5.136 ns
scan capture hold slack            0.298 ns    0.167 ns      0.093 ns
mean arrival, clk_core (func)      1.083 ns    0.678 ns      0.442 ns
mean arrival, lclk (func)          1.062 ns    0.669 ns      0.444 ns
================================== =========== ============= ===========

The clock figures are a latency of 1.217 ns, a skew of 0.651 ns (scan shift, where the lane
tree is fed from the north edge), a port skew of 0.441 ns and a clock-pin slew of 61 ps. The
router's checker and the DRC deck found no violation, and LVS matched every pin. The DRC ran
the main and the extra rules without the density rules, and the SRAMs were checked as black
boxes. The cell area is
253,047 um2, the wire length 985,570 um, and 8,871 cells came from synthesis.

Not run here: the flat timing across both levels, the lane capture table, the scan shift
simulation and the four-state reset simulation.
