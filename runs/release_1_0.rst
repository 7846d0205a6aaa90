Release 1.0
===========

Release 1.0 is commit ``6b2053e``. ``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone
of that commit into an empty build folder and passed all six steps in 53 min 27 s. The release
bars of the sign-off then ran on the same databases at both levels, and ``make views`` built the
hand-off views there. Every figure below comes from these runs unless another run is named.

=========================== ======== ===============================================================
Step                        Time     Result
=========================== ======== ===============================================================
build-lane_partition        50 s     synthesis and layout to GDS, route check passes
build-views                 12 s     the partition's abstract and one timing model per corner
build-event_select          356 s    synthesis and layout to GDS, no congestion left
signoff-lane_partition      1,014 s  SIGNOFF PASS, 28 checks (signoff-10)
signoff-event_select        1,632 s  SIGNOFF PASS, 29 checks (signoff-top-9)
checks                      144 s    reset, scan shift, flat timing, flat clocks, capture table pass
release-3                   17.7 min ``signoff run --release``, lane_partition, SIGNOFF PASS, 29 checks
release-top-2               21.8 min ``signoff run --release``, event_select, SIGNOFF PASS, 30 checks
=========================== ======== ===============================================================

CI (``.ci/run``, which calls ``make ci``) passed 20 of 20 steps in 14 min 15 s from a fresh
clone of commit ``94802c1``, which adds only this record, documents and recorded figures to the
release commit, with an empty HOME. After case fifo_emptying it passed 20 of 20 again in
12 min 57 s on commit ``ad11e89``.

The clone sits outside the project's folder, where the locked limits are not reachable, so the
lock check had nothing to compare (N/A) in these runs. ``signoff lock`` in the working checkout
of the same commit gave LOCK PASS.

How the release came about
--------------------------

The first release candidate was the layout of ``signoff_2to1.rst``, whose only open item was the
scan_clk latency at the partitions' clk_core pins (0.915 to 1.017 ns against a floor of 1.00 ns).
Three builds followed.

1. Commit ``ecea99b`` let the top's ECO stage delay the scan input of both clock muxes until
   the clk_core pins lay near the middle of their budget, measured on extracted wires. The tree
   stage could not judge them, since its placement estimate read the same pins 0.1 to 0.2 ns
   late. On the old partition this gave clk_core pins of 1.035 to 1.150 ns, scan_clk pins of
   0.614 to 0.736 ns and flat scan hold of +0.086 ns fast and +0.260 ns slow.
2. Commit ``7f1ae66`` changed the RTL of the lane FIFO for a failing case (run ``numbers``, case
   fifo_held_end): a slice whose end-of-slice word waited at a full FIFO now carries the FIFO
   overflow flag, as the interface's section Overflow states. A clean ``make signoff`` of that
   commit passed both sign-offs (partition 28 checks, top 29 checks, setup +0.176 ns at the top)
   and failed the flat check. The top's placement had hung the partitions' scan_clk pins on a
   different chain of repair buffers::

      flat_timing/hold/scan_shift/slow wns -0.768 tns -6.098 fail
      flat_timing/hold/scan_shift/fast wns -0.100 tns -0.458 fail
      flat_timing/scan_clk_latency/u_lane0/scan_clk/scan_shift/fast early 1.083 late 1.199 budget 0.35 0.75 fail

3. Commit ``6b2053e`` builds a four-level branch from scan_clk's input buffer to the four
   scan_clk pins in the tree stage, keeps it from repair, and holds both pin sets to their
   budgets in the ECO stage. Its first build also put hold cells in front of four lane input
   buffers, which spread the capture window's data arrivals by up to 0.717 ns at the slow
   corner (limit 0.3 ns), while those inputs keep 0.6 ns of hold at the fast corner on the
   final wires. The lane input nets and buffers are now kept from repair after the tree is
   built, and the spread came back to 0.019 ns.

=================================== ================ ================ ================
Flat figure                         ``ecea99b``      ``7f1ae66``      ``6b2053e``
=================================== ================ ================ ================
scan_clk pins, fast                 0.614 to 0.736   0.829 to 1.199   0.570 to 0.640
clk_core pins, fast                 1.035 to 1.150   1.021 to 1.131   1.055 to 1.173
scan hold, fast / slow              +0.086 / +0.260  -0.100 / -0.768  +0.074 / +0.231
func setup, slow                    +0.301           not read         +0.131
lane capture spread, slow           0.050            0.019            0.019
=================================== ================ ================ ================

The budgets are 0.35 to 0.75 ns at the scan_clk pins and 1.00 to 1.25 ns at the clk_core pins.
The figures of ``ecea99b`` rest on the sign-off netlist of the old partition (signoff-9).

Figures
-------

=================================== ================ ================
Figure (sign-off)                   lane_partition   event_select
=================================== ================ ================
setup slack, slow, func             +0.446 ns        +0.133 ns
hold slack, fast, func              +0.073 ns        +0.106 ns
hold slack, fast, scan modes        +0.073 ns        +0.063 ns
clock latency / skew                2.224 / 0.151 ns 3.618 / 0.250 ns
port registers from their mean      0.072 ns         0.110 ns
clock-pin slew, typical             63 ps            58 ps
synthesized cells                   8,806            43,893
placed cells                        12,198           59,501
cell area                           260,976 um2      1,056,991 um2
power (workload)                    9.80 mW          79.62 mW
clock power (workload)              2.87 mW          11.30 mW
static IR drop                      0.053 %          0.156 %
line / branch coverage              100 / 97.5 %     100 / 99.0 %
mutants, all / control              93 / 95 %        90 / 95 %
bench runs, RTL                     40 s             60 s
router and DRC deck markers         0 / 0            0 / 0
die                                 722.40 x 805.14  2,972.64 x
                                    um               1,353.24 um
