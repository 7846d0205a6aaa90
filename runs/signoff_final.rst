Sign-off of both levels on the fixed RTL
========================================

Two RTL faults found by the testbench run ``test=rules`` were fixed after the RTL freeze
(commits ``ad8e17d`` and ``f840254``): a frame error counted on the first word after a lane
reset, and a sequencer that kept running on the old numbering when one write handed the block
over from one lane to another. Both levels were then rebuilt from synthesis with the flow of
commit ``a94e327`` and signed off. The partition ran first, then the top on the partition's
final views and GDS, each with ``--record``.

=============== ================================================= =====================================
Level           Verdict                                           Failing items
=============== ================================================= =====================================
lane_partition  SIGNOFF PASS, 28 checks, 12 minutes               none
event_select    SIGNOFF FAIL, 29 checks pass, 28 minutes          mutants (now pending)
=============== ================================================= =====================================

The top's only failure is the mutant score of the whole design, drawn through both levels::

   FAIL  mutants   fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 1 set aside)
           note: survivor 1 (all): rtl/partition/lane_receiver.sv:46: u_lane1.u_receiver.fall_frame is never reset
           note: survivor 11 (all): rtl/top/event_select.sv:423: seq_beats_valid is never reset
           note: survivor 18 (all): rtl/common/reset_sync.sv:11: u_lane1.u_lane_reset_sync.second_stage is never reset
           note: survivor 26 (all): rtl/top/coincidence_engine.sv:258: u_engine.decision_results[0] stuck at 1 ...
           note: survivor 27 (all): rtl/top/config_regs.sv:259: u_cfg.rst_n stuck at 1 in 'if (!rst_n) begin' ...

The control mutants reach 90 % at the top, and the partition's own run catches 90 % and 95 %.
The survivors need better tests: a run that looks at the ports in the first cycles after a
reset that starts from unknown registers would catch the three lost resets. The row
``event_select:mutants:all`` in ``signoff/pending`` holds the miss until then.

Figures
-------

=================================== ================ ================
Figure (sign-off)                   lane_partition   event_select
=================================== ================ ================
setup slack, slow, func             +0.766 ns        +0.070 ns
hold slack, fast, func              +0.089 ns        +0.104 ns
setup slack, slow, scan_capture     +3.019 ns        +17.492 ns
hold slack, fast, scan_capture      +0.089 ns        +0.104 ns
clock latency                       1.398 ns         4.136 ns
clock skew (own registers)          0.527 ns         0.532 ns
port registers from their mean      0.369 ns         0.249 ns
clock-pin slew, typical             63 ps            71 ps
synthesized cells                   8,883            43,285
placed cells                        11,726           62,044
power (workload)                    9.58 mW          77.06 mW
static IR drop                      0.032 %          0.207 %
line / branch coverage              99.3 / 96.7 %    99.7 / 98.4 %
mutants, all / control              90 / 95 %        70 / 90 %
router and DRC deck markers         0 / 0            0 / 0
=================================== ================ ================

The sign-off's clock skew counts every register of the level, scan modes included, and the
port skew is judged against 300 ps or 2 % of the period. The top's drop of 0.207 % lies under
its share of 1.0 %, and the partition's 0.032 % under its 2.0 %.

Own checks
----------

``make checks`` ran on the sign-off's final netlists and corner SPEFs of both levels (1 minute
42 seconds), with the flat functional constraints of commit ``4c45ad5``:

=========================================== ======================= ========== ======
Check                                       Figure                  Limit      Result
=========================================== ======================= ========== ======
four-state reset, RTL and netlists          no unknown control      none       pass
scan shift, partition chains                4 chains, 4 patterns               pass
flat setup, func, slow / fast               +0.069 / +1.163 ns      0          pass
flat hold, func, slow / fast                +0.333 / +0.090 ns      0          pass
flat hold, scan_shift and capture, fast     +0.027 ns               0          pass
flat clk_core insertion, slow / fast        3.707 / 1.537 ns        5.1 ns     pass
flat clk_core skew, slow / fast             0.286 / 0.114 ns        0.8 ns     pass
port registers from their mean, slow/fast   0.067 / 0.027 ns        0.3 ns     pass
lane-clock insertion, slow / fast           1.274 / 0.527 ns        2.7 ns     pass
lane capture skew, slow / fast              0.103 / 0.053 ns        0.8 ns     pass
lane capture spread, slow / fast            0.041 / 0.020 ns        0.3 ns     pass
=========================================== ======================= ========== ======

The capture table gives the same figures for all four lanes at both corners, as one macro
placed four times should. The flat scan hold at the fast corner met with 27 ps on this layout,
where the layout of the frozen RTL missed it by 159 ps (own checks, first run): the margin
depends on the scan_clk latency to each partition's pin, which no constraint budgets yet
(review case C14).

Not run or not covered: the scan shift simulation of the top's own chains and of the chains
through the partitions (no chain list is written for them), the flat timing at the corners'
extraction rules (the checks read the sign-off's corner SPEFs as written), and the stricter
antenna deck of the closing notes.
