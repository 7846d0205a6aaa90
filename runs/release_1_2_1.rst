Release 1.2.1
=============

Release 1.2.1 completes release 1.2: it keeps the flat hold margin that 1.2 missed by 2 ps, by
balancing the top's clock tree against the partitions' register mean. The function, netlists,
outlines, pins, power grid, host-link clock plan and the partition's layout are those of release
1.2. It is commit ``1d060c0``. ``make signoff SIGNOFF_FLAGS=--record`` ran from a fresh clone of
that commit into an empty build folder in 48 min 23 s: SIGNOFF PASS for the partition
(signoff-19) and for the top (signoff-top-16), and the own checks and the cell account passed.
``signoff run --release`` then ran on the same databases in a clone beside the locked files, so
that the lock was compared (release-7 and release-top-5), and ``make views`` built the hand-off
views there.

=========================== ======== ===============================================================
Step                        Time     Result
=========================== ======== ===============================================================
build-lane_partition        67 s     synthesis and layout to GDS (final-28), the database of
                                     release 1.2
build-views                 16 s     the partition's abstract, one timing model per corner and the
                                     registers' clock figures beside each
build-event_select          261 s    synthesis and layout to GDS (final-top-38), no congestion left
signoff-lane_partition      846 s    SIGNOFF PASS, 29 checks (signoff-19)
signoff-event_select        1,563 s  SIGNOFF PASS, 30 checks (signoff-top-16)
checks                      140 s    reset, scan shift, flat timing, flat clocks, capture table pass
account                     10 s     cell account of both levels, every target met
release-7                   18.0 min ``signoff run --release``, lane_partition, SIGNOFF PASS, 30
                                     checks, lock and record compared
release-top-5               22.4 min ``signoff run --release``, event_select, SIGNOFF PASS, 31
                                     checks, lock and record compared
antenna-strict              30 min   the stricter antenna deck on the top's GDS, no marker over 31
                                     rules
make views                  3 min    52 views; model comparison 0.056 / 0.022 ns at slow / fast
CI                          11.5 min ``.ci/run`` with no home folder, from a fresh clone of
                                     ``1c2bb2a`` (the commit that records the release): 21 of 21
                                     steps pass
=========================== ======== ===============================================================

Cause
-----

Release 1.2 ended with flat hold in the functional mode at the fast corner of +0.028 ns on
``host_link_out``, under the 0.03 ns that a release keeps. The host link's clock plan counts its
offsets from the mean of the top's own registers, which is also the reference of the top's
sign-off. Flat timing counts the same port budgets from the mean over all registers, the
partitions' 8,000 included. The flat clock report of release 1.2, given a mean column for this
job and run again on that release's netlists and parasitics, shows the two levels apart:

================== ================================== ==================================
level              slow: min / mean / max (ns)        fast: min / mean / max (ns)
================== ================================== ==================================
top                1.743 / 2.154 / 2.270              0.733 / 0.895 / 0.955
partitions         2.208 / 2.326 to 2.341 / 2.435     0.912 / 0.958 to 0.964 / 1.011
================== ================================== ==================================

The top's tree stage delays the earlier of its own tree and the branch to the partitions until
the two means agree. It took the partitions' mean as their pin's arrival plus the middle of the
timing model's earliest and latest clock-tree paths, since the model has no other figure for the
clock pin. Its earliest path is an SRAM's clock pin: at the slow corner the model gives 0.55 ns
to it and 1.23 ns to the latest register (at no input slew), while the registers' mean lies
0.09 ns before the latest, so the middle fell 0.25 ns early. In release 1.1 the two paths were
0.47 ns apart; in release 1.2 the earliest came 0.13 ns earlier and the latest 0.08 ns later.
The balance therefore stopped with the partitions 0.18 ns behind the top at the slow corner and
0.07 ns at the fast corner. That put the flat reference of the port budgets, the mean over both
levels, 0.040 ns behind the top's own mean at the fast corner (0.935 against 0.895 ns), and the
host link's output hold, planned against the top's mean, read +0.028 ns flat. It also added to
the skew over both levels, 0.691 ns in release 1.2, whose rise from 0.329 ns in release 1.1 comes
the rest of the way from the host link's planned lead.

