Partition outline and first placements
======================================

The first outline, 628.80 by 907.20 um, was sized from synth-1 at 62 % with the scan swap
counted. Placement repair and the port buffers then added about 7 % more cell area, and the
placed utilization came to 63.98 % (place-1), at the top of its band. The outline was widened
to 635.04 um, which placed at 62.84 % (place-2).

Both outlines left 73.9 um of rows between the feet of the SRAM strips and the south edge, a
channel wider than the 40 um allowed. The height was cut to 230 rows (869.40 um), which leaves
36.12 um under the strips, and the width was raised to 661.44 um to keep the area.

======== ===================== =========== ============== ==================
Run      Outline (um)          Utilization clk_core WNS    Band under strips
======== ===================== =========== ============== ==================
place-1  628.80 x 907.20       63.98 %     +0.347 ns      73.9 um
place-2  635.04 x 907.20       62.84 %     not kept       73.9 um
place-3  661.44 x 869.40       63.30 %     +0.483 ns      36.1 um
======== ===================== =========== ============== ==================

WNS is at the slow corner in the functional mode, with 5 % derates and the locked
uncertainties, on estimated wires and ideal clocks. In place-3 lclk has 0.923 ns and scan_clk
6.039 ns to spare in the scan shift mode, and no endpoint fails. The floorplan check passes on
place-3. Hold, clock tree, routing and overflow have not been run yet.
