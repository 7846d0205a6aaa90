Route check: hold in the scan modes
===================================

Release 1.3's route check read hold in scan_shift and scan_capture at -0.119 ns (slow) and
-0.050 ns (fast) on ``host_link_out[26]`` of the ECO's top, where the sign-off timed the same
database at +0.279 ns and +0.109 ns on that port and at +0.262 ns and +0.050 ns over all
endpoints. The reading stood in ``signoff/pending`` with the explanation that the check reads the
constraints before the parasitics. That was one of four causes. The route check now times every
mode and corner as the sign-off does and agrees with it on every figure of the three databases
below.

How the sign-off times a layout
-------------------------------

The sign-off's timing script and log stand in its output folder (``layout``, ``parasitics`` and
``timing/MODE/CORNER``). It reads the layout's DEF into its timer's own database, extracts it
once with the kit's rules file and the technology LEF's cut resistances, and writes one SPEF for
each corner that differs from the extraction only in its unit of capacitance (``*C_UNIT 1.12 PF``
at slow, ``0.88 PF`` at fast). Each mode at each corner gets a session of its own, with that
corner's libraries alone. The session reads the SPEF, then the constraints, propagates every
clock that is not virtual, turns on on-chip variation, recovery, removal and clock-gating checks,
and reads the SPEF once more.

Causes
------

Each cause was measured on the databases of release 1.3, with the SPEF files of the sign-off's
runs read into the route check's tool where the extraction was to be left out.

Reference pins. The port budgets count from ``at_mean_arrival``, which picks the register whose
clock arrival lies nearest the mean at every corner of the session. The route check read both
corners in one session and the constraints before any parasitics, so the pick was made on
unwired arrivals over both corners. On the ECO's top it fell on ``u_seq.slices_vetoed[22]``, a
register of the ECO, at both corners, whose late clock arrival that reading put at 4.221 ns at
slow. The sign-off picks ``u_engine.g_partial_group[0].partial_held[110]`` at slow and
``u_out.capture_data[59]`` at fast.

The timer's hold at a port. For hold at an output port whose delay has a reference pin, the
route check's tool takes the late clock arrival at the reference pin less the common path of the
two clock paths, and the sign-off's timer takes the early arrival. Behind the clock gate of
``partial_held[110]`` the two lie 0.10 ns apart. With the sign-off's SPEF, one corner a session
and the constraints after the SPEF, the route check's tool read the figures below at slow. Its
worst hold on each line is at ``host_link_out[26]``.

================================================= ============ ========
figure                                            route tool   sign-off
================================================= ============ ========
ECO top, ``host_link_out[26]`` hold, scan_shift   +0.177       +0.279
base top, worst hold, scan_shift                  +0.181       +0.282
base top, worst hold, func                        +0.269       +0.309
================================================= ============ ========