Changes
-------

**Partition clock figures.** The partition's view step writes, in the session of each corner's
timing model and from the same database and parasitics, the late ``clk_core`` arrival at every
register, SRAMs left out: the count, earliest, mean and latest, and the mean's distance before
the latest (``lane_partition_<corner>.clock``, 0.087 ns at slow and 0.047 ns at fast).

**Balance of the levels.** The top takes the partitions' mean as the pin's arrival plus the
model's latest path at the pin's slew, less that distance, and balances the branch against it at
the slow corner (Top-level floorplan, section Clocks). The balance keeps the nearer of its last
two buffer steps once the order turns, as the clk_cfg balance already did: with the corrected
mean, the fourth buffer at the top's root went 0.076 ns past the balance against 0.053 ns short
at the third (final-top-36), and the routed top then came 0.151 ns after the partitions.

**Records.** The flow's clock report prints each partition's mean beside its latest register,
and the flat clock report gives each level's mean.

The host link's offsets (0.12 ns lead and 0.02 ns lag at the fast corner), its tree, the
margins and every other setting are those of release 1.2.

Figures
-------

The 1.2 figures are those of release 1.2 (signoff-17, signoff-top-14, the Cell account of
release 1.2 and its own checks), the 1.2.1 figures those of the release build. The partition is
the same database in both, so its figures are unchanged: cell area 250,471 um2, setup +0.122 ns
at the slow corner, hold +0.036 ns at the fast corner (scan modes), power 9.05 mW, clock power
2.20 mW.

=================================== ================ ================
Figure, top                         1.2              1.2.1
=================================== ================ ================
utilization placed / routed         64.43 / 66.79 %  64.43 / 66.84 %
cell area                           987,774 um2      988,570 um2
cells, final                        52,872           52,884
clock-tree buffers (floor)          1,726 (1,096)    1,728 (1,096)
clock balance buffers               8                10
setup rebuffer cells                987              987
design repair cells                 6,635            6,643
hold cells                          331              320
antenna diodes                      156              169
clock wire                          337,365 um       337,202 um
clock power at the workload         6.32 mW          6.31 mW
power at the workload               70.59 mW         70.59 mW
static IR drop                      0.165 %          0.166 %
clock-pin slew, typical             117 ps           114 ps
port registers from the mean, slow  0.391 ns         0.387 ns
(sign-off, limit 0.5 ns)
=================================== ================ ================

Hold cells by the class of their endpoint at the final stage (Cell account of release 1.2 and of
release 1.2.1):

=================== ======= =========
endpoint class      1.2 top 1.2.1 top
=================== ======= =========
lane                0       0
sram                50      53
partition pin       1       0
register            164     149
scan input          116     118
port                0       0
=================== ======= =========

Setup and hold slack of every mode and corner in the top's sign-off runs:

======================= ======================= =======================
mode, corner            1.2 top                 1.2.1 top
======================= ======================= =======================
func, slow              +0.225 / +0.290 ns      +0.252 / +0.309 ns
func, typ               +0.957 / +0.175 ns      +0.957 / +0.140 ns
func, fast              +1.106 / +0.085 ns      +1.106 / +0.049 ns
scan_shift, slow        +6.323 / +0.278 ns      +6.228 / +0.282 ns
scan_shift, typ         +8.270 / +0.168 ns      +8.218 / +0.140 ns
scan_shift, fast        +9.329 / +0.085 ns      +9.302 / +0.049 ns
scan_capture, slow      +6.323 / +0.278 ns      +6.228 / +0.282 ns
scan_capture, typ       +8.270 / +0.168 ns      +8.218 / +0.140 ns
scan_capture, fast      +9.353 / +0.085 ns      +9.302 / +0.049 ns
======================= ======================= =======================

