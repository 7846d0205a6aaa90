First run of the project's own checks
=====================================

The project's own checks ran with ``make checks`` on the layouts that the second sign-off of the
partition (final-4) and the third of the top (final-top-5) judged. The flat timing, the clock report
and the capture table read the final netlists and the extracted SPEF files that the sign-off wrote
for both levels. The sign-off writes one nominal SPEF for each corner under the corner's full name
(``slow_1p08V_125C.spef``), while the checks look for ``slow.spef`` and ``fast.spef``, so the run was
given a folder of links to those files. The reset and scan checks read the synthesized netlists and
the partition's routed database.

Every check ran. The flat timing misses in functional mode at both corners and in hold at the fast
corner of both scan modes, and its six misses stand in ``signoff/pending``. All the other checks pass,
and with those rows ``make checks`` ends without error.

Results
-------

====================================== ================= ============ ===========
Check                                  Figure            Limit        Result
====================================== ================= ============ ===========
four-state reset, RTL, both levels     no unknown        none         pass
four-state reset, netlists             no unknown        none         pass
scan shift, partition chains           4 chains, 658     all patterns pass
                                       flops longest
flat setup, func, slow                 -6.170 ns         0            pending
flat hold, func, slow                  -2.189 ns         0            pending
flat setup, func, fast                 -2.870 ns         0            pending
flat hold, func, fast                  -0.988 ns         0            pending
flat setup, scan shift, slow / fast    8.320 / 9.658 ns  0            pass
flat hold, scan shift, slow            0.204 ns          0            pass
flat hold, scan shift, fast            -0.159 ns         0            pending
flat setup, scan capture, slow / fast  2.332 / 7.492 ns  0            pass
flat hold, scan capture, slow          0.203 ns          0            pass
flat hold, scan capture, fast          -0.159 ns         0            pending
clk_core insertion, slow / fast        3.899 / 1.635 ns  5.1 ns       pass
clk_core skew, slow / fast             0.320 / 0.114 ns  0.8 ns       pass
clk_core port offset, slow / fast      0.088 / 0.024 ns  0.3 ns       pass
lclk insertion, slow / fast            1.063 / 0.439 ns  2.7 ns       pass
lane capture skew, slow / fast         0.321 / 0.147 ns  0.8 ns       pass
lane capture spread, slow / fast       0.024 / 0.019 ns  0.3 ns       pass
====================================== ================= ============ ===========

The capture table gives the same figures for all four lanes at each corner, so the four placements of
the partition capture alike. The data arrives 1.311 to 1.322 ns after the lane clock edge at the pin
and 0.296 to 0.321 ns after the clock at the capture flop (slow corner).

Functional flat timing
----------------------

The worst paths run from ``u_port.lane_active`` on clk_core to the lane reset synchronizer on the
lane clock, and between the lane FIFO's pointers and their synchronizers::

   Startpoint: u_lane0/u_port.lane_active$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_lane0/u_lane_reset_sync.first_stage$_DFF_PP0_ (recovery check against rising-edge clock lclk0)
   -6.17   slack (VIOLATED)

These are the asynchronous crossings that the partition's constraints bound to one core period
(``set_max_delay -ignore_clock_latency``) and release from hold. The top's functional constraints
define the lane clocks but leave these crossings to the partition's model, so the flat session, which
reads the top's constraints alone, times them as synchronous paths with a 20 ns common period. With
the same four bounds per lane added to the top's functional constraints in a trial session, the flat
timing passes at both corners:

============== =============== =============== ================ ================
Corner         Setup now       Hold now        Setup, bounded   Hold, bounded
============== =============== =============== ================ ================
slow           -6.170 ns       -2.189 ns       +0.262 ns        +0.326 ns
fast           -2.870 ns       -0.988 ns       +1.079 ns        +0.087 ns
============== =============== =============== ================ ================

The change belongs to the top's functional constraints and is not made here.

Scan hold at the fast corner
----------------------------

In both scan modes the lane FIFO's Gray write pointer misses hold into its clk_core synchronizer by
up to 0.159 ns, in every partition::

   Startpoint: u_lane1/u_fifo.write_gray[1]$_DFFE_PP0P_
   Endpoint: u_lane1/u_fifo.u_write_pointer_sync.first_stage[1]$_DFF_PP0_
   clock network delay (propagated) 1.31 (launch), 1.70 (capture)
   -0.16   slack (VIOLATED)

In scan mode the lane side of the partition takes scan_clk from its own ``scan_clk`` pin through the
lane clock mux, while its clk_core side takes scan_clk through the top's clock mux and tree. The
partition's scan constraints start both at their ports together, so its own sign-off passes with
0.087 ns of hold, but the top delivers clk_core about 0.4 ns later. Either the top's tree must bring
scan_clk to the partitions' ``scan_clk`` pins as late as to their ``clk_core`` pins, or the partition's
scan constraints must carry that offset as source latency on ``clk_core`` so that its hold repair
covers it.

Not covered
-----------

The scan shift simulation runs the partition's four chains only. The top's own four chains and the
chains through the partitions at the top are not simulated. The flat timing reads the nominal SPEF at
both corners, without the 1.12 and 0.88 capacitance factors of the sign-off.
