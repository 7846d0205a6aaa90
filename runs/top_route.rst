Routing and GDS of the top
==========================

The top was routed once on the synth-3 netlist (route-top-7), and then rebuilt from synthesis
on the corrected RTL, whose AXI4-Lite ready outputs come from clk_cfg registers (synth-4). The
clock tree, global route and routing settings are described in the records of the clock tree
and the global route.

From synth-4 to GDS
-------------------

synth-4 gives 43,158 cells and 767,239 um2 of standard cells, 3 % less than synth-3, on the
same outline. The placement (place-top-6) then came to 63.24 %, under the 64 to 66 % that the
floorplan check allows, and the check fails on that alone::

   utilization 63.24 %
   FAIL utilization 63.24 % outside 64.0 to 66.0 %
   FAIL floorplan check: 1 faults

The outline is the floorplan's and was not changed here. At 384 rows in place of 387 the same
cells would come to about 64.6 %.

The rest of the flow ran unchanged. The first global route had no edge over capacity, detailed
routing ended with no violation and no antenna violation, and the ECO stage repaired hold on the
extracted wires and routed clean again. The GDS merges the kit's cells and SRAM, and the
partition's own GDS (build/lane_partition/final.gds). The partition's copies of the kit's cells
replace the kit's rather than being added to them, and a via cell of the same name must match in
both files. The top's 1,160 pin shapes are copied from the pin datatype (2) to the drawing
datatype (0).

Via resistance
--------------

The quick sign-off run (slack and electrical) on final-top-1 failed in two places::

   fail removal/scan_capture/fast_1p32V_m40C: -0.00249 ns (at least 0), rst_cfg_n to
        u_rst_cfg_sync.second_stage$_DFF_PN0_/RESET_B; 2 of 3964 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.39291 ns (at least 0), u_out.stage_head[1]$_DFFE_PP0P_/Q to
        u_out.u_buf2.u_macro/A_DIN[17]; 3 of 18407 endpoints miss

The flow's own report had +0.322 ns on clk_core. On the same path the flow's extraction gave an
arrival of 9.41 ns, and the sign-off's parasitics 10.25 ns. The platform's wire values set
every via to 2 ohm, a tenth of the 20 ohm that the kit's technology LEF gives Via1 to Via4, and
this is saved into the database, so estimates and extraction both saw vias almost free. The
sign-off extracts with the kit's values. From final-top-2 on, the top's stages set the cut
layers back to the technology LEF's resistance after the platform's wire values are read, for
estimates and extraction alike. They also time the scan capture mode in every repair, which the
removal miss had shown to be missing.

The common timing report (make event_select-eco-timing) still reads the platform's values, so
its slacks are optimistic by up to about 0.4 ns on the top.

final-top-2 still missed by 0.728 ns at sign-off, on the status read into the AXI4-Lite read
data, because the sign-off times the slow corner with 12 % more capacitance than the rules'
nominal. The ECO stage of final-top-3 therefore reads each corner's own capacitance (times 1.12
at slow and 0.88 at fast), holds every net to 40 % of its slew limit so that the single-size
cells on those long wires get buffers (525 of them), and repairs in two rounds. Its own slack
came within 19 ps of the sign-off's.

=========== ========= =========== ============ ============= ========== ========= ==========
Run         Netlist   Vias        Setup WNS    Hold WNS      clk_core   Port reg. Cells, util.
                                  (slow, ns)   (fast, ns)    insertion  offset
=========== ========= =========== ============ ============= ========== ========= ==========
final-top-1 synth-4   platform    +0.322       +0.109        3.194      0.074     57,406,
                                  (-0.393 at                                      69.57 %
                                  sign-off)
final-top-2 synth-4   kit         +0.13        +0.11         3.339      0.067     57,834,
                                  (-0.728 at                                      69.97 %
                                  sign-off)
final-top-3 synth-4   kit, corner +0.003       +0.110        3.424      0.086     58,821,
                      capacitance (+0.022 at                                      70.44 %
                                  sign-off)
=========== ========= =========== ============ ============= ========== ========= ==========

The slacks are the flow's, on extracted wires, across all modes. The insertion is the flat
clk_core figure at the slow corner: the top's latest register, with the partitions' latest at
3.153 to 3.239 ns from their model in final-top-3. There the top's own skew is 0.170 ns on
clk_core and 0.216 ns on clk_cfg, and clk_cfg's mean lies 0.083 ns ahead of clk_core's. The
flat skew, with the partition's own 0.154 ns, is about 0.42 ns.

Floorplan check on a bad input
------------------------------

The floorplan check now also holds the top. On a copy of place-top-6 with ``u_lane1`` moved
60 um east, ``u_out.u_buf0`` turned MX and ``lane2_data[3]`` moved under ``u_lane0``, it failed
as it should::

   FAIL u_lane1 leaves a gap of 82.56 um to its west
   FAIL u_lane2 leaves a gap of -37.44 um to its west
   FAIL u_out.u_buf0.u_macro is MX, expected R0
   FAIL u_out.u_buf0.u_macro is not flush with the core's north edge
   FAIL u_out.u_buf0.u_macro pins do not face south
   FAIL port lane2_data[3] lies outside the stretch of u_lane2
   FAIL bus lane2_data is not in bit order along its edge
   FAIL floorplan check: 2010 faults

The partition's check still passes on its place-3 database (63.30 %, chains of 657 and 658
flops). The top's routing-layer checks (no wire above TopMetal1, none over a partition, no
TopMetal2 in the grid) were run on the placed database only, where they have little to see.

Not checked
-----------

The per-net layer range that the plan asks for the host link (Metal3 and Metal5 between its
stages) is not available among OpenROAD's commands, whose set_routing_layers knows only the
signal and clock classes, so the host link is routed like every other net. Flat timing over
both levels and the capture table were not run.
