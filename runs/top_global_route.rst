Global route of the top
=======================

The route stage stops before detailed routing unless hold is met and the global route leaves at
most 10 gcell edges one track over their adjusted capacity. The runs below started from
cts-top-3 (synth-3 netlist) and differ only in the layer adjustments.

Cause
-----

A trial global route of the placement, with the adjustments that suit the partition (0.65 on
Metal2, 0.5 on Metal3, 0.15 above), was about 7,000 tracks short, 98 % of them horizontal. In
the congestion map the overflow lies in the band between the partition row and the SRAMs,
densest west of the centre and south-west of ``u_out.u_buf2``, and it runs in upright stripes
at the 22.8 um spacing of the TopMetal1 supply straps. Of the overflow, 60 % lies in gcells that
hold a strap, against 41 % of the gcells. The band's data runs from west to east, Metal3 and
Metal5 are its only horizontal signal layers, and the via stacks from each strap down to the
Metal1 rails take tracks on both. Halving Metal3 therefore cut the layer that the band needs
most.

After the tree the hot spot moved to the band by the north pin field (x = 1,500 to 1,900 um,
y = 1,100 to 1,340 um), where the configuration registers, the output builder and the clk_cfg
tree (about 280 mm of clock wire, on Metal3 and above) fill 84 % of the rows. There the demand
exceeds the capacity in both directions, and the adjustments only decide how far.

Runs
----

=========== ============================================== ============= =========== ==========
Run         Adjustments, Metal2 / Metal3 / Metal4 /        Tracks over   Edges over  Result
            Metal5 / TopMetal1                             (repair)      (report)
=========== ============================================== ============= =========== ==========
route-top-1 0.5 / 0.15 / 0.2 / 0.1 / 0.15                  2,895         1,781       stopped
route-top-2 0.25 / 0.15 / 0.15 / 0.1 / 0.1                 1,642         1,187       stopped
route-top-3 0.2 / 0.1 / 0.1 / 0.05 / 0.05, 100 rounds      247           225         stopped
route-top-4 0.15 / 0.05 on all above                       151           148         stopped
route-top-5 as 4, every cell padded by one site            161           155         stopped
route-top-6 0.1 / 0 above                                  5             5           stopped
route-top-7 0.05 / 0 above                                 4             4           routed
=========== ============================================== ============= =========== ==========

In route-top-1 the vertical overflow (1,340 tracks) grew as much as the horizontal fell, which
showed that Metal2 is needed upright by the pin field. The padding in route-top-5 moved cells up
to 207 um and gained nothing, and was dropped. In route-top-6 and 7 the last edges are one track
over, by the north pin field and at the corner of ``u_out.u_buf2``, and the router reported free
tracks on every edge::

   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   route gate: 4 overflowed gcell edges, worst hold 0.000 ns

The stage keeps route-top-7's adjustments. Detailed routing then went from 8,146 violations
in the first pass to none in the seventh, in 2 min 36 s on 6 threads, with no antenna
violation. Setup still missed by 1.45 ns at the global route, all of it on the RTL's AXI4-Lite
ready paths. With the synth-4 netlist (route-top-8) the first global route had no edge over
capacity and the repair left 4.

Open
----

The adjustments leave the detailed router no reserve above Metal2, which it did not need here.
The hot spot is a placement matter: a lower placement density around the configuration
registers, or a leaner clk_cfg tree, would give the global route its margin back.
