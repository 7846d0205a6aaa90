Clock tree
==========

Each level builds its clock trees in its clock tree stage, on the placed design. The partition has
two trees: ``clk_core`` from its port on the north edge, and ``lclk`` from the lane clock mux
``u_lane_clock_mux`` at the south edge, with one clock inverter for the falling-edge flops. The top
has two: ``clk_core`` and ``clk_cfg`` from the clock muxes ``u_clk_core_mux`` and ``u_clk_cfg_mux``
at the north pin field. The tree builder gathers the registers of each clock net into clusters,
drives each cluster from a leaf buffer and joins the leaf buffers to the root through upper
buffers. Every clock gate (``sg13g2_slgcp_1``) is a sink of the tree above it and the root of a
subtree of its own. The SRAMs, and at the top the partitions' ``clk_core`` pins, are taken off the
nets while the tree is built and are joined afterwards, as section Clocks of the top-level
floorplan describes. The insertion and skew budgets are those of section Clock structure of the
specification.

Two limits bind every clock net. A net drives at most 8 pins, which is the ``default_max_fanout``
of the standard-cell Liberty and is applied to clock nets by the sign-off as well. The slew at a
register's clock pin is at most 150 ps at the typical corner in the sign-off's clock check. The
tree is built at the slow corner (1.08 V, 125 C), and the limit is carried over to that corner
in the leaf slew aim below.

Sinks
-----

The sinks are counted on the placed databases of release 1.0. A register is gated when a clock
gate drives its clock net, and a root net is a net driven by a clock port, mux or inverter.

====================================== ================== ==================
Sinks (placed database, release 1.0)   ``lane_partition`` ``event_select``
====================================== ================== ==================
registers                              2,631              8,982
clock gates                            65                 293
registers behind a gate                2,254              7,418
registers on a root net                377                1,564
registers per gate, median (range)     38 (16 to 130)     8 (4 to 312)
gates with at most 8 registers         0                  240
leaf buffers at least, registers only  343                912
====================================== ================== ==================