Slew at gates with a constant input. The route check's tool gives a net under case analysis
almost no slew (0.005 ns at ``_09551_/B1`` in the partition, which the functional mode holds at
1, against 0.246 ns in the sign-off's timer), and a gate's output slew is the worst over its inputs'
arcs, so paths through such gates come out faster. With the sign-off's SPEF the partition's
functional setup at slow read 0.141 ns against the sign-off's 0.122 ns.

Extraction. The check sourced the platform's wire values before extracting, which set every
cut layer to a tenth of the kit's resistance (Via1 2 ohm for 20). The partition's extraction then
held 0.70 Mohm in all against the sign-off's 2.78 Mohm, and both corners shared one capacitance.
On the base top the functional setup at slow read 0.538 ns with the check's own extraction and
0.253 ns with the sign-off's SPEF, against the sign-off's 0.252 ns.

Fix
---

The route check (``scripts/check_route.tcl``) keeps its layout checks, and its reading of the
constraints and of unconstrained endpoints, in the layout tool. For slack it writes the checked
database as DEF and starts sessions of the sign-off's timer (``scripts/check_route_timing.tcl``):
one that extracts the DEF with the kit's rules and writes each corner's SPEF with the factors
above, and one for each mode and corner that reads as the sign-off's session does. The sessions
run four side by side (``ROUTE_TIMER_JOBS``). A session that can't start, stops, or leaves a
loaded net without parasitics fails the check. The timer is named in ``tools/checks.mk``.

Agreement
---------

Worst slack in ns, read by the route check of this record and by the sign-off's runs of release
1.3 on the same databases: the base top (``event_select/final.odb``), the ECO's top
(``event_select_eco/eco_veto.odb``, whose ``final.def`` the sign-off read) and the partition
(``lane_partition/final.odb``). Release 1.3's route check is given beside them. The new check's
figures differ from the sign-off's by at most 0.001 ps, the last digit that both write.

============ ============ ====== ===== ========= =========== ======== ==========
database     mode         corner check 1.3 check route check sign-off difference
============ ============ ====== ===== ========= =========== ======== ==========
base top     func         slow   setup 0.538     0.252       0.252    0.000
base top     func         slow   hold  0.247     0.309       0.309    0.000
base top     func         fast   setup 1.106     1.106       1.106    0.000
base top     func         fast   hold  0.079     0.049       0.049    0.000
base top     scan_shift   slow   setup 6.511     6.228       6.228    0.000
base top     scan_shift   slow   hold  0.236     0.282       0.282    0.000
base top     scan_shift   fast   setup 9.274     9.302       9.302    0.000
base top     scan_shift   fast   hold  0.068     0.049       0.049    0.000
base top     scan_capture slow   setup 6.511     6.228       6.228    0.000
base top     scan_capture slow   hold  0.236     0.282       0.282    0.000
base top     scan_capture fast   setup 9.274     9.302       9.302    0.000
base top     scan_capture fast   hold  0.068     0.049       0.049    0.000
ECO top      func         slow   setup 0.465     0.181       0.181    0.000
ECO top      func         slow   hold  0.245     0.262       0.262    0.000
ECO top      func         fast   setup 1.106     1.106       1.106    0.000
ECO top      func         fast   hold  0.075     0.050       0.050    0.000
ECO top      scan_shift   slow   setup 6.141     6.205       6.205    0.000
ECO top      scan_shift   slow   hold  -0.119    0.262       0.262    0.000
ECO top      scan_shift   fast   setup 9.151     9.294       9.294    0.000
ECO top      scan_shift   fast   hold  -0.050    0.050       0.050    0.000
ECO top      scan_capture slow   setup 6.141     6.205       6.205    0.000
ECO top      scan_capture slow   hold  -0.120    0.262       0.262    0.000
ECO top      scan_capture fast   setup 9.151     9.294       9.294    0.000
ECO top      scan_capture fast   hold  -0.050    0.050       0.050    0.000
partition    func         slow   setup 0.182     0.122       0.122    0.000
partition    func         slow   hold  0.175     0.262       0.262    0.000
partition    func         fast   setup 1.148     1.145       1.145    0.000
partition    func         fast   hold  0.078     0.060       0.060    0.000
partition    scan_shift   slow   setup 4.730     4.698       4.698    0.000
partition    scan_shift   slow   hold  0.175     0.262       0.262    0.000
partition    scan_shift   fast   setup 5.409     5.364       5.364    0.000
partition    scan_shift   fast   hold  0.078     0.036       0.036    0.000
partition    scan_capture slow   setup 3.017     2.870       2.870    0.000
partition    scan_capture slow   hold  0.175     0.262       0.262    0.000
partition    scan_capture fast   setup 4.716     4.709       4.709    0.000
partition    scan_capture fast   hold  0.078     0.036       0.036    0.000
============ ============ ====== ===== ========= =========== ======== ==========

The old check read up to 0.286 ns more slack than the sign-off (setup) and 0.381 ns less (hold in
the ECO's scan modes), so its passes and its pending rows said little about the sign-off. All three
databases pass the new check with no pending row, and ``signoff/pending`` holds none for the route
check.

With four sessions side by side the check took 50 s on the partition, 189 s on the base top and
203 s on the ECO's top, where release 1.3's check took 12 s and 27 s on the partition and the base
top. Each session at the top needs about 3.1 GB.

Spare flops and clock gates
---------------------------

A ``spare_*`` flop or clock gate whose every input is on a net that only a tie cell of its group
(``spare_GROUP_*``) drives, and whose outputs are open, is left out of the check's list of
unclocked register pins and counted in the line ``route_check/LEVEL/spare``. One whose output is
in use is checked as any other register. One with open outputs and any other input, such as a
clock, fails. The scan trace leaves a spare scan flop off the chains on the same rule. The spare
cells were checked on copies of release 1.3's databases and netlists, since no layout with spare
groups had been routed yet:

============================ ================================== ========================================
case                         route check (partition)            scan trace (top netlist)
============================ ================================== ========================================
flop and gate tied, open     passes, 2 left out                 passes, 1 spare flop left out
flop output on a net         fails: unclocked ``CLK``            fails: 1 scan flop on no chain
flop clock on a clock        fails: ``CLK`` on a clock net       fails: 1 scan flop on no chain
============================ ================================== ========================================

The route check's earlier cases (faulty constraints, broken layout) still fail with every line that
they expect. CI runs the route check's cases in the step check-route-selftest and the scan trace's
in scan-selftest. The check's other rules do not trip on open outputs, since a net with one pin
counts as neither unrouted nor as a supply fault.

Not run
-------

CI and ``make signoff`` were not run on this change. The checks have not seen a layout with
spare groups; the cases stand in for it.