=================================== ================ ================

Utilization was 62.27 % placed and 68.51 % after routing in the partition, and 64.31 % placed
and 71.08 % after routing at the top. The top's worst setup path runs from the output staging
line into the write data of an output buffer SRAM, as on the last candidate, and its worst hold
path is a lane input into a partition's capture flops in the scan modes at the fast corner.

Own checks
----------

``make checks`` ran as the last step of ``make signoff``, on the sign-off's netlists and corner
SPEFs of both levels.

=================================== ===============================================
Check                               Result
=================================== ===============================================
four-state reset, RTL and netlists  pass at both levels
scan shift                          20 chains, 179,680 bits in 11,230 cycles, pass
flat timing, func                   setup +0.131 ns slow, hold +0.074 ns fast
flat timing, scan_shift             setup +7.568 ns slow, hold +0.074 ns fast,
                                    +0.231 ns slow
flat timing, scan_capture           setup +1.300 ns slow, hold +0.074 ns fast,
                                    +0.231 ns slow
scan_clk at the partitions' pins    scan_clk pins 0.570 to 0.640 ns, clk_core pins
(fast)                              1.055 to 1.173 ns, all inside the budget
flat clk_core insertion and skew    3.289 and 0.393 ns slow, 1.420 and 0.183 ns fast
port registers from their mean      0.067 ns slow, 0.023 ns fast
lane capture, every placement       window 0.586 ns, spread 0.019 ns slow; 0.273
                                    and 0.012 ns fast; lane clock 1.313 ns slow
model against flat timing           largest 0.062 ns slow, 0.027 ns fast
views                               52 files (make views, 2.5 min)
=================================== ===============================================

The stricter antenna deck (``make antenna-strict``) ran on the top's GDS of the same layout
(its DEF equals the release build's byte for byte) in 27 minutes and found no marker over its 31
rules.

Survivors
---------

The partition's mutants leave two survivors of 30 and one of 20 in control logic::

   survivor 0 (all): rtl/common/reset_sync.sv:22: u_lane_reset_sync.rst_n_in inverted in
      'scan_mode ? rst_n_in : second_stage', in the logic of u_lane_reset_sync.rst_n_out
   survivor 26 (all): rtl/partition/lane_fifo.sv:93: u_fifo.overflow stuck at 1 in
      'overflow | write_full', in the logic of u_fifo.hold_overflow
   survivor 97 (control): rtl/partition/lane_receiver.sv:33: u_receiver.rise_frame is never reset

The first changes the reset bypass of scan mode, which no bench run enters. The second lies in
the line that the FIFO change added: it flags a held word that is loaded while the register
empties into a FIFO with room, which needs a second end-of-slice word in exactly the cycle in
which an entry frees, and no case drives that cycle. The third is the rising-edge twin of the
top's ``fall_frame`` survivor. None of the three had a test that catches it at the release. The
second has one since (section After the release). The top keeps
the four survivors of ``runs/mutant_survivors.rst``. The lost end-of-slice counter's survivor of
signoff-9 is now caught by case fifo_lost_end.

After the release
-----------------

Case fifo_emptying (run ``numbers``) was added after release 1.0. It sweeps the idle cycles
between a held end-of-slice word and that of an empty slice across the cycle in which the
register empties, and fails on a copy of the RTL with survivor 26 applied::

   1 idle cycles: slice 126 lane 0 present with FIFO overflow 1, expected present with 0

The sign-off's function checks then ran on the new bench alone (``--only bench,coverage,mutants``,
runs mutants-1 and mutants-top-1), not a whole sign-off:

=================================== ================ ================
Check                               lane_partition   event_select
=================================== ================ ================
bench                               pass, 57 s       pass, 73 s
line / branch coverage              100 / 97.5 %     100 / 99.0 %
mutants, all / control              96.7 / 95 %      90 / 95 %
=================================== ================ ================

The partition's survivor 26 is caught, and survivors 0 and 97 remain. The top keeps its four.
The bench times were measured with other runs on the machine.

Not run
-------

The release runs did not compare the locked limits (see above). ``make mutant-proofs`` was run
proof by proof and left all three undecided (``runs/mutant_survivors.rst``).

Clock power
-----------

The sign-off's per-instance power of the top (``power/instances.tsv``) was summed by cell name for
release 1.0 and for the last candidate (signoff-top-8). Clock gates take 0.39 mW in both.

=============================== ====================== ======================
Clock cells                     signoff-top-8          signoff-top-9
=============================== ====================== ======================
upper tree buffers (clkbuf)     1,216, 5.15 mW         1,313, 5.15 mW
leaf buffers (clkbuf_leaf)      1,120, 4.71 mW         1,370, 5.30 mW
early branch, SRAM buffers,     20, 0.42 mW            36, 0.45 mW
balance and scan cells
=============================== ====================== ======================

The rise from 10.68 to 11.30 mW comes from 250 more leaf buffers, which the tree builder made
for the same top netlist on this placement; why the clustering gave more leaves was not traced.
The earlier rise from 10.06 to 10.68 mW, while the tree lost 29 % of its cells, is not analysed,
since the run that measured 10.06 mW kept no per-instance power.
