Clock tree of the top
=====================

The top's trees were first built on the placement of the synth-3 netlist (place-top-5), with the
partition views taken from the partition's routed database (views-3). The tree builder starts
clk_core and clk_cfg at their clock muxes, so scan_clk uses the same trees in the scan shift
mode. Clusters hold at most 8 sinks, and the root's buffers stand at most 160 um apart. The
partitions' clk_core pins are sinks whose own insertion comes from the partition's timing model,
so the top's registers are delayed to meet the partition registers.

SRAMs on the partitions' branch
-------------------------------

In cts-top-1 the tree builder put the four output buffer SRAMs on the same early branch as the
partition pins, 1.25 ns ahead of the top's registers. Their read path and input hold gained
from that, but the input paths into them lost it, and the stream's ready input missed::

   Startpoint: axis_tready (input port clocked by clk_core)
   Endpoint: u_out.u_buf3.u_macro
                            1.854    8.521   clock network delay (propagated)
                           -0.510    7.810   library setup time
                                    -0.048   slack (VIOLATED)

From cts-top-2 on, the SRAM clock pins are taken off the net while the tree is built. Each SRAM
then gets a buffer of its own on a tree net whose arrival is at least 0.3 ns ahead of its
read-data register. This keeps 0.3 ns of the lead for the 5.19 ns read path and the long input
hold, and gives back the rest to the input paths.

Up to cts-top-5 that net was found by walking up from the read-data register, which lies behind
a clock gate, and the walk stopped below the gate. The SRAMs were therefore clocked only while
the read-data registers were enabled, and the sign-off's equivalence check found it::

   fail macros: 4 of 756 macro inputs differ from the synthesised netlist: u_out.u_buf3.u_macro/A_CLK,
        u_out.u_buf2.u_macro/A_CLK, u_out.u_buf1.u_macro/A_CLK, u_out.u_buf0.u_macro/A_CLK

The nets above the gate are all early (about 1.6 ns ahead), since the builder puts gates high in
the tree. From cts-top-6 on, each SRAM takes the ungated clk_core net nearest to its clock pin
whose arrival lies 0.3 to 0.5 ns ahead of its read-data register; 410 nets of the ungated tree
were candidates, and the leads came to 0.32 to 0.41 ns.

clk_cfg against clk_core
------------------------

Without the SRAMs clk_core's registers came 0.21 ns ahead of clk_cfg's. The two clocks are
timed as one synchronous pair, so cts-top-3 delays the root of whichever tree is earlier with
sg13g2_buf_4 cells until the mean arrivals of their registers lie within 0.05 ns. Here that
took two buffers on clk_core's root. On the synth-4 netlist (cts-top-4) clk_cfg was the earlier
one and took three. The loop also stops once the order of the two means turns, since a buffer
(about 0.13 ns) is more than twice the tolerance; without that it added 11 cells by turns in
one run.

======== ========== ========== ============ ========= ============ ============ =============
Run      clk_core   clk_core   flat         port reg. clk_cfg      clk_core     clk_cfg WNS
         insertion  skew (top) insertion    offset    minus core   WNS (ns)     (ns)
======== ========== ========== ============ ========= ============ ============ =============
cts-1    3.141      0.121      3.141        0.053     -0.008       -0.048       -1.561
cts-2    2.942      0.110      2.942        0.041     +0.210       +0.377       -1.371
cts-3    3.193      0.110      3.193        0.044     -0.042       +0.492       -1.625
cts-4    3.076      0.135      3.076        0.045     -0.031       0.000 met    0.000 met
======== ========== ========== ============ ========= ============ ============ =============

All figures are at the slow corner in ns, on placement estimates (cts-top-1 to 3 on synth-3,
cts-top-4 on synth-4). The flat insertion adds the partition model's clock-tree path at the
slew seen on its pin. In cts-top-3 the partitions' latest registers arrive at 3.065 to
3.102 ns against 3.084 to 3.193 ns at the top. The partition's own register skew (0.154 ns in
its routed run) adds to the flat skew, which is therefore about 0.28 ns. The clk_cfg misses up
to cts-top-3 are the RTL's, from a clk_core flag through logic to the AXI4-Lite ready outputs,
and are gone with synth-4. Hold met at both corners with the 0.1 ns margin in every run.

The tree is large: on synth-3 it took 1,462 buffers for clk_core and 1,836 for clk_cfg, with
about 175 and 280 mm of wire, because the builder delays the top's leaves by about 1.1 ns to
meet the partitions. Together with hold repair the tree stage raised the utilization from
64.83 to 69.70 %, and its wires later crowd the global route by the north pin field.
