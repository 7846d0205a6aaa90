Second sign-off of the top
==========================

The second full run of the sign-off command on the top judged final-top-5: the routed DEF and GDS
of the synth-6 netlist, built on the views and the GDS of the partition's final-4, which passed its
own sign-off. The run ended in ``SIGNOFF FAIL`` after 24 minutes 11 seconds, with the DRC deck's
extra rules off. Every layout, timing, deck and function check passed, the bench-based checks ran for
the first time at the top, and only the mutant score and the record failed::

   SIGNOFF FAIL event_select (not signed off): 29 passed; failed: mutants, record; not applicable: frozen, rebuilt, faults
   figures: bench_throughput_mhits_per_s=200 bench_decision_latency_cycles=20 synth_cells=43251
   die_area_um2=3.9884e+06 core_area_um2=3.9712e+06 cell_area_um2=1.0566e+06 wire_length_um=4.7876e+06
   power_mw=76.211 period_ns=6.6665 setup_slack_ns=0.26208 hold_slack_ns=0.11151

======================= ==========================================================================
Result                  Checks
======================= ==========================================================================
pass                    lock, design, size, placement, structure, grid, bench, antenna, crossings,
                        equiv, macros, parasitics, electrical, slack, corners, coverage, exceptions,
                        clocks, constrained, sdc, gatesim, power, rtl, ir, lvs, routing, drc,
                        levels, goals
fail                    mutants, record
not applicable          frozen, rebuilt, faults
======================= ==========================================================================

Against the first sign-off, the Metal5 spacing faults at the partitions' north edges are gone with
the partition's inset core, equiv and rtl pass with the SRAM clocks taken from the ungated tree, and
the slack closes without a pending row.

Failing items
-------------

The mutants of the whole design, drawn through both levels, are caught at 70 %, under the 85 % that
the limits ask. The control mutants pass at 85 %::

   FAIL  mutants   fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 1 set aside)
           note: survivor 1 (all): rtl/partition/lane_receiver.sv:45: u_lane1.u_receiver.fall_frame is never reset
           note: survivor 11 (all): rtl/top/event_select.sv:423: seq_beats_valid is never reset
           note: survivor 27 (all): rtl/top/config_regs.sv:259: u_cfg.rst_n stuck at 1 in 'if (!rst_n) begin', ...

The nine survivors are three registers left without reset (``fall_frame``, ``seq_beats_valid``, the
lane reset synchronizer's second stage), a configuration reset that no test applies to
``active_enable_held``, the scan enable of one clock gate, and four data faults in the bitmap clear,
the sequencer's queue count and release set, and the first decision result. Each needs a bench run
that resets in mid-traffic and then reads the affected state, or a check on the released halves. The
bench is frozen here, so the item stays open until the bench gets those tests.

The record check had no row for the top. A second run with ``--record``, limited to the checks that
give the recorded figures (bench, size, placement, routing, power, slack, constrained, exceptions),
passed those eight checks in 12 minutes and wrote their 15 figures to ``runs/signoff.csv``. They equal
those of the full run.

Figures
-------

================================== =========== ============= ===========
Figure                             Slow        Typical       Fast
================================== =========== ============= ===========
func setup slack                   0.262 ns    0.923 ns      1.082 ns
func hold slack                    0.326 ns    0.201 ns      0.112 ns
scan shift setup slack             16.767 ns   17.595 ns     18.049 ns
scan shift hold slack              0.326 ns    0.201 ns      0.112 ns
scan capture setup slack           16.767 ns   17.595 ns     18.049 ns
scan capture hold slack            0.326 ns    0.201 ns      0.112 ns
mean arrival, clk_core (func)      3.624 ns    2.265 ns      1.526 ns
mean arrival, clk_cfg (func)       3.657 ns    2.279 ns      1.519 ns
================================== =========== ============= ===========

================================== ===================================
Figure                             Value
================================== ===================================
clock latency, skew                4.250 ns, 0.476 ns (scan_clk)
port skew                          0.267 ns
clock-pin slew                     56 ps
cells (synthesis, placed)          43,251, 59,635
cells of both levels               73,899
cell area                          1,056,594 um2
die, core                          3,988,414 um2, 3,971,223 um2
wire length                        4,787,589 um
router and deck DRC                0, 0
power (sustained workload)         76.2 mW (clock 10.0 mW)
static IR drop                     0.208 % (2.5 mV)
line and branch coverage           99.4 %, 97.9 %
mutants caught                     70 % (control 85 %)
throughput, decision latency       200 Mhits/s, 20 cycles
================================== ===================================

Left unchecked
--------------

The DRC deck ran without its extra rules and without the density rules. DRC and LVS took the
partitions and the SRAMs as black boxes, the partitions having passed their own sign-off. IR drop is
static, with ideal supplies at the TopMetal1 pins. The timing of the top reads the partitions through their models
from final-4, so the crossings and scan paths inside them are only seen by the flat timing of the
project's own checks (``own_checks_1.rst``), which misses in functional mode and in scan hold at the
fast corner.
