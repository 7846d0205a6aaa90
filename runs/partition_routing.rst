Partition routing
=================

The partition routes its signals on Metal2 to Metal5, with Metal1 for pin access, and its
clocks on Metal3 to Metal5. Global routing keeps 65 % of Metal2, 50 % of Metal3 and 15 % of
Metal4 and Metal5 in reserve. Hold and setup are repaired on the global routes in both modes at
both corners, antennas are repaired with ``sg13g2_antennanp`` at a 30 % ratio margin, and the
rows are filled with ``sg13g2_fill_*`` cells alone before detailed routing, because the decap
cells break rule M1.b. The eco stage then repairs hold once more on the extracted wires and
routes the change. Every stage runs on eight threads.

Routing
-------

Global routing ends with no overflow. Some gcell edges exceed the reserved capacity, and the
router uses the tracks held back there::

   [INFO GRT-9010] 699 gcell edges exceed the adjusted capacity by 723 tracks; all have free tracks.

The SRAM pin rows and the columns between the strips are the busiest parts, and the congestion
report names no region beyond its reserve on more than two tracks. Detailed routing reaches no
violation, and curing the antennas of 21 nets with 20 jumpers and one diode left none::

   [INFO GRT-0302] Inserted 20 jumpers for 21 nets.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Timing on extracted wires
-------------------------

The first report of the routed layout (route-1) showed 118 hold misses on the SRAM inputs, the
worst at -0.271 ns at the slow corner. That report had extracted the wires without reading
them back, so it timed the layout with no wire load at all, which shortened the clock tree by
0.35 ns and made the SRAM clock look late. A wider hold uncertainty on the SRAM clock pins was
tried against it (route-2) and withdrawn. The reports now write the extracted parasitics and
read them again, and the same layout then met hold with 0.070 ns at the fast corner.

======== ================================= ============ ============ ==========
Run      Report                            Setup (slow) Hold (slow)  Hold (fast)
======== ================================= ============ ============ ==========
route-1  extraction not read back          +0.580       -0.271       -0.117
route-1  extraction read back              +0.702       +0.241       +0.070
final-2  extraction read back              +0.682       +0.272       +0.103
======== ================================= ============ ============ ==========

Port buffers
------------

The first quick sign-off (final-1) failed one electrical item, because the scan chain ends had
taken over three scan output ports after the port buffers were placed::

   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[0], scan_out[2]

The clock tree stage now puts a buffer back on every output port whose net has other loads or
no buffer driver, which gave ``scan_out[0]`` to ``scan_out[2]`` a buffer each. The quick
sign-off (``--only slack,electrical``) of final-2 then passed both groups, with 0.646 ns of
setup and 0.093 ns of hold slack.

Result
------

=========================== ============== ==============
Figure                      Slow corner    Fast corner
=========================== ============== ==============
func setup, clk_core        +0.682 ns      +1.877 ns
func setup, lclk            +0.694 ns      +1.122 ns
func hold, clk_core         +0.272 ns      +0.103 ns
func hold, lclk             +0.398 ns      +0.136 ns
scan shift setup            +5.551 ns      +6.282 ns
scan shift hold             +0.272 ns      +0.103 ns
clk_core insertion, skew    1.167, 0.154   0.497, 0.067
lclk insertion, skew        1.103, 0.050   0.471, 0.024
=========================== ============== ==============

These figures come from the flow's own reports on nominal extraction. The cell area is
253,047 um2 and the utilization 67.10 %, against 63.30 % after placement. The scan capture
mode is not in the flow's reports, and the flat timing across both levels and the lane capture
table have not been run.