In the partition, ``clk_core`` carries 2,000 registers (306 on the root net, with 45 gates), the
lane clock mux 614 (54 on the root net, with 20 gates) and the clock inverter 17. At the top,
``clk_core`` carries 5,180 registers (1,434 on the root net, with 29 gates) and ``clk_cfg`` 3,802
(130 on the root net, with 264 gates). These agree with the sink counts of the clock tree logs
of release 1.0 (CTS-0010: 2,000 and 632 in the partition, 5,180 and 3,803 at the top, each with
the level's lockup latch). The leaf buffers in the last row are the sum of ceil(n / 8) over the
clock nets with more than 8 registers, because a gate with at most 8 can drive them itself.

The density is measured where the registers stand, in bins of 50 by 50 um over the core.

==================================================== ================== ==================
Density (placed database, release 1.0)               ``lane_partition`` ``event_select``
==================================================== ================== ==================
registers per 1,000 um2 of core outside macros       6.91               6.04
bins that hold registers                             163                562
registers per bin, median                            18                 17
registers per bin, 90th percentile                   23                 24
registers of its net in a register's bin, median     2                  4
registers of its net in a register's bin, 90th pct.  6                  15
==================================================== ================== ==================

A cluster takes registers of one clock net only, and the registers of one gate are spread out
(a spanning tree of a gate's registers has a median of 1,880 um in the partition). The density
that sets the cluster is that of a register's own net, not the 18 and 17 of all registers.

Cells and wire
--------------

Input capacitance (fF) is the ``capacitance`` of each pin in the standard-cell Liberty of the
slow corner (``sg13g2_stdcell_slow_1p08V_125C``) and of the typical corner
(``sg13g2_stdcell_typ_1p20V_25C``), and for the SRAM in its slow Liberty.

============================= ======= ========
Pin                           slow    typical
============================= ======= ========
``sg13g2_sdfrbpq_1`` CLK      2.75    2.94
``sg13g2_slgcp_1`` CLK        4.61    4.98
``sg13g2_buf_2`` A            2.45    2.62
``sg13g2_buf_4`` A            3.46    3.70
``sg13g2_buf_8`` A            8.00    8.57
``sg13g2_buf_16`` A           15.92   17.05
SRAM 256x32 ``A_CLK``         3.79
============================= ======= ========

The output transition (ps, the larger of rise and fall) is read from the buffers' ``X`` and the
clock gate's ``GCLK`` transition tables by bilinear interpolation, at an input slew of 0.18 ns.

============= ========= ========= ========= ========= ==========
Load (fF)     buf_2     buf_4     buf_8     buf_16    slgcp_1
============= ========= ========= ========= ========= ==========
22.0          91 / 61   67 / 46   45 / 32   38 / 27   155 / 101
35.2          128 / 85  85 / 58   54 / 38   42 / 30   236 / 153
54.7          186 / 121 112 / 75  68 / 47   49 / 35   356 / 231
100.0         327 / 212 176 / 115 100 / 67  65 / 45   637 / 413
============= ========= ========= ========= ========= ==========

Each cell gives slow / typical. 22.0 fF is 8 register clock pins, and 35.2 and 54.7 fF add the
median leaf wire of the top and of the partition in release 1.0 (below). The platform estimates a
clock wire (``set_wire_rc -clock``) at r = 2.486 ohm/um and c = 0.1448 fF/um.

Design values
-------------

**Cluster size.** The size is the fanout limit, 8. A larger cluster breaks the limit, and a
smaller one adds leaves, since a net of N registers needs at least N / size of them.

**Cluster span.** Eight sinks at a density of rho per um2 cover 8 / rho, which gives the
diameter

   d = 2 sqrt(8 / (pi rho))

At 2 registers of its own net per 2,500 um2 this gives 113 um in the partition, and at 4 it gives
80 um at the top. Eight registers of any net would lie within 38 um. The leaves of release 1.0
(clock tree databases) span a median diameter of 127 um and 50 um. Their wire, as a rectilinear
spanning tree through the sinks and the driver, is 226 um and 91 um at the median and 454 um and
315 um at the 90th percentile. The builder is given no span, since the slew aim bounds it through
the reach of the leaf drivers.

**Leaf slew aim.** At the leaf loads of 35 to 55 fF and the same input slew, the slow corner's
transition is 1.52 to 1.53 times the typical one for buf_2 and 1.47 to 1.50 times for buf_4.
With a ratio of 1.5 the 150 ps of the sign-off correspond to 225 ps at the slow corner. The aim
is 0.18 ns, 20 % below that, or 120 ps at the typical corner. The margin covers the routed
wire, which in release 1.0 came out 19 % longer in the partition (154,555 to 183,906 um) and 14 %
longer at the top (325,585 to 369,886 um) than at the clock tree stage (Cell account of release
1.0), and the slew along the wire to the farthest pin, which the tables leave out.

**Leaf drivers.** A leaf of 8 registers on L um of wire loads its driver with

   C = 8 x 2.75 fF + 0.1448 fF/um x L

and its farthest pin sees the slew

   s = sqrt(s_drv(C)^2 + (ln 4 x tau)^2),   tau = r L (c L / 2 + C_end)

where tau is the Elmore delay of the wire with the pins lumped at its end, and ln 4 applies
because the library measures slew from 20 to 80 %. Every driver is the smallest buffer whose s
stays under the aim, not the largest that meets it.

======================== ========= ========= ========= ========= ==========
Longest wire (um)        buf_2     buf_4     buf_8     buf_16    slgcp_1
======================== ========= ========= ========= ========= ==========
8 register pins, 0.18 ns 208       454       621       675       28
8 register pins, 83.6 ps none      100       293       380       none
8 buf_2 inputs, 0.18 ns  224       468       635       688       45
8 buf_4 inputs, 0.18 ns  170       419       589       643       none
one buf_8 input, 0.18 ns 303       543       707       760       125
======================== ========= ========= ========= ========= ==========

A leaf of 8 sinks therefore takes buf_2 up to 208 um of wire and buf_4 up to 454 um, which at
the median wire of release 1.0 is buf_2 at the top (91 um) and buf_4 in the partition (226 um).
On the leaves of release 1.0, buf_2 would serve 78 % of the top's and 44 % of the partition's,
and buf_4 all but 2 % and 10 %. A clock gate drives 26 fF at the aim, that is 8 register pins on
28 um of wire or 8 buf_2 inputs on 45 um. A gate whose registers are spread therefore takes one
buffer next to it. In the placed database of release 1.0, none of the top's 240 gates with at
most 8 registers has them within 28 um (their median spanning tree is 338 um).

**Upper drivers and distance between buffers.** An upper buffer drives up to 8 leaf inputs of
2.45 or 3.46 fF. By the rows for 8 buffer inputs it is buf_4 for children within about 420 um
and buf_8 up to about 590 um. Buf_16 reaches only 50 um further, because the wire's own RC sets
the reach, at twice the input capacitance and area (45.36 against 23.59 um2) of buf_8. It serves
only nets whose pins add up. A buf_8 or buf_16 drives a clock wire to one buf_8 input for 707 or
760 um before the slew reaches 0.18 ns. The slew aim thus places a repeater where a wire needs
one, and the builder needs no distance between buffers. At 160 um a buf_8 gives 53 ps.

**Floor on the tree buffers.** Every driver, a clock gate included, drives at most 8 pins. With
every sink of a net at the same depth, a net of N sinks (registers, gates and the inverter) needs

   B(N) = ceil(N / 8) + ceil(N / 64) + ...

buffers, summed over the levels while the level above still has more than 8 pins, and none
where N is 8 or less. Summed over all clock nets this gives 363 buffers in the partition (352 of
them leaf drivers) and 1,095 at the top (948). At the top the slew adds at least one buffer under
each of the 240 gates with at most 8 registers, for 1,335 in all. A target below the floor, such
as the 250 and 1,000 tree buffers of the Cell account of release 1.0, can be met only with copies
of the clock gates, each taking up to 8 registers in place of a leaf buffer. The flow makes no such
copies. At the top the builder is told to copy no clock cell, because a copy of a clock mux fed
from the port side would escape the balancing of the roots, and the partition's build of release
1.0 kept its 65 gates.

Release 1.0
-----------

The builder was given clusters of 8 and the buffers buf_2 to buf_16, and at the top a distance
of 160 um between buffers. With no slew given, it aimed the leaves at 83.6 ps from the libraries
(its log of the clock tree stage). At that aim buf_2 cannot drive 8 clock pins at all and buf_4 only on 100 um of wire,
and the partition's leaves, with a median wire of 226 um, became buf_8 and buf_16 (371 of 429).
The top's, with 91 um, became mostly buf_4 and buf_8 (1,079 of 1,460, Cell account of release
1.0). A gate drives only 10 fF at 83.6 ps, and every gate got a buffer below it. The largest slew
at a register was 97 ps in the partition and 86 ps at the top at the slow corner (its log), or
57 to 65 ps at the typical corner against the limit of 150 ps.

The top's upper tree comes from the distance limit and the balancing. Of the 1,216 upper buffers
traced from the muxes in the clock tree database of release 1.0, every one has its farthest load
within 177 um and 411 between 140 and 180 um. The wires from the pin field were thus cut every
160 um, although a buf_8 reaches over 700 um. A gate of ``clk_core`` lies a median 915 um from its
mux and has 12 buffers of the builder above it, a gate of ``clk_cfg`` 405 um and 13. The builder
reported the tree as very deep and joined its upper levels in twos to fours, and 424
upper buffers drive one load and 414 drive two. It then balanced every branch to the deepest
with stacks of single-load buffers in one spot (207 of the 424 stand within 40 um of their load).
A register ends 16 to 20 cells below its mux (Cell account of release 1.0), and the tree has up
to 24 levels (CTS-0017). That makes 1,223 upper buffers for 1,460 leaf buffers. The partition,
built without a distance, has 143 upper buffers for 429 leaf buffers and 7 and 8 levels
(CTS-0017).

Settings of release 1.1
-----------------------

Both levels give the builder clusters of 8 (the fanout limit), a leaf slew aim of 0.18 ns at the
slow corner and the buffers buf_2, buf_4, buf_8 and buf_16 (``cts_cluster_size``,
``cts_leaf_slew`` and ``cts_buffers`` in the clock tree stage scripts). Buf_2 is in the list for
the short leaves, and buf_16 for the loaded nets near the roots. The top gives no distance
between buffers, for the reach found above, and the builder makes no copies of the clock cells.

The partition takes its four SRAM clock pins off the net before the build, so that the builder
does not balance them against the registers. Each SRAM then hangs on a buf_4 of its own on the
net that clocks the gate of its read-data registers, or on the nearest net above it with room
under the fanout limit. The top takes its SRAMs and the partitions' ``clk_core`` pins off before
the build. Each SRAM then hangs on a buf_8 on the nearest ungated ``clk_core`` net that arrives
0.4 to 0.6 ns ahead of its read-data register, and the partitions on the early branch of section
Clocks of the top-level floorplan.

Host link
---------

The host link's ports are budgeted from the mean clock arrival of ``clk_core``'s registers:
``host_link_in`` arrives 0 to 3.7 ns after it, and ``host_link_out`` must be stable 0 ns before it
and valid 3.3 ns before the next edge. The hold check at an input counts from the reference
register's early arrival and closes at the first stage's late arrival. With the 5 % derate on
the tree these differ by about a tenth of the insertion even for two registers at the mean, that
is 0.09 ns at the fast corner in the functional mode and 0.15 ns in the scan modes, where
``scan_clk`` reaches the muxes 0.75 ns late to meet the partitions' budgets. The hold uncertainty
of 0.05 ns comes on top, against the input buffer's 0.04 ns and the flop's hold time of -0.09 ns.
At the outputs the same derate is taken from the second stage's clock-to-output and port buffer,
about 0.21 ns, less the part of the tree that both share.

Release 1.1 put 231 hold cells on output ports, most of them on ``host_link_out``, and sized the
130 input buffers of ``host_link_in`` up to delay cells (Cell account of release 1.1). Its tree
clocked the first stage 0.035 ns and the second 0.016 ns ahead of the mean at the fast corner
(final-top-24, rebuilt from its commit to the same figures). An input with a plain buffer then
missed hold by about 0.03 ns in the scan modes, and the outputs' slack of about 0.07 ns in the
functional mode lay under the margin of 0.08 ns that the route stage repairs to.

The tree stage therefore clocks the first stage (``u_host_link.west_stage``) 0.12 ns ahead of
that mean and the second (``u_host_link.link_out``) at least 0 ns behind it, at the fast corner
(``host_link_lead`` and ``host_link_lag``). Both offsets lie inside the window of 0.3 ns around
the port registers' mean of section Clock structure of the specification, which the slow corner
binds, where the offsets are about 2.4 times larger.

- The first stage leaves the net before the build and gets a tree of its own: 17 leaves of buf_2
  for 7 or 8 registers in bit order, three upper buf_4 and a root buf_8. The root hangs on the
  ungated ``clk_core`` tree net within 500 um whose arrival, with the new tree's own delay, puts
  the stage nearest below its target, and delay cells in front of the root close the rest.
  The builder's upper levels need not pass by the west end of the band. In release 1.4 the
  nearest ungated nets within 500 um arrived 0.69 to 0.79 ns at the fast corner, against the
  0.38 ns that the lead needs (final-top-42), so where no net within reach is early enough the
  root takes a feed of its own from the clock mux: a buf_16 at the mux and buf_16 repeaters at
  most 600 um apart, the last beside the root. The delay cells then stand beside the last
  repeater and drive a short wire. With one repeater halfway, one delay cell moved the stage by
  more than 0.12 ns and left it 0.061 ns ahead of the mean, and ``host_link_in`` missed hold at
  the global route.
- The second stage stays on the tree, where the builder clocks it near the mean. Delay cells in
  front of it on each of its leaf nets would move it back a step at a time.
- The ports' nets and buffers are kept from the hold repair of the tree and route stages, whose
  estimated wires read these slacks up to 0.04 ns short of the extracted ones, and the eco stage
  repairs them on the extracted wires to its margin.

The offsets count from the mean of the top's own registers, which is the reference of the top's
sign-off. Flat timing over both levels counts the same budgets from the mean over all registers,
the partitions' 8,000 included, so the plan holds flat only while the two levels' means agree. In
release 1.2 they did not: the top balanced its tree against the middle of the partition model's
earliest and latest tree paths (Top-level floorplan, section Clocks), the partitions' registers
came 0.07 ns after the top's at the fast corner, and the second stage's output hold, no less than
the top's worst hold of +0.085 ns in the top's sign-off, was +0.028 ns flat. Release 1.2.1 balances
the levels on the partitions' register mean, and the flat means now lie 0.014 ns apart at the fast
corner (0.950 and 0.964 ns) and 0.058 ns at the slow corner. The offsets and the tree of the host
link are unchanged; flat hold in the functional mode at the fast corner is +0.049 ns.

Configuration clock
-------------------

Most paths from ``clk_cfg`` into ``clk_core`` are register copies of the configuration into the
engine with no logic between, and their hold at the fast corner is what the offset between the two
trees serves. The offset is therefore set at the fast corner: ``clk_cfg``'s mean arrival lies 0.18
ns behind ``clk_core``'s, within 0.02 ns or at the nearer of the last two buffer steps
(``cfg_offset``). That is 0.1 ns more than the copies' hold needs with the two clocks aligned at the
pins, because the constraints carry the chip's misalignment of up to 0.1 ns in either direction. The
paths the other way are mostly status reads through the AXI4-Lite read mux, and the hold repair
takes care of the few short ones (the timed core reset into the slave, the commit grant).

In the scan modes ``scan_clk`` reaches both trees through the muxes' scan inputs. Their delay
cells, which bring the partitions' ``clk_core`` pins into their budget, now form one chain in front
of both muxes. With a chain for each mux, the two chains of 0.7 ns had no common path, and the 5 %
derate on each took the copies' hold in the scan modes below the functional one.

Scan clock input
----------------

The input buffer of ``scan_clk`` drives the partitions' scan branch and the wires to both clock
muxes. Placed as a data port's buffer (buf_1), it gave the net 0.44 ns of slew at the fast corner
and held the partitions' ``scan_clk`` pins at 0.73 to 0.82 ns, over their budget of 0.75 ns, until
the eco stage's design repair to 40 % of the slew limit resized it (final-top-29). That repair
added 549 buffers at the top in release 1.1 (Cell account of release 1.1), and a lighter one left
the pins over their budget. The input buffer is now a buf_8 fixed at the tree stage, the delay up to the
muxes is made by the scan delay cells, and the eco stage's design repair holds nets to 60 % of the
slew limit.

Results
-------

The 1.0 figures are those of the final layout in the Cell account of release 1.0, the 1.1
figures those of the release 1.1 build (runs final-18 and final-top-24), the 1.2 figures those
of the release 1.2 build (Cell account of release 1.2), and the 1.2.1 figures those of the
release 1.2.1 build (Cell account of release 1.2.1), whose partition is that of release 1.2, and the
1.4 and 1.5 figures those of the release builds (Cell accounts of releases 1.4 and 1.5), whose
partitions have the same figures. Tree buffers and leaf drivers include the
SRAM buffers, and at the top the tree buffers also include the branch, balance, scan delay and
host-link cells. Levels count cells from the root to a register's clock pin.

=================== ===================== ===================== ===================== =====================
``lane_partition``  1.0                   1.1                   1.2                   1.4
=================== ===================== ===================== ===================== =====================
tree buffers        576                   511                   524                   517
leaf drivers        433                   407                   423                   407
upper buffers       143                   104                   101                   110
mean sinks per leaf 6.09                  6.48                  6.23                  6.48
clock wire          183,908 um            131,694 um            172,111 um            143,892 um
levels              6 to 7 (clk_core),    6 to 7 (clk_core),    5 to 6 (clk_core),    5 to 6 (clk_core),
                    7 to 8 (lclk)         5 to 6 (lclk)         5 to 6 (lclk)         6 to 7 (lclk)
=================== ===================== ===================== ===================== =====================

=================== ===================== ===================== ===================== ===================== ===================== ===================== =====================
``event_select``    1.0                   1.1                   1.2                   1.2.1                 1.3                   1.4                   1.5
=================== ===================== ===================== ===================== ===================== ===================== ===================== =====================
tree buffers        2,719                 1,718                 1,726                 1,728                 1,748                 1,682                 1,636
leaf drivers        1,464                 1,315                 1,331                 1,331                 1,349                 1,301                 1,259
upper buffers       1,223                 362                   395                   397                   399                   332                   328
mean sinks per leaf 6.14                  6.80                  6.72                  6.72                  6.73                  6.96                  7.21
clock wire          370,078 um            334,705 um            337,147 um            337,202 um            341,823 um            351,390 um            353,496 um
levels              16 to 20 (clk_core),  8 to 9 (clk_core),    7 to 10 (clk_core),   8 to 11 (clk_core),   8 to 11 (clk_core),   10 to 11 (clk_core),  9 to 10 (clk_core),
                    17 to 18 (clk_cfg)    9 to 10 (clk_cfg)     12 (clk_cfg)          13 (clk_cfg)          13 to 14 (clk_cfg)    13 to 14 (clk_cfg)    14 to 15 (clk_cfg)
=================== ===================== ===================== ===================== ===================== ===================== ===================== =====================

Both levels stay above the floor of the fanout limit (363 and 1,095 buffers), in release 1.2 the
partition by 161 and the top by 631. At the top the rest are mostly the upper buffers, of which
the floor needs about 150, and the leaves of the gates with few registers. The partition's clock
wire grew by a third in release 1.2, because its lower target density of placement spreads the
registers of each gate further (Partition floorplan, section Bands and columns), and its leaf
drivers grew with it: 167 buf_8 and 167 buf_4 against 106 and 118. The top's clk_cfg tree has
12 levels against 9 to 10, from the balance buffers that now set its offset at the fast corner.
In release 1.2.1 the top's own tree has one more buffer at its root, where the branch to the
partitions is balanced against their register mean (Top-level floorplan, section Clocks), and
clk_cfg one more with it.

Release 1.3 leaves the top's tree as release 1.2.1 built it and hangs the ECO's 130 new registers
on it (run record Release 1.3, section How the ECO is built). Each new register stands beside a
leaf of its own gate or domain that has room under the fanout limit, takes a leaf with room near
it, or a new leaf buffer of its own: under a parent with room, or beside the nearest leaf with room,
whose own wire then runs to the register. No base register changes its leaf, and no branch is
added above the leaves' parents, since a new load there delays every register of the gate (the
threshold gate's 312 registers came 0.19 ns later at the fast corner in a trial). The 20 new
buffers, two of them in front of leaves for balance, and the 82 base nets that gained sinks are the
ECO's frozen exceptions.

Release 1.4 builds the tree again on the merged netlist. Each clock mux stands at the centre of its
clock's registers before the build, the SRAMs far from a tree net in their window take repeaters,
and the west host-link stage takes a feed of its own from the mux (section Host link). The top's
tree has 10 to 11 levels from the clk_core mux against 8 to 11, for the balance buffers in front of
its own branch, and 66 fewer buffers than in release 1.3; the flat skew of clk_core is 0.436 ns at the slow corner,
against 0.561 ns in release 1.2.1 and 0.791 ns in release 1.3.

Release 1.5 builds the top's tree again for the timed resets and the two more rows, with
``clk_cfg`` 0.18 ns behind ``clk_core`` at the fast corner (0.174 ns in the sign-off's arrivals).
The clk_cfg tree has 14 to 15 levels, for the balance cells of the larger offset, and the top's own
tree 9 to 10; the flat skew of clk_core is 0.486 ns and its insertion 2.499 ns at the slow corner.
