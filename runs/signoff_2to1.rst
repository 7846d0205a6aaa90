Sign-off on the 2.2:1 floorplan
===============================

Both levels were rebuilt on the revised floorplan (runs/floorplan_revision.rst), with the RTL of
commit d7c7772, which holds the three sequencer changes made after the RTL freeze for failing
testbench cases and a model counterexample, and the flow and constraints of commit ec26070. The
final partition and top layouts are final-8 and final-top-11 of the runs table. The partition
ran first, then the top on the partition's final views and GDS, each with ``--record``, and the
release run of the partition.

=============== ================================================= =====================================
Run             Verdict                                           Failing items
=============== ================================================= =====================================
signoff-7       lane_partition, SIGNOFF PASS, 29 checks, 11 min   none
signoff-top-6   event_select, SIGNOFF FAIL, 29 checks pass, 35    levels: the partition's report
                min                                               predated the last sequencer change
signoff-8       lane_partition, SIGNOFF PASS, 29 checks           none
release-1       lane_partition, --release, SIGNOFF PASS, 30       none
                checks, 13 min
signoff-9       lane_partition, SIGNOFF PASS, 29 checks, 16 min   none, on the final partition (lane
                                                                  chain and scan budget changed)
signoff-top-7   event_select, SIGNOFF FAIL, 27 checks pass, 48    drc, lvs, levels: run beside the
                min                                               partition's runs, it found no
                                                                  finished run of the partition
release-2       lane_partition, --release, SIGNOFF PASS, 30       none
                checks, 12 min
signoff-top-8   event_select, SIGNOFF PASS, 30 checks, 26 min      none, run alone after the
                                                                  partition's runs, with --record
release-top-1   event_select, --release, SIGNOFF PASS, 31         none, record compared
                checks, 21 min
=============== ================================================= =====================================

The partition's bench runs through the top's RTL, so signoff-7 no longer counted for the top
once the sequencer changed, and the top's levels check refused it::

   FAIL  levels       0 of 1 items passed, 0 s
         fail lane_partition: build/signoff/lane_partition/report.json says PASS, but changed since:
         rtl/top/slice_sequencer.sv

signoff-top-7 ran while the partition's own runs were still writing their reports, and found
none that had judged the partition's GDS; its DRC deck then checked the partition's SRAMs from
inside and found their pins off the 5 nm grid::

   error inside/lane_partition: nothing shows that this macro is clean: give its SPICE as netlist,
         or give its gds and sign that off first
   fail rule/metal1_pin_Offgrid: 8192 of '3.1 metal1_pin_Offgrid ...' at (2879.52, 594.52) ...
   fail lane_partition: no run of its own has judged this GDS

Its figures are those of the final layout, but it recorded a power of 39.9 mW, without the
partitions' share. signoff-top-8 ran alone, after the partition's runs had ended, on the same
databases, and its record replaced that one. The top's release run followed on the same
databases (release-top-1).

Figures
-------

=================================== ================ ================
Figure (sign-off)                   lane_partition   event_select
=================================== ================ ================
setup slack, slow, func             +0.569 ns        +0.305 ns
hold slack, fast, func              +0.065 ns        +0.107 ns
hold slack, fast, scan modes        +0.065 ns        +0.107 ns
port registers from their mean      0.065 ns         0.063 ns
clock-pin slew, typical             63 ps            66 ps
synthesized cells                   8,883            43,893
placed cells                        12,272           59,111
power (workload)                    9.59 mW          78.27 mW
clock power (workload)              2.59 mW          10.68 mW
static IR drop                      0.052 %          0.171 %
line / branch coverage              99.3 / 96.7 %    99.8 / 98.7 %
mutants, all / control              93 / 95 %        90 / 95 %
router and DRC deck markers         0 / 0            0 / 0
die                                 722.40 x 805.14  2,972.64 x
                                    um               1,353.24 um
=================================== ================ ================

The top's worst setup path runs from the output staging line into the write data of an output
buffer SRAM, and its worst hold path lies between two mask registers of the coincidence engine.
The top's drop of 0.171 % lies under its share of 1.0 %, and the partition's 0.052 % under its
2.0 %.

Own checks
----------

``make checks`` ran on the sign-off's netlists and corner SPEFs of both levels (signoff-9 and
signoff-top-7, whose layout databases are those of signoff-top-8), and ``make views``,
``make model-compare`` and ``make capture-table`` on the final databases.

=================================== ===============================================
Check                               Result
=================================== ===============================================
four-state reset, RTL and netlists  pass at both levels
scan shift                          20 chains, 19,438 flops, 179,680 bits, pass
flat timing, func                   setup +0.301 ns slow, hold +0.086 ns fast
flat timing, scan_shift             setup +9.217 ns slow, hold +0.050 ns fast,
                                    +0.016 ns slow
flat timing, scan_capture           setup +4.562 ns slow, hold +0.050 ns fast,
                                    +0.016 ns slow
scan_clk at the partitions' pins    scan_clk pins 0.617 to 0.739 ns (budget 0.35
(fast)                              to 0.75), clk_core pins 0.915 to 1.017 ns
                                    (budget 1.00 to 1.25), pending
flat clk_core insertion and skew    3.458 and 0.262 ns slow, 1.450 and 0.124 ns fast
port registers from their mean      0.059 ns slow, 0.022 ns fast
lane capture, every placement       window 0.360 ns, spread 0.050 ns slow; 0.151
                                    and 0.019 ns fast; lane clock 1.168 ns
model against flat timing           largest 0.055 ns slow, 0.025 ns fast
views                               52 files
=================================== ===============================================

The top's early clk_core branch came out shorter on this build than on the two builds whose
figures set the scan budget, so it reaches the partitions' clk_core pins up to 85 ps under the
budget's floor. The partitions' scan hold repair assumed the floor, so the flat
scan hold of +0.050 ns rests on the layout. The latency items stand in ``signoff/pending``
until the top's flow holds the branch to the budget.

Survivors and notes
-------------------

The top's mutants leave three survivors of 30 and one of 20 in control logic::

   survivor 1 (all): rtl/partition/lane_receiver.sv:46: u_lane1.u_receiver.fall_frame is never reset
   survivor 11 (all): rtl/top/event_select.sv:423: seq_beats_valid is never reset
   survivor 27 (all): rtl/top/config_regs.sv:259: u_cfg.rst_n stuck at 1 ... active_enable_held
   survivor 98 (control): rtl/top/output_builder.sv:177: u_out.word_valid[0] stuck at 1 ...

The first is read only together with ``rise_frame`` and ``halves_valid``, which are reset with
it and still low at the first rising edge after release; the second loads 0 from the first clock
edge of a core reset, two cycles before the partitions leave it; the third reads 0 from the
second ``clk_cfg`` edge of a configuration reset, whose minimum is two cycles. These are
arguments from the RTL, not proofs. The control survivor rewrites a staging slot whose word the
stream's ``axis_tkeep`` masks, and was not analysed further.

The sign-off notes that the bench's twelve runs take about 46 s together, over the 40 s it
advises, and that no run toggles ``scan_clk``, which the project's scan shift check does.
