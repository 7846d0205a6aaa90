Timing constraints
==================

Both levels are constrained in three modes, each with its own SDC file per level. The functional mode carries every
port budget of the specification. The two scan modes run every clock domain on ``scan_clk`` through the clock muxes at
the domain roots, so they need no crossing exceptions.

.. list-table::
   :header-rows: 1

   * - Mode
     - Files
     - Case analysis
     - Clocks
   * - ``func``
     - ``constraints/*/func.sdc``
     - ``scan_mode`` = 0, ``scan_enable`` = 0
     - ``clk_core``, ``clk_cfg`` (top only), ``lclk0`` to ``lclk3`` (``lclk`` in the partition)
   * - ``scan_shift``
     - ``constraints/*/scan_shift.sdc``
     - ``scan_mode`` = 1, ``scan_enable`` = 1, resets = 1
     - ``scan_clk``
   * - ``scan_capture``
     - ``constraints/*/scan_capture.sdc``
     - ``scan_mode`` = 1, ``scan_enable`` = 0
     - ``scan_clk``

The constraints name ports and leaf pins only, because sign-off reads the layout flat. Every mode applies a derate of
0.95 early and 1.05 late to cell and net delays, and every input is driven by ``sg13g2_buf_4`` and every output
loaded with 10 fF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - ``clk_core``
     - port ``clk_core``
     - 6.6665
     - 0.2
     - 0.05
   * - ``clk_cfg``
     - port ``clk_cfg`` (top)
     - 13.333
     - 0.4
     - 0.05
   * - ``lclk0`` to ``lclk3``, ``lclk``
     - port of the same name
     - 20.0
     - 0.6
     - 0.05
   * - ``scan_clk``
     - port ``scan_clk`` (top), port ``clk_core`` (partition)
     - 40.0
     - 1.2
     - 0.05
   * - ``scan_lclk`` (partition)
     - port ``scan_clk``
     - 40.0
     - 1.2
     - 0.05
   * - ``scan_lclk0`` to ``scan_lclk3`` (top)
     - pin ``lclk`` of ``u_lane0`` to ``u_lane3``
     - 40.0
     - 1.2
     - 0.05

The setup uncertainty is 3% of each period. ``clk_core`` is given as 6.6665 ns rather than 6.667 ns so that
``clk_cfg`` is exactly two of its periods. With 6.667 ns the timer would find edges of the two clocks 1 ps apart and
time the paths between them against that.

The partition's ``clk_core`` port carries ``scan_clk`` from the top's clock mux in both scan modes, and its own
``scan_clk`` port feeds its lane clock mux. The top delivers the two at different times, so the partition's scan SDCs
create ``scan_clk`` on ``clk_core`` and ``scan_lclk`` on the ``scan_clk`` port, with the same edges and each with the
source latency of the scan clock latency budget below. Sign-off takes a source latency only on a clock created with
``create_clock``, so neither is a generated clock, and the sign-off configurations declare the scan clocks of each level
related. No generated clock is placed on a clock mux, because two of them on one pin stop the clock tree builder.

clk_core and clk_cfg
--------------------

The two clocks come edge aligned from the chip clock unit and are timed as one synchronous pair, with no clock groups
and no exceptions between them. The integration notes allow the chip to deliver ``clk_cfg`` up to 0.1 ns before or
after ``clk_core`` at the pins, so the inter-clock uncertainty of every path between them is the capturing clock's
own plus 0.1 ns, in both directions and for setup and hold alike.

==================================  ==========  =========
Path                                Setup (ns)  Hold (ns)
==================================  ==========  =========
``clk_cfg`` to ``clk_core``         0.3         0.15
``clk_core`` to ``clk_cfg``         0.5         0.15
==================================  ==========  =========

A path between them has one ``clk_core`` period, less that uncertainty, so the configuration registers that feed
``clk_core`` logic and the status registers read on ``clk_cfg`` are designed to that period. The ``clk_cfg`` tree must
be balanced to the ``clk_core`` tree, since their skew counts against these paths like any other skew. The scan
modes run every domain on ``scan_clk`` and carry no such term.

Lane window
-----------

Data and frame at a lane port are valid from 2.0 ns before to 2.0 ns after every lane clock edge. They may therefore
change between 2.0 ns and 8.0 ns after an edge, which gives an input delay of 2.0 ns minimum and 8.0 ns maximum
against both the rising and the falling edge. The delays count from the lane clock at its pin, with the clock tree
propagated, so the capture flops see the window exactly as the pins do.

With *D* the data path from the pin to a capture flop and *L* the lane clock path from the pin to that flop, a half
is captured by the opposite edge 10 ns later:

.. list-table::
   :header-rows: 1

   * - Check
     - Condition
     - Window
   * - setup
     - 8.0 + *D* <= 10.0 + *L* - setup - 0.6
     - *D* - *L* <= 1.4 ns - setup
   * - hold
     - 2.0 + *D* >= *L* + hold + 0.05
     - *L* - *D* <= 1.95 ns - hold

At the slow corner, where the capture flop's setup is 0.1 to 0.4 ns and its hold -0.1 to 0.3 ns, the data may thus
arrive from about 1.7 ns before its clock to about 1.0 ns after it. The derates spread a lane clock path of the
specification's 2.7 ns by about 0.27 ns between its early and late arrival, and this comes out of the same window.
The specification's capture budget (data within 0.8 ns of the clock, with a spread of 0.3 ns) lies inside this
window, and is measured from the routed database by the project's own capture table. The top's four lane clocks
reach only their own partitions, whose timing models hold the crossings into ``clk_core``, so the top has no path
between a lane clock and any other clock.

Partition ports toward the top
------------------------------

Every north port of the partition except clocks, resets and scan is registered on both sides, so a port path is one
register-to-register path across the boundary. Its budgets count from the mean clock arrival at the partition's
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside delay, min and max (ns)
     - Left inside the partition (ns)
   * - ``cfg_*``, ``seq_*``
     - in
     - 0.0, 4.0
     - 2.47
   * - ``slice_*``, ``stat_*``
     - out
     - 0.0, 4.0
     - 2.47
   * - ``rst_core_n``
     - in
     - 0.0, 2.0
     - 4.47

Of the 6.47 ns that the period leaves after setup uncertainty, the top's side takes 4.0 ns. That covers the clock to
output of its landing register (about 0.45 ns at the slow corner), its wire across the gap and the band with
buffers, its setup, and the skew between the levels of up to 0.8 ns. The partition keeps 2.47 ns for one port buffer
and the short wire to its port registers on the north edge. The minimum delays are zero, so that each level repairs
its own hold against no help from the other.

``rst_core_n`` reaches the partition from the top's reset pipeline, which releases it on ``clk_core``. It is timed as
a ``clk_core`` input, so its release is checked for recovery and removal at every partition register, and all four
partitions leave reset in the same cycle. The partition keeps 4.47 ns for its reset tree of about 2,600 registers.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Left inside (ns)
   * - AXI4-Stream
     - ``axis_*``
     - ``clk_core``
     - 3.0
     - 3.0
     - 3.47
   * - AXI4-Lite
     - ``axil_*``
     - ``clk_cfg``
     - 6.7
     - 6.7
     - 6.23
   * - host link
     - ``host_link_in``, ``host_link_out``
     - ``clk_core``
     - 3.7
     - 3.3
     - 2.77 in, 3.17 out
   * - lanes
     - ``laneN_data``, ``laneN_frame``
     - ``lclkN``, both edges
     - 2.0 to 8.0
     -
     - see the lane window

The minimum delays of the clocked ports are zero. The budgets count from the mean arrival of each clock at its
registers, which the SDC takes from the sign-off helper ``at_mean_arrival``. Before the clock tree is built it gives
the plain clock, and afterwards it adds a reference pin on the register nearest the mean. The flow must therefore
source the SDC again between clock tree synthesis and timing repair, with ``::clock_tree_built`` set to 1, and the
synthesis step must be allowed to source the helper from its installed directory. The port registers of the host
link at the west and east ends and of the stream at the north must arrive within 300 ps of the mean.

The host link crosses the block in two register stages on ``clk_core``. The first stage at the west end gets 2.77 ns
from its port, and the second stage at the east end 3.17 ns to its port. Between them lies one full period less
uncertainty, clock to output and setup, about 5.8 ns for the buffered wire of about 3.1 mm on Metal3 and Metal5.

SRAM paths
----------

The bank and buffer SRAMs are clocked on ``clk_core``. Their clock to output is 5.13 to 5.26 ns at the slow corner
over their load range, or about 5.45 ns with the late derate. The register that captures the read data at the SRAM's
pins is left with 0.6 to 0.9 ns after uncertainty and its setup, out of which come its wire and any skew between the
SRAM's clock pin and its own. The SRAM's clock pin and that register must therefore sit on one branch of the tree.

The SRAM's address and data hold is 0.31 to 0.85 ns at the slow corner and 0.03 to 0.34 ns at the fast corner,
depending on the slews. Against a register's clock to output of about 0.35 ns, the address and data inputs need
delay cells, which hold repair inserts. Setup on these inputs is negative, so they have more than 6 ns to spare.

Crossings
---------

The partition's crossings between ``lclk`` and ``clk_core`` keep a bound of one core period, set with
``set_max_delay -ignore_clock_latency`` and with hold cut by ``set_false_path -hold``. No clock groups, no full
false paths and no multicycle paths are used, and no exception lies between two registers of one clock.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Bound (ns)
   * - Gray write pointer
     - ``lclk``
     - ``clk_core``, two-flop synchronizer
     - 6.6665
   * - FIFO words
     - ``lclk``
     - ``clk_core``, head register
     - 6.6665
   * - idle, frame error, FIFO drop and lost end-of-slice counters (Gray)
     - ``lclk``
     - ``clk_core``, two-flop synchronizers
     - 6.6665
   * - Gray read pointer
     - ``clk_core``
     - ``lclk``, two-flop synchronizer
     - 6.6665
   * - lane reset
     - ``clk_core``
     - ``lclk``, reset synchronizer
     - 6.6665
   * - ``rst_core_n``, ``rst_cfg_n`` (top)
     - port
     - clear pins of the reset synchronizers
     - 6.6665

One core period keeps every Gray pointer and counter changing by one bit at a time at the far end. A FIFO word is
written on the same lane clock edge as the pointer that exposes it, and the head register reads it only after that
pointer has passed two ``clk_core`` stages, so a word bounded like its pointer has settled before it is read. The
top's resets are asynchronous at their ports and reach only the clear pins of the reset synchronizers. They have no
input delay, only the bound and the cut hold. The registers with a synchronous reset take it from a further
synchronizer flop, which has no clear and samples a cleared first stage of its own, so that reset leaves a clock edge
and its paths are ordinary setup and hold paths of ``clk_core`` and ``clk_cfg``, with no exception.

The lane reset leaves the partition's enable register, a ``clk_core`` flop, and reaches only the clear pins of the
lane reset synchronizer, so its bound is that of a crossing into ``lclk``. On the core side the same register is a
synchronous clear, and its paths are ordinary ``clk_core`` paths. The timer follows no path through a clear pin, so
the flat timing's lane reset check looks for core-clock registers whose clear pin a lane enable drives, and times the
lane side's clear, through the lane clock's clear pins, into the core side's synchronizers against the third edge
after the fall, both at each corner.

The top's scan ports are idle in functional mode, where every flop ignores its scan input, but they are timed like
any clocked port. Each scan input takes the clock of the flop at the head of its chain, and each scan output the
clock of the flop at its end. The top's own chains start and end on ``clk_core`` or ``clk_cfg``, which are timed
as one pair, so their ports are given on ``clk_core``. The first chain of each partition starts at its falling-edge
lane capture flops, so ``scan_in[4]``, ``scan_in[8]``, ``scan_in[12]`` and ``scan_in[16]`` are given on
``lclk0`` to ``lclk3``. Every partition chain ends on ``clk_core``. The chip holds these ports still in functional
use, so their budget is 1.5 ns in and out. That is what the partition's own 4.0 ns leaves once the top's wiring
from the north pin field to the outer partitions (about 2.3 ns at the slow corner) is taken off. The partition
itself times its scan ports on ``clk_core``, and the crossing bounds above cover the head of its first chain.

Scan modes
----------

In ``scan_shift`` the tester holds both resets inactive, and because scan mode takes every reset from its port, the
resets are held at 1 by case analysis. In ``scan_capture`` every synchronizer is bypassed and every domain runs on
``scan_clk``, so the paths that cross domains in functional mode are timed as single-cycle paths of the capture
cycle. The resets are ordinary tester inputs on ``scan_clk`` there.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input and output delay, max (ns)
   * - top
     - ``scan_in``, ``scan_out``, every other clocked port
     - 8.0
   * - partition
     - ``scan_in``, ``scan_out``, every other clocked port
     - 12.0

The top's lane clocks are unused in both scan modes, since every lane clock mux selects ``scan_clk``, so they are
constrained as tester inputs there. The partition's scan budgets are the top's 8.0 ns plus up to 4.0 ns for the
top's wiring between its north pin field and the partition. The falling-edge capture flops at the head of the lane
chains take their data on the falling edge of ``scan_clk``, 20 ns after launch, which leaves them about 6.8 ns after
the partition's input budget.

The partition's timing model is written in functional mode, so it checks the lane inputs and the head of the first
chain against its ``lclk`` pin. In the scan modes that pin carries no clock at the top, while the partition's lane
clock mux takes ``scan_clk`` from its ``scan_clk`` pin. The top's scan SDCs therefore create ``scan_lclk0`` to
``scan_lclk3`` with the edges of ``scan_clk`` on each partition's ``lclk`` pin, with the source latency that
``scan_clk`` has at the lane clock mux. That is the budget at the ``scan_clk`` pin below plus the partition's own
wire from that pin to the mux, which takes 0.14 to 0.16 ns at the fast corner in the sign-off layout and 0.30 to
0.33 ns in the layout with the SRAMs in one row. It is counted as 0.14 to 0.34 ns, so the source latency is 0.49
to 1.09 ns.
Sign-off reads one Liberty view of the partition for each corner and none for each mode, so these clocks stand in
for a scan-mode model. Where both levels are read flat, these clocks sit on the lane clock mux's functional input,
which case analysis deselects, and time nothing.

Scan clock latency budget
-------------------------

In the scan modes the lane side of a partition is clocked from its ``scan_clk`` pin, which the top drives from its
``scan_clk`` port, and its ``clk_core`` side from its ``clk_core`` pin, which the top drives through its clock mux
and the early branch of its ``clk_core`` tree. The two pins therefore see ``scan_clk`` at different times, and
every hold check between the two sides loses the difference. The top must deliver ``scan_clk`` to both pins within
this budget in all four placements, counted at the fast corner with the 5% derates, from the ``scan_clk`` port to
the first cell behind each pin:

.. list-table::
   :header-rows: 1

   * - Partition pin
     - Minimum (ns)
     - Maximum (ns)
     - Sign-off layout (ns)
     - SRAMs in one row (ns)
   * - ``scan_clk``
     - 0.35
     - 0.75
     - 0.852 to 0.987
     - 0.439 to 0.674
   * - ``clk_core``
     - 1.00
     - 1.25
     - 1.075 to 1.200
     - 1.057 to 1.174

The last two columns give the range over the four placements in two routed layouts of the top: the one signed off
on the first outline (1.87:1), and the first one with the partition's SRAMs in one row, which the present outline
keeps. The ``scan_clk`` pins are fed by
a buffered net from the north pin field, not by a balanced tree, so the four placements differ by up to 0.17 ns,
and the change of floorplan moved them by 0.4 ns. The ``clk_core`` pins follow the tree's early
branch and moved by less than 30 ps. The budget widens each range of the present outline by at least 50 ps and
rounds it to 50 ps. A first budget that also covered the old outline, up to 1.05 ns at the ``scan_clk`` pin, made
the lane inputs' scan hold ask for so much delay that their functional setup at the top missed by 20 ps and the
capture window at the slow corner came to 0.83 ns.

The partition's scan SDCs hold the four bounds and turn them into source latencies. ``scan_clk`` on the
``clk_core`` port takes the ``clk_core`` minimum, 1.00 ns. ``scan_lclk`` on the ``scan_clk`` port takes every
offset between the two pins that the budget allows, from 0.35 - (1.25 - 1.00) = 0.10 ns to 0.75 ns. A hold check
from the lane side to the ``clk_core`` side thus sees the lane side up to 0.90 ns early, and one in the other
direction never sees it late, so the partition's hold repair covers both. The port budgets count from
the mean arrival of ``scan_clk``, whose latency has no spread, so they keep their meaning. Within one clock the
spread of ``scan_lclk`` cancels, because both ends share its source.

The budget is that of the fast corner, where scan hold binds, and the same figures stand in the SDC at every corner.
At the slow corner the offset is about 2.4 times its fast value (1.74 ns in the layout with the SRAMs in one row).
The delay cells that the fast repair inserts also grow with the corner, but no budget covers the slow corner, and
flat timing judges it against the real trees.

The flat scan hold check at the fast corner reads the budget from the partition's scan SDC and reports the
earliest and latest arrival of ``scan_clk`` behind both pins of every partition. It fails when one lies outside the
budget, even where the flat hold slack is positive, because that slack then rests on the layout and not on the
partition's repair. Before this budget, flat scan hold met with 27 ps at the fast corner on the sign-off layout and
missed by 0.223 ns (0.149 ns at the slow corner) on the layout with the SRAMs in one row, whose ``scan_clk`` pins
came 0.4 ns earlier while the partition still assumed both pins at the same time.

The top's flow holds both sides to the budget (section Clocks of the top's floorplan). Its ECO stage measures
the four ``clk_core`` pins and the four ``scan_clk`` pins at the fast corner on extracted wires, and delays the
scan input of both clock muxes or the root of the ``scan_clk`` branch until the earliest pin of each side lies near
the middle of its range.

Timing views
------------

The partition's Liberty views are written one corner per session from its functional SDC without the
``set_driving_cell`` line, because the writer counts the driving cell of the clock port into every arc.