The top's worst hold fell from +0.085 to +0.049 ns, on a register path into the output builder
(``g_landing[3].g_stat[0].g_held.stat_held[1]`` to ``u_out.capture_data[105]``) that the eco
stage repairs to its margin of 0.04 ns; it stays over the 0.03 ns that a release keeps.

Flat over both levels (``make checks``), against 1.2 in parentheses:

=========================================== =============================================
figure                                      1.2.1 (1.2)
=========================================== =============================================
setup, functional mode, slow                +0.141 ns (+0.141 ns)
hold, functional mode, fast                 +0.049 ns (+0.028 ns)
hold, scan modes, fast / slow               +0.049 / +0.247 ns (+0.061 / +0.211 ns)
register means top / partitions, slow       2.276 / 2.334 ns (2.154 / 2.334 ns)
register means top / partitions, fast       0.950 / 0.964 ns (0.895 / 0.961 ns)
clk_core insertion, slow / fast             2.431 / 1.048 ns (2.435 / 1.011 ns)
clk_core skew, slow / fast                  0.561 / 0.258 ns (0.691 / 0.277 ns)
port registers from their mean, slow / fast 0.276 / 0.114 ns (0.279 / 0.116 ns)
partitions' scan_clk pins, fast             0.444 to 0.496 ns (0.439 to 0.492 ns)
partitions' clk_core pins in scan, fast     1.027 to 1.138 ns (1.028 to 1.142 ns)
lane-clock insertion, slow / fast           1.129 / 0.461 ns (unchanged)
lane capture window, slow / fast            0.273 / 0.129 ns (unchanged)
lane capture spread, slow / fast            0.014 / 0.011 ns (unchanged)
=========================================== =============================================

The partitions' means are those of the four partitions together; each lies within 0.004 ns of
it. The flat reference now lies 0.009 ns behind the top's own mean at the fast corner (0.959
against 0.950 ns). Every figure that a release keeps is met: setup at least +0.05 ns at the slow corner and
hold at least +0.03 ns at the fast corner in every mode, at both levels and flat.

Runs
----

- final-top-36: the first build with the corrected mean, which kept the fourth root buffer
  past the balance. After routing the top's registers came 0.151 ns after the partitions' at the
  slow corner, and the hold cells rose to 414. It led to the nearer-step rule.
- final-top-37: the nearer step, three buffers. The flow's means after routing were 2.338 and
  2.321 ns at the slow corner and 0.973 and 0.971 ns at the fast corner.
- signoff-18 and signoff-top-15 on the same build, started together: the partition passed, and
  the top failed levels, lvs, drc and record, because the partition's run emptied its sign-off
  folder as the top's began, and the top found no run of the partition's own on its GDS. With no
  such run it checked inside the partitions, where the SRAMs' pins stand off the 5 nm grid
  (8,192 markers), asked for the partition's own LVS, and counted only the top's power (34.38 mW).
  Timing, clocks and the other checks passed, and the own checks on its netlists and parasitics
  gave the flat figures above. ``make signoff`` runs the levels in order; signoff-top-16 on the
  same databases passed every check.
- final-28, final-top-38, signoff-19, signoff-top-16, release-7, release-top-5: the release.
  Both databases equal those of the development builds (final-27 and final-top-37).

Open
----

- The partition's hold in the scan modes is +0.036 ns at the fast corner, 6 ps over the 0.03 ns
  that a release keeps, and the top's port registers lie 0.276 ns (flat) from their mean at the
  slow corner, 24 ps inside the 0.3 ns window of the specification.
- The top's hold at the fast corner is +0.049 ns, against +0.085 ns in release 1.2, on register
  paths that the eco stage repairs to 0.04 ns.
- The balance of the levels steps by one buf_4 at the root, 0.13 ns at the slow corner; the
  levels' means lie 0.058 ns apart flat at the slow corner.
- The other open items of release 1.2 stand (Release 1.2, section Open): the partition's density
  target between failing targets, the partition-input diodes that stand in for an untraced
  antenna disagreement, clk_cfg's offset step, the surviving mutants, the bench's run time, the
  protocol model's lag and the host link routed like any other signal.
