Second sign-off of the partition
================================

The second full run of the sign-off command judged final-4 of the partition, the first layout on the
frozen RTL. Its core now stands half a row (1.89 um) inside the die at the north and south edges, and
the flow times every stage with the kit's via resistance. The run ended in ``SIGNOFF PASS`` after
11 minutes 42 seconds, with the bench-based checks (bench, coverage, mutants, gatesim, power, ir)
run for the first time, and was made with ``--record``, so ``runs/signoff.csv`` holds its figures::

   SIGNOFF PASS lane_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   figures: bench_throughput_mhits_per_s=200 bench_decision_latency_cycles=20 synth_cells=8885
   die_area_um2=5.7756e+05 core_area_um2=5.7506e+05 cell_area_um2=2.5185e+05 wire_length_um=9.3301e+05
   power_mw=9.555 period_ns=6.6665 setup_slack_ns=0.7313 hold_slack_ns=0.087166

A run just before it judged the same netlist with the SRAMs flush with the die's north edge, 1.89 um
above the core. Every check passed there too, but the flow's route check refused the SRAMs as macros
reaching outside the core, so they were moved down to the core's north edge and the partition was
rebuilt. That run failed only its record item, because ``runs/signoff.csv`` had no row yet.

========================== ===================================================================
Result                     Checks
========================== ===================================================================
pass                       lock, design, size, placement, structure, antenna, grid, crossings,
                           equiv, parasitics, corners, electrical, slack, macros, rtl, lvs,
                           routing, constrained, clocks, exceptions, sdc, power, coverage,
                           bench, gatesim, ir, mutants, drc
not applicable             frozen, rebuilt, levels, goals, faults, record (written)
========================== ===================================================================

Figures
-------

================================== =========== ============= ===========
Figure                             Slow        Typical       Fast
================================== =========== ============= ===========
func setup slack                   0.731 ns    0.982 ns      1.121 ns
func hold slack                    0.335 ns    0.183 ns      0.087 ns
scan shift setup slack             5.248 ns    5.803 ns      6.133 ns
scan shift hold slack              0.335 ns    0.183 ns      0.087 ns
scan capture setup slack           2.321 ns    4.036 ns      5.047 ns
scan capture hold slack            0.335 ns    0.183 ns      0.087 ns
mean arrival, clk_core (func)      1.248 ns                  0.523 ns
mean arrival, lclk (func)          0.984 ns                  0.407 ns
================================== =========== ============= ===========

================================== ===================================
Figure                             Value
================================== ===================================
clock latency, skew                1.329 ns, 0.433 ns
port skew                          0.275 ns
clock-pin slew                     62 ps
cells (synthesis, placed)          8,885, 11,736
cell area                          251,853 um2
die, core                          577,556 um2, 575,056 um2
wire length                        933,007 um
router and deck DRC                0, 0
power (sustained workload)         9.56 mW
static IR drop                     0.031 %
line and branch coverage           99.3 %, 96.7 %
mutants caught                     90 % (control 95 %)
throughput, decision latency       200 Mhits/s, 20 cycles
================================== ===================================

The skew of 0.433 ns is the scan shift tree, which is fed from the north edge while the lane tree
starts at the south edge. The slack and the arrivals are close to those of the first sign-off
(0.646 ns setup and 0.093 ns hold then).

Left unchecked
--------------

The DRC deck ran without its density rules, and the SRAMs were checked as black boxes. The mutant
run left four survivors, among them ``u_receiver.rise_frame`` without a reset and the scan-mode branch
of the lane reset synchronizer. The lane capture table, the flat timing and the scan shift simulation
belong to the project's own checks (see ``own_checks_1.rst``).
