run,level,stage reached,WNS,TNS,hold,overflow,DRC count,area,notes
synth-1,lane_partition,synthesis,-0.05,,,,,381337,"7,934 cells (7,365 without buffers and ties), 2,623 flops; WNS is the synthesis estimate on clk_core; area includes the four SRAMs (197,954 um2)"
synth-2,lane_partition,synthesis,,,,,,383174,"8,875 cells (8,180 without buffers and ties), 2,630 flops after an RTL change; standard cells 185,220 um2"
synth-3,event_select,synthesis,-1.76,,,,,990181,"45,482 cells (42,348 without buffers and ties), 8,909 flops; partitions as black boxes; interim file list of rtl/common and rtl/top; WNS is the estimate on clk_cfg"
place-1,lane_partition,placement,0.347,0.000,,,,238323,"outline 628.80 x 907.20 um; utilization 63.98 %; 73.9 um band under the SRAM strips; lclk WNS 0.923 ns"
place-2,lane_partition,placement,,,,,,237618,"outline 635.04 x 907.20 um; utilization 62.84 %; scan_shift WNS 6.111 ns; func figures not kept; band under the strips over 40 um"
place-3,lane_partition,placement,0.483,0.000,,,,238717,"outline 661.44 x 869.40 um; utilization 63.30 %; lclk WNS 0.923 ns; scan_shift scan_clk WNS 6.039 ns; 4 chains of 657/658 flops, 1 lockup latch; floorplan check passes"
cts-1,lane_partition,clock tree,,,,,,,"buffer distance 160 um, default cells (sg13g2_buf_1 family): clk_core latency 1.82 to 1.91 ns at 12 to 13 levels; not kept"
cts-2,lane_partition,clock tree,0.873,0.000,-0.671,,,,"sg13g2_buf_2 to _16, no buffer distance: clk_core 0.96 to 1.11 ns; hold is the scan shift slow corner (22 ends, lane inputs and read pointer); lane window 1.00 ns"
cts-3,lane_partition,clock tree,0.730,0.000,0.100,,,,"two delay cells a lane column, hold repaired in both modes; lane spread 0.67 ns"
cts-4,lane_partition,clock tree,0.731,0.000,0.100,,,252223,"three delay cells a lane column: lane window 0.24 ns, spread 0.13 ns; clk_core insertion 1.191 ns, lclk 1.131 ns at the slow corner"
route-1,lane_partition,detailed route,0.702,0.000,0.070,0,0,253141,"no overflow (746 gcell edges over the adjusted capacity, all with free tracks); 0 antennas; first report read no wire parasitics and showed -0.271 ns of hold on the SRAM inputs"
route-2,lane_partition,detailed route,,,,0,0,,"0.4 ns hold uncertainty on the SRAM clock pins against that report; withdrawn"
final-1,lane_partition,GDS,0.718,0.000,0.088,0,0,253156,"sign-off slack and electrical: slack passes, electrical fails on port buffers of scan_out[0] and scan_out[2]"
final-2,lane_partition,GDS,0.646,0.000,0.093,0,0,253047,"scan output port buffers restored; sign-off slack and electrical pass; utilization 67.10 %; clk_core insertion 1.167 ns, skew 0.154 ns; lclk 1.103 ns, skew 0.050 ns"
signoff-1,lane_partition,sign-off,0.646,0.000,0.093,0,0,253047,"full sign-off of final-2: SIGNOFF FAIL; layout, timing, drc and lvs pass; bench and its dependants error (bench top not in its files); structure fails on the lockup latch and 16 constant outputs; no record row"
place-top-5,event_select,placement,-1.27,-3.75,,,,968423,"synth-3 netlist; partition views from its routed database (views-3); utilization 64.83 %; clk_cfg misses are the RTL's AXI4-Lite ready paths"
cts-top-1,event_select,clock tree,-1.561,-4.607,0.084,,,1040675,"SRAMs on the partitions' early branch, 1.25 ns before the registers: axis_tready to u_out.u_buf3 A_MEN -0.048 ns; clk_core insertion 3.141 ns, skew 0.121 ns; utilization 69.67 %"
cts-top-2,event_select,clock tree,-1.371,,0.028,,,,"each SRAM on its own buffer 0.3 ns ahead of its read-data register; clk_core +0.377 ns; clk_cfg 0.210 ns later than clk_core"
cts-top-3,event_select,clock tree,-1.625,-4.783,0.100,,,1041079,"earlier root delayed (2 cells on clk_core); clk_core +0.492 ns; insertion 3.194 ns, skew 0.110 ns, port registers within 0.044 ns of their mean; clk_cfg 0.042 ns ahead"
route-top-1,event_select,global route,,,,2895,,,"adjustments 0.5/0.15/0.2/0.1/0.15 on Metal2..TopMetal1; stopped before detailed routing"
route-top-2,event_select,global route,,,,1642,,,"adjustments 0.25/0.15/0.15/0.1/0.1; stopped"
route-top-3,event_select,global route,,,,247,,,"adjustments 0.2/0.1/0.1/0.05/0.05, 100 rounds; stopped"
route-top-4,event_select,global route,,,,151,,,"adjustments 0.15 on Metal2, 0.05 above; stopped"
route-top-5,event_select,global route,,,,161,,,"as route-top-4 with one site of padding on every cell (cells moved up to 207 um); dropped"
route-top-6,event_select,global route,,,,5,,,"adjustments 0.1 on Metal2, 0 above; stopped"
route-top-7,event_select,detailed route,-1.45,-4.28,0.03,4,0,1065332,"adjustments 0.05 on Metal2, 0 above; 4 edges one track over, all with free tracks; setup at the global route, RTL misses only; 0 antennas; utilization 71.32 %"
synth-4,event_select,synthesis,,,,,,965193,"43,158 cells (41,270 without buffers and ties), 8,914 flops; RTL with the AXI4-Lite ready outputs from clk_cfg registers; standard cells 767,239 um2"
place-top-6,event_select,placement,0.00,0.00,,,,944664,"utilization 63.24 %, under the 64 % target: the floorplan check fails on it"
cts-top-4,event_select,clock tree,0.000,0.000,0.100,,,1013495,"clk_core insertion 3.076 ns, skew 0.135 ns, port offset 0.045 ns; clk_cfg root delayed by 3 cells"
route-top-8,event_select,detailed route,0.322,0.000,0.095,4,0,1033515,"first global route without overflow, 4 edges after repair; 0 antennas"
final-top-1,event_select,GDS,0.322,0.000,0.109,,0,1039109,"platform via resistance (2 ohm); sign-off slack: -0.393 ns setup at u_out.u_buf2 A_DIN[17], -0.002 ns removal in scan_capture; electrical passes"
final-top-2,event_select,GDS,0.13,0.000,0.11,1,0,1045191,"kit via resistance (20 ohm) in every stage, scan capture repaired too; clk_core insertion 3.339 ns, top skew 0.145 ns, port offset 0.067 ns; utilization 69.97 %"
cts-top-6,event_select,clock tree,0.000,0.000,0.100,,,,"SRAMs on the ungated clk_core net nearest their pins, 0.25 to 0.42 ns ahead of their read-data registers (cts-top-5 had them behind the registers' clock gate); insertion 3.203 ns, skew 0.131 ns, port offset 0.057 ns"
route-top-10,event_select,detailed route,,,,1,0,1039394,"1 gcell edge one track over after repair; 0 antennas; utilization 69.59 %"
final-top-3,event_select,GDS,0.003,0.000,0.110,,0,1052131,"ECO in two rounds on corner capacitance (x1.12 slow, x0.88 fast) with nets held to 40 % of their slew limit; clk_core insertion 3.424 ns, top skew 0.170 ns, port offset 0.086 ns; clk_cfg 0.083 ns ahead; utilization 70.44 %"
signoff-top-1,event_select,sign-off,-0.728,-2.213,0.094,,0,1045191,"full sign-off of final-top-2 (61 min): SIGNOFF FAIL; equiv and rtl fail on the SRAM clocks; slack open (7 endpoints); drc M5.b and M5.e at 2 places on the partitions' north edge; lvs passes; bench checks error (no bench top or files); levels fails with the partition's FAIL"
signoff-top-2,event_select,sign-off,0.022,0.000,0.111,,0,1052131,"slack, electrical, equiv and clocks on final-top-3: all pass on the layout; slack fails only on its pending row, which nothing matches; port skew 0.242 ns, clock slew 57 ps"
synth-5,lane_partition,synthesis,,,,,,383339,"frozen RTL: 8,889 cells (8,200 without buffers and ties), 2,630 flops; standard cells 185,385 um2"
synth-6,event_select,synthesis,,,,,,967050,"frozen RTL: 43,259 cells (41,123 without buffers and ties), 8,914 flops; standard cells 769,096 um2"
final-3,lane_partition,GDS,0.844,0.000,0.083,0,0,254426,"core half a row inside the die at north and south (die 661.44 x 873.18 um), kit via resistance in every stage; SRAMs flush with the die edge, which the route check refuses as outside the core; placed 63.21 %"
final-4,lane_partition,GDS,0.757,0.000,0.112,0,0,251853,"SRAMs flush with the core's north edge; nothing outside the die; placed 62.94 %, final 66.79 %; clk_core insertion 1.355 ns, skew 0.140 ns; lclk 1.053 ns; floorplan and route checks pass"
signoff-2,lane_partition,sign-off,0.731,0.000,0.087,0,0,251853,"full sign-off of final-4 with --record (11.7 min): SIGNOFF PASS, 28 checks; power 9.56 mW, IR drop 0.031 %, port skew 0.275 ns, clock slew 62 ps"
place-top-7,event_select,placement,0.00,0.00,,,,947961,"385 core rows from the synthesized area (64.72 % predicted): utilization 64.79 %; floorplan check passes"
final-top-4,event_select,GDS,-1.912,,0.059,1,0,,"partition views from its final database: the clock tree copied both clock muxes into the trees, so the balancing reached part of clk_cfg (skew 4.173 ns); dropped"
final-top-5,event_select,GDS,0.172,0.000,0.113,1,0,1056594,"tree built without gate copies: 7 balancing cells; clk_core insertion 3.946 ns, skew 0.185 ns, port offset 0.079 ns; SRAM clocks 0.20 to 0.37 ns ahead; utilization 72.22 %; route check fails on 164 unconstrained endpoints"
signoff-top-3,event_select,sign-off,0.262,0.000,0.112,,0,1056594,"full sign-off of final-top-5 (24 min): SIGNOFF FAIL on mutants (70 %, at least 85) and record (no row yet); 29 checks pass, drc and lvs included; power 76.2 mW, IR drop 0.208 %, port skew 0.267 ns, clock slew 56 ps"
signoff-4,lane_partition,sign-off,0.766,0.000,0.089,0,0,252314,"full sign-off on the fixed RTL (commit f840254) with the flow of a94e327: SIGNOFF PASS over 28 checks; placed utilization 63.10 %, 66.9 % after routing; coverage 99.3/96.7 %, mutants 90/95 %; power 9.58 mW, IR 0.032 %"
signoff-top-4,event_select,sign-off,0.070,0.000,0.104,0,0,1085737,"full sign-off on the fixed RTL with the partition of signoff-4: 29 checks pass, mutants fail at 70 % (pending); placed utilization 64.61 %, 74.2 % after routing; power 77.06 mW, IR 0.207 %; flat timing and own checks pass (runs/signoff_final.rst)"
place-8,lane_partition,placement,0.00,0.00,,,,,"SRAMs in one row across the middle (R90, MXR90, R90, MXR90), 722.40 x 805.14 um: placed 62.49 %; bands 63.9 and 64.2 %, columns 62.1 and 54.6 %; first global route ends with no edge short of tracks"
signoff-5,lane_partition,sign-off,0.167,0.000,0.057,0,389,253480,"full sign-off of the first build on the new outline (not recorded): drc NW.b1 at 389 places between the centre SRAMs 0.26 um apart; electrical: scan_in[0] and scan_in[1] without port buffer; record moved with the layout"
final-6,lane_partition,GDS,0.167,0.000,0.100,0,0,253165,"centre SRAMs at sites 502 and 756, 3.14 um apart: drc, electrical and slack pass"
place-top-8,event_select,power grid,,,,,,,"2,972.64 um wide, 354 rows: PDN-0179, short rows in the gaps and margins reached by one supply only; rows removed"
place-top-10,event_select,placement,0.00,0.00,,,,950433,"356 rows (2.20:1): placed 64.40 %; every partition on the top's sites, rows, tracks and straps"
final-top-6,event_select,GDS,0.005,0.000,0.107,0,0,1080174,"early clk_core branch to the partitions matched at the root: 3,052 clock cells, 437 mm clock wire, flat insertion 4.010 ns; final utilization 73.20 %"
signoff-top-5,event_select,sign-off,0.092,0.000,0.113,,8192,1080174,"layout checks of final-top-6 before the partition was signed off: drc metal1_pin_Offgrid inside the partitions' SRAMs and an lvs error for the partition, both for want of the partition's own sign-off; slack, clocks, ir, routing pass"
final-top-8,event_select,route,,,,2,,,"sequencer fixes of c6bd526 placed at 64.96 %, so 357 rows; the route summary check read a stale overflow line and failed a route with no congestion left; it now reads the final report"
signoff-6,lane_partition,sign-off,0.178,0.000,0.087,0,0,258362,"lane data nets left as placed (the capture table had failed at slow on a 0.56 ns hold cell on the rising-edge flops): structure fails on the scan_in port buffers, which had moved the port; fixed by moving the loads"
signoff-7,lane_partition,sign-off,0.186,0.000,0.087,0,0,258621,"full sign-off of final-7 on cf7c2b6 with --record: SIGNOFF PASS over 29 checks in 10 min 47 s; placed 62.63 %, routed 67.89 %; 9.60 mW"
final-top-10,event_select,GDS,0.084,0.000,0.109,0,0,1055320,"RTL of d7c7772 with the scan constraints of 7f10dfc: placed 64.29 %, final 70.97 %; 2,430 clock cells, 367 mm clock wire, flat insertion 3.712 ns; route check 26 passed, none pending"
signoff-8,lane_partition,sign-off,0.186,0.000,0.087,0,0,258621,"final-7 again with --record after the last sequencer change, which its bench runs through: SIGNOFF PASS, 29 checks"
release-1,lane_partition,sign-off,0.186,0.000,0.087,0,0,258621,"signoff --release on final-7: SIGNOFF PASS, 30 checks, 13 min; superseded by final-8"
final-8,lane_partition,GDS,0.600,0.000,0.070,0,0,258864,"lane delay chain without its long cell and scan_clk budget 0.35 to 0.75 ns at the scan_clk pin: one hold cell on each lane port net, capture window 0.360 ns slow; placed 62.63 %, routed 67.95 %"
final-top-11,event_select,GDS,0.234,0.000,0.104,0,0,1057968,"partition final-8: placed 64.29 %, final 71.15 %; 2,356 clock cells, 364 mm clock wire, flat insertion 3.466 ns; route checks of both levels pass with nothing pending"
signoff-9,lane_partition,sign-off,0.569,0.000,0.065,0,0,258864,"full sign-off of final-8 with --record: SIGNOFF PASS, 29 checks, 16 min (beside the top's run); 9.59 mW, IR 0.052 %"
signoff-top-7,event_select,sign-off,0.305,0.000,0.107,,8192,1057968,"final-top-11 with --record beside the partition's runs: drc, lvs and levels found no finished partition run (metal1_pin_Offgrid inside its SRAMs); recorded 39.9 mW without the partitions; 27 checks pass"
release-2,lane_partition,sign-off,0.569,0.000,0.065,0,0,258864,"signoff --release on final-8: SIGNOFF PASS, 30 checks, 12 min"
signoff-top-8,event_select,sign-off,0.305,0.000,0.107,0,0,1057968,"final-top-11 alone, after the partition's runs, with --record: SIGNOFF PASS, 30 checks, 26 min; 78.27 mW, clock 10.68 mW, IR 0.171 %; coverage 99.8/98.7 %, mutants 90/95 %"
release-top-1,event_select,sign-off,0.305,0.000,0.107,0,0,1057968,"signoff --release on final-top-11 after signoff-top-8: SIGNOFF PASS, 31 checks, record compared, 21 min"
final-top-12,event_select,GDS,0.305,0.000,0.114,0,0,,"commit ecea99b on partition final-8: ECO stage delays the clock muxes' scan inputs (three sg13g2_buf_2 each); flat clk_core pins 1.035 to 1.150 ns, scan hold +0.086 ns fast; WNS and hold from signoff --only timing"
synth-7,lane_partition,synthesis,,,,,,383506,"RTL of commit 7f1ae66 (FIFO overflow flag of a held end-of-slice word): 8,810 cells (8,128 without buffers and ties), 2,631 flops; standard cells 185,552 um2"
final-9,lane_partition,GDS,0.446,0.000,0.073,0,0,260976,"synth-7: placed 62.27 %, routed 68.51 %; WNS and hold from signoff-10"
final-top-13,event_select,GDS,0.176,0.000,0.110,0,0,1058500,"commit 7f1ae66 on partition final-9, clean make signoff: both sign-offs pass, flat check fails (scan_clk pins 0.829 to 1.199 ns, flat scan hold -0.768 ns slow, -0.100 ns fast)"
final-top-14,event_select,GDS,0.133,0.000,0.063,0,0,1056991,"commit 6b2053e: scan_clk branch to the partitions, lane inputs kept from repair; placed 64.31 %, routed 71.08 %; scan_clk pins 0.570 to 0.640 ns, clk_core pins 1.055 to 1.173 ns flat"
signoff-10,lane_partition,sign-off,0.446,0.000,0.073,0,0,260976,"make signoff from a clean checkout of 6b2053e with --record: SIGNOFF PASS, 28 checks, 17 min; 9.80 mW, IR 0.053 %; coverage 100/97.5 %, mutants 93/95 %"
signoff-top-9,event_select,sign-off,0.133,0.000,0.063,0,0,1056991,"same make signoff, after the partition: SIGNOFF PASS, 29 checks, 27 min; 79.62 mW, clock 11.30 mW, IR 0.156 %; coverage 100/99.0 %, mutants 90/95 %; own checks pass"
release-3,lane_partition,sign-off,0.446,0.000,0.073,0,0,260976,"signoff --release on final-9 in the same clone: SIGNOFF PASS, 29 checks, record compared, 18 min"
release-top-2,event_select,sign-off,0.133,0.000,0.063,0,0,1056991,"signoff --release on final-top-14 after signoff-top-9, in the same clone: SIGNOFF PASS, 30 checks, record compared, 22 min"
mutants-1,lane_partition,sign-off,,,,,,,"signoff --only bench,coverage,mutants after case fifo_emptying: 3 checks pass; mutants 96.7/95 %, survivor 26 caught; bench 57 s with other runs on the machine"
mutants-top-1,event_select,sign-off,,,,,,,"signoff --only bench,coverage,mutants after case fifo_emptying: 3 checks pass; coverage 100/99.0 %, mutants 90/95 %, the same four survivors; bench 73 s"
power-1,lane_partition,sign-off,,,,,,,"signoff --only power on a rebuild of release 1.0 (39b9d0f, same layout): 9.80 mW, clock 2.87 mW; per-instance power for the first cell account (account-1.0)"
power-top-1,event_select,sign-off,,,,,,,"same on the top: 40.44 mW without the partitions, clock 11.30 mW"
final-10,lane_partition,GDS,0.640,0.000,0.080,0,,254722,"first 1.1 flow: synthesis buffers dropped, timing-driven placement without netlist changes, leaf slew aim 0.18 ns, chains stitched again by leaf; 12,026 cells, routed 66.87 %; make check-scan-shift failed (665 bits wrong): a leaf group of rising-edge flops ahead of falling-edge ones"
final-top-15,event_select,GDS,0.101,0.000,0.092,0,,1010528,"same flow on final-10: 56,049 cells, rebuffer 1,915, hold 1,769, tree 1,682, routed 67.96 %; hold cells mostly on clk_cfg copies into the engine and the host link"
power-2,lane_partition,sign-off,,,,,,,"signoff --only power on final-10: 9.00 mW, clock 2.05 mW"
power-top-2,event_select,sign-off,,,,,,,"signoff --only power on final-top-15: 35.43 mW without the partitions, clock 6.36 mW"
final-11,lane_partition,GDS,,,,0,,,"hold slack recorded on the global routes and the extracted wires with 0.1 ns margins, for the margin measurement (runs/hold_margin.rst)"
final-top-16,event_select,GDS,,,,0,,,"same on the top, on final-11"
final-12,lane_partition,GDS,,,0.030,0,,253775,"measured margins (tree 0, route 0.04, eco 0.03) and falling-edge flops first in the re-stitched chains; hold 447"
final-top-17,event_select,GDS,0.091,0.000,0.095,0,,1009587,"measured margins (tree 0, route 0.08, eco 0.03) on final-12: hold 1,263; the eco's setup repair changed the tree under clk_cfg's copies into the engine (350 hold cells)"
final-top-18,event_select,GDS,0.055,0.000,0.091,0,0,1004936,"no diodes at the partitions' pins and loads: 88 diodes, no violation; eco round 1 setup -0.416 ns into an output buffer memory, hold 1,448"
final-13,lane_partition,GDS,0.770,0.000,0.030,0,0,250349,"memory tie cells shared (388 fewer), eco setup repair without tree changes in its first rounds; 11,482 cells"
final-top-19,event_select,GDS,0.041,0.000,0.087,0,,1006108,"same flow on final-13: hold 1,692, 413 of them in the eco on host_link_out and the engine's copies"
signoff-11,lane_partition,sign-off,0.777,0.000,0.031,0,0,250349,"full sign-off on final-13: 25 pass, goals pass (250,349 um2, clock 2.00 mW, 8.90 mW); structure, rtl and equiv fail on a tie net that kept the name scan_out[0]; record fails on the moved figures"
cts-top-1,event_select,eco,0.060,0.000,0.086,0,0,996087,"clk_cfg 0.10 ns behind clk_core on final-top-19's placement: hold 773"
cts-top-2,event_select,eco,,,,,,,"clock skew bounded at 0.12 ns instead: hold 707 at route, setup -1.024 ns at eco round 1, and the eco missed the scan_clk budget (clk_core pins to 1.290 ns)"
final-14,lane_partition,GDS,0.640,0.000,0.030,0,,250792,"a port buffer on every scan output and the clk_cfg offset at the top; 11,588 cells, hold 504"
final-top-20,event_select,GDS,0.111,0.000,0.090,0,,1000152,"clk_cfg 0.10 ns behind clk_core on final-14: hold 1,134, 53,938 cells, routed 67.26 %"
route-top-1,event_select,eco,0.003,0.000,0.090,0,0,995639,"power recovery before detailed routing on final-top-20's tree: eco needed four rounds, setup +0.003 ns, hold 1,195; not taken"
route-top-2,event_select,eco,0.011,0.000,0.098,0,0,997886,"power recovery keeping 0.3 ns of setup: hold 1,210; not taken"
eco-top-1,event_select,eco,,,,,,,"eco design repair to 60 % of the slew limit (40 % before): 104 buffers instead of 608, but the scan_clk pins stayed at 0.691 to 0.773 ns and the stage stopped"
final-15,lane_partition,GDS,0.270,0.000,0.030,0,,249460,"power recovery before detailed routing, nets renamed that kept a port's name; 11,533 cells, hold 495, routed 65.48 %"
final-top-21,event_select,GDS,0.090,0.000,0.100,0,,1005644,"same flow on final-15; the first eco run stopped with the clk_core pins at 1.119 to 1.239 ns, and with the delay cells stopping 0.05 ns short it closed at 1.079 to 1.194 ns; hold 1,137"
route-top-3,event_select,eco,0.119,0.000,0.101,0,,1005582,"route-stage hold margin 0.065 ns on final-top-21's tree: 915 hold cells at route, 1,173 after the eco"
route-top-4,event_select,eco,0.120,0.000,0.091,0,,1005836,"route-stage hold margin 0.05 ns on final-top-21's tree: 967 hold cells at route, 1,255 after the eco"
final-16,lane_partition,GDS,0.270,0.000,0.030,0,,249460,"make signoff from a clean clone of 34635c0 (first release candidate): the same layout as final-15"
signoff-12,lane_partition,sign-off,0.174,0.000,0.026,0,0,249460,"sign-off of final-16 in that run: 28 pass, electrical fails (scan_in[0] meets its first flop with no buffer: repair had removed the port buffer); goals pass, 9.05 mW, clock 2.15 mW"
final-top-22,event_select,GDS,0.065,0.000,0.097,0,,1003893,"same run on final-16: 54,393 cells, hold 1,131, rebuffer 975"
signoff-top-10,event_select,sign-off,0.066,0.000,0.087,0,0,1003893,"sign-off of final-top-22: 28 pass, levels fails on the partition's run, goals open on the cell area (1,003,893 um2); 70.81 mW, clock 5.90 mW"
final-17,lane_partition,GDS,0.200,0.000,0.040,0,,250338,"release candidate b53a754, clean clone: port buffers of the scan ports kept from repair; 11,538 cells, hold 483, placed 61.50 %, routed 65.71 %"
final-top-23,event_select,GDS,0.028,0.000,0.101,0,,998727,"same run on final-17: 54,080 cells, hold 1,000, placed 64.07 %, routed 67.17 %"
signoff-13,lane_partition,sign-off,0.179,0.000,0.039,0,0,250338,"sign-off of final-17 in the make signoff of b53a754: SIGNOFF PASS, 29 checks; 8.91 mW, clock 2.01 mW, IR 0.074 %; coverage 100/97.5 %, mutants 96.7/95 %"
release-4,lane_partition,sign-off,0.179,0.000,0.039,0,0,250338,"signoff --release on final-17 in the clone beside the locked files: SIGNOFF PASS, 30 checks, lock and record compared"
signoff-top-11,event_select,sign-off,,,,,0,998727,"sign-off of final-top-23: 28 pass, electrical fails (52 pins at 2.514 ns against 2.507 ns behind one inverter of the scan_enable tree with 61 loads), goals open on the cell area; the stricter antenna deck found no marker on its GDS"
final-18,lane_partition,GDS,0.200,0.000,0.040,0,0,250338,"release 1.1, make signoff from a clean clone of 3f40c77: the same layout as final-17 (equal DEF)"
final-top-24,event_select,GDS,0.032,0.000,0.102,0,0,999036,"same run on final-18: eco design repair with scan_enable and scan_mode free; 54,092 cells, hold 1,000, placed 64.07 %, routed 67.19 %"
signoff-14,lane_partition,sign-off,0.179,0.000,0.039,0,0,250338,"release 1.1 make signoff with --record: SIGNOFF PASS, 29 checks, 15 min; 8.91 mW, clock 2.01 mW, IR 0.074 %; coverage 100/97.5 %, mutants 96.7/95 %"
signoff-top-12,event_select,sign-off,0.085,0.000,0.099,0,0,999036,"same make signoff after the partition: SIGNOFF OPEN, 29 checks pass, the cell-area goal open (999,036 against 996,000 um2), 30 min; 70.41 mW, clock 6.16 mW, IR 0.146 %; coverage 100/99.0 %, mutants 90/95 %; own checks and account pass"
release-5,lane_partition,sign-off,0.179,0.000,0.039,0,0,250338,"signoff --release on final-18 in the clone beside the locked files: SIGNOFF PASS, 30 checks, lock and record compared, 20 min"
release-top-3,event_select,sign-off,0.085,0.000,0.099,0,0,999036,"signoff --release on final-top-24 after signoff-top-12, in the clone beside the locked files: SIGNOFF FAIL on the cell-area goal alone (release bars allow nothing open), 30 checks pass, lock and record compared, 27 min"
final-19,lane_partition,GDS,,,,0,,251648,"release 1.2 outline: 714.72 um wide (1,489 sites), SRAMs 1 to 3 at sites 494, 748 and 1,241, target density 0.64; placed 62.27 % with columns 59.72 and 61.10 %, bands 64.27 and 62.15 %; 569 hold cells, leaves sized up (buf_8 183 against 115), routed 67.14 %"
final-20,lane_partition,GDS,,,,0,,251227,"same at target density 0.66, after placement trials at 0.63 to 0.70 (0.65, 0.68 and 0.70 left a column at 49, 47 and 40 %); placed 62.31 %, columns 59.23 and 59.14 %, bands 62.28 and 65.34 %; 547 hold cells"
final-21,lane_partition,GDS,,,,0,,253268,"final-19 with the tree's skew bounded at 0.11 ns: 401 tree cells and 606 hold cells, not taken"
final-22,lane_partition,GDS,,,,0,,251478,"target density 0.69: 637 hold cells; power 8.79 mW (signoff --only power)"
final-23,lane_partition,GDS,,,,0,,250509,"final-20 with a leaf slew aim of 0.20 ns: one clock pin at 160 ps at the typical corner (signoff --only clocks), not taken"
final-24,lane_partition,GDS,,,,0,,251195,"final-20 with hold repaired to its margin without the tool's padding, eco margin 0.04 ns; 475 hold cells"
final-25,lane_partition,GDS,,,,0,,250471,"same flow at target density 0.67; placed 62.28 %, columns 59.27 and 56.64 %, bands 62.86 and 65.55 %; 425 hold cells; clock cells 2.22 mW (signoff --only power); the candidate, rebuilt with 8 threads to the same figures"
final-26,lane_partition,GDS,,,,0,,249598,"same flow at target density 0.69: 378 hold cells, clock cells 1.97 mW, lowest column 2.4 points inside the spread; not taken"
final-top-25,event_select,GDS,0.031,0.000,0.091,0,0,999294,"release 1.2 outline on final-19 with the flow of 1.1: 2,964.96 um wide, 354 rows, placed 64.91 %; 1,082 hold cells, 441 on the configuration copies and 237 on the host link's first stage; eco setup 0.031 ns under the 0.05 ns that a release keeps"
final-top-26,event_select,GDS,0.026,0.000,0.089,0,0,1002467,"355 rows; host link's first stage on a tree of its own 0.10 ns ahead of the mean and second stage 0.05 ns behind at the fast corner: no host-link hold cell, but port registers 0.319 ns from their mean at the slow corner; configuration copies 529 hold cells with clk_cfg 0.011 ns behind clk_core at the fast corner"
final-top-27,event_select,GDS,0.095,0.000,0.071,0,0,998018,"lead 0.06 and lag 0.02 ns, clk_cfg balanced 0.06 ns behind clk_core at the fast corner, eco setup margin 0.06 ns; the route stage's margin of 0.08 ns put 203 and 110 hold cells on the host link's ports"
final-top-28,event_select,GDS,0.096,0.000,0.071,0,0,996726,"host link's port nets kept from the route stage's hold repair: 855 hold cells, the first stage's 130 from the tree stage's repair in the scan modes"
final-top-29,event_select,tree,,,,,,,"scan_clk input buffer a buf_8 and eco design repair to 60 % of the slew limit: stopped, scan_clk under the clk_core pin budget after 12 buf_2 delay cells; a second try with coarse delay cells stopped in the eco stage, whose stop asked for 20 ps more than the budget routine delivered"
final-top-30,event_select,GDS,0.088,0.000,0.077,0,0,994050,"budget routine's stop made to agree, clk_cfg 0.08 ns behind at the fast corner: design repair 7,907 cells (8,815 before), but a delay chain for each clock mux left the configuration copies 626 hold cells in the scan modes"
final-top-31,event_select,GDS,0.087,0.000,0.069,0,0,993135,"one scan delay chain for both muxes, lead 0.10 ns: 1,030 hold cells, 418 of them the tool's padding of ends that met the eco margin"
final-top-32,event_select,GDS,0.072,0.000,0.055,0,0,987598,"hold repaired to its margin without padding, eco margin 0.04 ns: 534 hold cells, 130 on the first stage, which landed 0.074 ns ahead"
final-top-33,event_select,GDS,0.107,0.000,0.067,0,0,990945,"lead 0.12 ns with the nearer of two delay steps: no hold cell on the host link, port registers 0.244 ns from their mean at the slow corner"
final-top-34,event_select,GDS,0.235,0.000,0.064,0,0,987426,"same flow on final-25: 52,751 cells, 284 hold cells, placed 64.43 %, routed 66.77 %; signoff --only slack,clocks,electrical passes (setup +0.300, hold +0.067 ns); the release candidate"
signoff-15,lane_partition,sign-off,0.234,0.000,0.046,0,0,251227,"full sign-off of final-20: 28 checks pass, goals fail on clock power 2.313 mW against 2.3 mW, record differs from release 1.1's figures as expected for a new outline"
signoff-16,lane_partition,sign-off,0.122,0.000,0.036,0,0,250471,"signoff --only slack,clocks,electrical,power on final-25: pass; power 9.05 mW, clock 2.20 mW"
signoff-top-13,event_select,sign-off,0.300,0.000,0.067,0,0,987426,"signoff --only slack,clocks,electrical on final-top-34: pass"
final-top-35,event_select,GDS,0.101,0.000,0.066,0,0,987774,"release candidate with a diode beside each of the 68 north-edge partition inputs (the first make signoff of final-top-34 failed its antenna check on seq_copy_valid[0] and [1], 258.6 and 201.7 against 200); 52,872 cells, 331 hold cells, placed 64.43 %, routed 66.79 %; rebuilt to the same figures by the release make signoff"
final-27,lane_partition,GDS,,,,0,0,250471,"release make signoff from a fresh clone of 26660d9: the same figures as final-25"
signoff-17,lane_partition,sign-off,0.122,0.000,0.036,0,0,250471,"release 1.2 make signoff with --record: SIGNOFF PASS, 29 checks, 18 min; 9.05 mW, clock 2.20 mW, IR 0.055 %; coverage 100/97.5 %, mutants 96.7/95 %"
signoff-top-14,event_select,sign-off,0.225,0.000,0.085,0,0,987774,"same make signoff after the partition: SIGNOFF PASS, 30 checks, 35 min; 70.59 mW, clock 6.32 mW, IR 0.165 %; coverage 100/99.0 %, mutants 90/95 %; own checks pass with flat hold +0.028 ns in func at fast; account passes; 70 min 49 s in all"
release-6,lane_partition,sign-off,0.122,0.000,0.036,0,0,250471,"signoff --release on final-27 in the clone beside the locked files: SIGNOFF PASS, 30 checks, lock and record compared, 18.7 min"
release-top-4,event_select,sign-off,0.225,0.000,0.085,0,0,987774,"signoff --release on final-top-35 after signoff-top-14, in the clone beside the locked files: SIGNOFF PASS, 31 checks, lock and record compared, 27.9 min"
final-top-36,event_select,GDS,0.177,0.000,0.059,0,,989579,"branch balanced against the partitions' register mean from the figures beside their timing model (release 1.2 took the middle of the model's earliest and latest tree paths, whose earliest is an SRAM clock pin); the fourth root buffer went 0.076 ns past the balance at the slow corner against 0.053 ns short at the third and stayed; after routing the top's registers came 0.151 ns after the partitions' at slow; 414 hold cells; superseded by final-top-37; DRC report not kept; WNS and hold are the eco stage's own figures"
final-top-37,event_select,GDS,0.088,0.000,0.045,0,0,988570,"final-top-36 with the branch balance keeping the nearer of its last two steps (three buffers): register means top / partitions 2.338 / 2.321 ns at slow and 0.973 / 0.971 ns at fast (eco stage); 52,884 cells, 320 hold cells, routed 66.84 %; WNS and hold are the eco stage's own figures"
signoff-18,lane_partition,sign-off,0.122,0.000,0.036,0,0,250471,"the partition of release 1.2 again, beside signoff-top-15: SIGNOFF PASS, 30 checks, 19.6 min"
signoff-top-15,event_select,sign-off,0.252,0.000,0.049,0,8192,988570,"on final-top-37, started at the same time as signoff-18, which emptied the partition's sign-off folder: SIGNOFF FAIL on levels (no run of its own has judged the partition's GDS), lvs (nothing shows the partition clean), drc (8,192 metal1_pin off-grid markers inside the partitions' SRAMs, which a judged partition keeps closed) and record (power 34.38 mW against 70.59, the partitions' own power left out); timing, clocks, power grid and the rest passed; own checks on its netlists and parasitics pass with flat hold +0.049 ns in every mode at fast and flat skew 0.561 ns at slow; the levels run in sequence in make signoff"
final-28,lane_partition,GDS,,,,0,0,250471,"release 1.2.1 make signoff from a fresh clone of 1d060c0: the same database as final-27"
final-top-38,event_select,GDS,0.088,0.000,0.045,0,0,988570,"release 1.2.1 make signoff from a fresh clone of 1d060c0: the same database as final-top-37"
signoff-19,lane_partition,sign-off,0.122,0.000,0.036,0,0,250471,"release 1.2.1 make signoff with --record: SIGNOFF PASS, 29 checks, 14 min; 9.05 mW, clock 2.20 mW, IR 0.055 %; coverage 100/97.5 %, mutants 96.7/95 %"
signoff-top-16,event_select,sign-off,0.252,0.000,0.049,0,0,988570,"same make signoff after the partition: SIGNOFF PASS, 30 checks, 26 min; 70.59 mW, clock 6.31 mW, IR 0.166 %; coverage 100/99.0 %, mutants 90/95 %; own checks pass with flat hold +0.049 ns in every mode at fast; account passes; 48 min 23 s in all"
release-7,lane_partition,sign-off,0.122,0.000,0.036,0,0,250471,"signoff --release on final-28 in the clone beside the locked files: SIGNOFF PASS, 30 checks, lock and record compared, 18.0 min"
release-top-5,event_select,sign-off,0.252,0.000,0.049,0,0,988570,"signoff --release on final-top-38 after signoff-top-16, in the clone beside the locked files: SIGNOFF PASS, 31 checks, lock and record compared, 22.4 min"
eco-veto-t1,event_select,detailed route,,,,0,24966,,"eco trial on the release 1.2.1 build: the read multiplexer's cone copied whole (2,154 gates, 1,910 base cells removed); 24,966 violations after detailed routing over the configuration registers; replaced by the read path's correction"
eco-veto-t2,event_select,sign-off,0.192,0.000,0.062,0,0,1008600,"eco trial: gates reused by match against the base's synthesized netlist; signoff equiv and rtl: 41 registers' next states differ; the match now reads the routed netlist; clock-pin slew 272 ps at 26 pins"
eco-veto-t3,event_select,equivalence,,,,0,0,,"eco trial: new registers hung on leaves of another gate, their domain traced through clock gates to the root; the equivalence proof failed, naming the new registers' clocks as the likely cause; the domain is now the gate or root above the register"
eco-veto-t4,event_select,GDS,-0.031,,0.046,0,0,,"eco trial: new branches copied up the sibling's branch to the threshold gate's output; its 312 registers 0.19 ns later at fast and about 300 hold cells at their inputs; registers now stand beside leaves with room"
eco-veto-t5,event_select,sign-off,0.225,0.000,0.063,0,0,,"eco trial: far registers hung on the nearest leaf with room; clock-pin slew 252.7 ps at 83 pins; far registers now take a buffer of their own beside the leaf's driver"
final-29,lane_partition,GDS,,,,0,0,250471,"release 1.3 make signoff from a fresh clone of 48bfaba: the same database as final-28"
final-top-39,event_select,GDS,0.088,0.000,0.045,0,0,988570,"release 1.3 make signoff from a fresh clone of 48bfaba: the base top, final.def identical to final-top-38's"
eco-veto-1,event_select_eco,GDS,0.094,0.000,0.044,0,0,1005678,"release 1.3 eco stage on final-top-39: 130 registers, 496 gates planned, 1,020 cells added, 11 removed, none moved, 20 clock buffers, two rounds; flow extraction"
signoff-20,lane_partition,sign-off,0.122,0.000,0.036,0,0,250471,"release 1.3 make signoff with --record: SIGNOFF PASS, 29 checks, 19 min"
signoff-top-17,event_select,sign-off,0.252,0.000,0.049,0,0,988570,"release 1.3 make signoff: the base top, SIGNOFF PASS, 30 checks, 60 min beside the eco's run; the figures of signoff-top-16"
signoff-eco-1,event_select_eco,sign-off,0.181,0.000,0.050,0,0,1005678,"release 1.3 make signoff with --record: SIGNOFF PASS, 31 checks with frozen, 64 min; 71.33 mW, clock 6.51 mW, IR 0.166 %; mutants 86.7/95 %; 1,018 added, 11 removed, 0 moved or resized, 3,818 nets rerouted; own checks and account pass"
release-8,lane_partition,sign-off,0.122,0.000,0.036,0,0,250471,"signoff --release on final-29 in the clone beside the locked files: SIGNOFF PASS, 30 checks, lock and record compared, 41.3 min beside the tops' runs"
release-eco-1,event_select_eco,sign-off,0.181,0.000,0.050,0,0,1005678,"signoff --release on eco-veto-1 after signoff-eco-1, in the clone beside the locked files: SIGNOFF PASS, 32 checks, lock, record, levels, frozen and goals compared, 37.5 min"
final-30,lane_partition,GDS,0.40,,0.04,0,0,249888,"release 1.4 trial: 720.48 um outline without spare groups, 4 threads; placed at 61.69 %; flow's reading"
final-top-40,event_select,placement,,,,,,,"release 1.4 trial: merged RTL on release 1.3's outline (355 rows) and partition views, without spare groups; placed at 65.39 %, over the band"
final-top-41,event_select,clock tree,,,,,,,"release 1.4 trial: 360 rows on final-30's views, without spare groups; placed at 63.66 %; the tree stage stopped: no ungated net within 500 um early enough for the west host-link stage (0.69 to 0.79 ns against 0.306 ns at fast)"
final-31,lane_partition,GDS,0.43,,0.03,0,0,255023,"release 1.4 trial: final-30 with 14 spare groups; placed at 62.76 %, floorplan check passes; signed off as signoff-21"
final-top-42,event_select,global route,,,-0.088,0,,,"release 1.4 trial: final-31's views, 43 spare groups, placed at 64.59 %; west host-link feed with one repeater halfway: one delay cell stepped the stage to 0.061 ns ahead of the mean, host_link_in missed hold at the route gate"
final-top-43,event_select,GDS,0.151,0.000,0.083,0,0,1019163,"release 1.4 trial: feed repeaters at most 600 um apart, stage 0.115 ns ahead; SRAM u_buf0 clocked 0.27 ns after its read-data register, so global route missed setup at its address by 0.22 ns and repair resized 2,341 cells; signed off as signoff-top-18"
signoff-21,lane_partition,sign-off,0.413,0.000,-0.001,0,0,255023,"trial on final-31: SIGNOFF FAIL, hold -0.0007 ns in both scan modes at fast (u_port.stat_frame_errors[12]: the eco stage read +0.072 on the nominal extraction) and the record check (no recorded rows)"
final-32,lane_partition,GDS,0.287,0.000,0.051,0,0,255324,"release 1.4 trial: final-31's route with the eco stage on per-corner scaled extraction and a hold margin of 0.05 ns; route check (the sign-off's reading) +0.051 ns hold at fast in every mode, 34 hold buffers"
signoff-22,lane_partition,sign-off,0.122,0.000,0.036,0,0,250471,"make signoff of release 1.3 from a fresh clone of 2e1a929, 4 threads: SIGNOFF PASS, 30 checks, record compared"
signoff-top-19,event_select,sign-off,0.252,0.000,0.049,0,0,988570,"the same make signoff: the base top of release 1.3, SIGNOFF PASS, 31 checks"
signoff-eco-2,event_select_eco,sign-off,0.181,0.000,0.050,0,0,1005678,"the same make signoff: the ECO of release 1.3, SIGNOFF PASS, 32 checks with frozen and record; own checks and both accounts pass, 11 of 11 steps"
final-top-44,event_select,global route,,,-0.004,0,,,"release 1.4 trial on final-32's views: SRAM feeds with repeaters (u_buf0 now 0.39 ns ahead); the builder's tree one level deeper (9, 1.78 to 1.92 ns at slow); route gate: host_link_out[2], [101], [113] at -0.004 ns"
final-top-45,event_select,global route,,,-0.004,0,,,"east host-link stage judged by its earliest register at 0.02 ns: the same single step and the same -0.004 ns"
final-top-46,event_select,global route,,,-0.117,0,,,"east stage at least 0.04 ns behind at its earliest register (0.061): host_link_out hold -0.117 ns at the route gate, the port budgets' reference moving with it; taken back"
final-top-47,event_select,GDS,0.061,,0.048,0,0,1024586,"route gate leaves host_link_out to the eco stage: routed, but 828 hold cells (the global route's skew 0.339 ns at fast), cell area over the goal, flat insertion 2.878 ns and port registers 0.417 ns from their mean at slow (flow's reading)"
final-top-48,event_select,global route,,,-0.046,0,,,"clock muxes at the centre of their registers: tree of 8 levels, 1.54 to 1.67 ns at slow; host_link_in into the first stage -0.046 ns at the route gate"
final-top-49,event_select,GDS,0.061,,0.059,0,0,1026043,"clk_cfg kept at or behind its offset and both host-link ports left to the eco stage: routed, 947 hold cells, over the cell-area goal"
final-top-50,event_select,GDS,0.122,0.000,0.085,0,0,1014320,"area recovery on setup slack before detailed routing: route check (the sign-off's reading) setup +0.122 ns at slow, hold +0.085 ns at fast; flat insertion 2.648 ns and port offset 0.256 ns at slow in the flow's reading"
final-33,lane_partition,GDS,0.287,0.000,0.051,0,0,255324,"release 1.4 make signoff from a fresh clone of 3e33780: DEF byte for byte final-32's"
final-top-51,event_select,GDS,0.122,0.000,0.085,0,0,1014320,"the same make signoff: DEF byte for byte final-top-50's; 54 views, model comparison 0.052 / 0.025 ns, stricter antenna deck 0 markers"
signoff-23,lane_partition,sign-off,0.287,0.000,0.051,0,0,255324,"release 1.4 make signoff of 3e33780 with --record: SIGNOFF PASS, 29 checks; 8.93 mW, clock 2.08 mW, IR 0.054 %; mutants 96.7/95 %"
signoff-top-20,event_select,sign-off,0.122,0.000,0.085,0,8192,1014320,"the same make signoff: SIGNOFF FAIL on drc (8,192 metal1_pin_Offgrid markers inside the partitions' SRAMs) and lvs (partition not yet signed off), because the run started beside the partition's; every other check passed; 70.99 mW, clock 6.57 mW"
release-9,lane_partition,sign-off,0.287,0.000,0.051,0,0,255324,"signoff --release on final-33 in the clone beside the locked files: SIGNOFF PASS, 30 checks, lock and record compared, 27.9 min"
release-top-6,event_select,sign-off,0.122,0.000,0.085,0,0,1014320,"signoff --release on final-top-51 after signoff-23: SIGNOFF PASS, 32 checks, lock, record, levels, goals and faults compared, 36.2 min"
ci-14a,both,CI,,,,,,,"CI on 3e33780 (no home folder, fresh clone): 20 of 22 steps; the route check's and the scan trace's spare self-tests expected the spare count of a layout without groups"
ci-14b,both,CI,,,,,,,"CI on 075fb1b: 22 of 22 steps in 28 min"
final-34,lane_partition,GDS,0.287,0.000,0.051,0,0,255324,"release 1.4 make signoff from a fresh clone of 585b982: DEF byte for byte final-33's"
final-top-52,event_select,GDS,0.122,0.000,0.085,0,0,1014320,"the same make signoff: DEF byte for byte final-top-51's"
signoff-24,lane_partition,sign-off,0.287,0.000,0.051,0,0,255324,"release 1.4 make signoff of 585b982 with --record: SIGNOFF PASS, 29 checks, the figures of signoff-23"
signoff-top-21,event_select,sign-off,0.122,0.000,0.085,0,0,1014320,"the same make signoff, after the partition's run: SIGNOFF PASS, 31 checks; own checks and account pass, 7 of 7 steps in 69 min 43 s; flat setup +0.123, flat hold +0.079 (func) and +0.023 ns (scan) at fast; flat skew 0.436 ns, insertion 2.572 ns at slow"
final-top-53,event_select,GDS,0.109,0.000,0.029,0,0,1011633,"234edd5 with the clk_cfg misalignment in the constraints and clk_cfg 0.18 ns behind clk_core at fast (0.182 reached): sign-off slack, sdc, clocks, constrained and exceptions checks pass; hold +0.029 ns func fast on stat_held[14] of lane 1 into axil_rdata[14], under the 0.03 ns of a release; 424 hold cells"
final-top-54,event_select,GDS,,,,0,,,"eco stage hold margin 0.05 on the same RTL: the eco stage still read +0.041 ns, 456 hold cells (the paths between clk_cfg and clk_core kept no margin, found in final-top-56)"
final-top-55,event_select,GDS,0.113,0.000,0.070,0,0,1018809,"timed reset merged (fa50d9c) with STATUS bit 5: sign-off slack check setup +0.113 ns, hold +0.070 ns; 271 hold cells"
final-top-56,event_select,GDS,0.120,0.000,-0.008,0,0,1012769,"copy pace merged (cc27ecb): sign-off slack check fails hold by 0.008 ns in func at fast on scan_in[1] into the head of a clk_cfg chain, which the eco stage read at +0.021 ns: the hold repair's margin did not reach uncertainties between two clocks"
final-top-57,event_select,GDS,0.127,0.000,0.069,0,0,1015262,"377e7fd, repair margin on the clk_cfg and clk_core pairs: sign-off slack check setup +0.127 ns, hold +0.069 ns; 411 hold cells"
signoff-25,lane_partition,sign-off,,,,0,0,,"make signoff of 9f50eaf (trial, timed reset without the copy pace): SIGNOFF PASS with the twelve bench runs"
signoff-top-22,event_select,sign-off,,,,0,0,,"the same trial, stopped during mutants: structure failed on the unread address bits 1 and 0, crossings on the core reset's first stage feeding two flops; every other check that finished passed"
final-top-58,event_select,GDS,0.124,0.000,0.063,0,0,1024291,"33387a7's timed chain of its own and the unread-input list: sign-off structure, crossings and slack pass, setup +0.124 ns, hold +0.063 ns; 972 hold cells and 1,024,291 um2 of cells, over the goal of 1,019,221, which 954cb1e raises by the RTL's synthesized area"
ci-15a,both,CI,,,,,,,"CI on 954cb1e (no home folder, fresh clone): 19 of 22 steps; the top's placed utilization 65.37 % over its band, the scan spare self-test on a chain list cut at a functional output port (764 of 2,277 flops), the route check on the unread address bits"
final-top-59,event_select,GDS,,,0.060,0,0,1020382,"e3aaf4a, 362 rows: placed utilization 64.20 %, floorplan check passes; the eco stage reads setup +0.061 ns, hold +0.060 ns; 718 hold cells"
final-top-60,event_select,GDS,,,0.060,0,0,1020382,"e66b7b7, the scan trace's end at scan_out only: DEF byte for byte final-top-59's, and the partition's DEF unchanged too"
final-36,lane_partition,GDS,0.287,0.000,0.051,0,0,255324,"release 1.5 make signoff from a fresh clone of aaecbfa"
final-top-61,event_select,GDS,0.122,0.000,0.085,0,0,1020382,"the same make signoff: DEF byte for byte final-top-60's"
signoff-26,lane_partition,sign-off,0.287,0.000,0.051,0,0,255324,"release 1.5 make signoff of aaecbfa with --record: SIGNOFF PASS, 29 checks, twelve bench runs; power 8.95 mW, mutants 96.7/95 %"
signoff-top-23,event_select,sign-off,0.122,0.000,0.085,0,0,1020382,"the same make signoff, after the partition's run: SIGNOFF PASS, 31 checks; own checks and account pass, 7 of 7 steps in 85 min 48 s; flat setup +0.121, flat hold +0.079 (func) and +0.068 ns (scan) at fast; flat skew 0.486 ns, insertion 2.499 ns at slow; scan hold +0.097 ns at fast"
ci-15c,both,CI,,,,,,,"CI on 6cb4d8a (no home folder, fresh clone): 22 of 22 steps in 24 min 29 s"
release-10,lane_partition,sign-off,0.287,0.000,0.051,0,0,255324,"signoff --release on final-36 in the clone of aaecbfa beside the locked files: SIGNOFF PASS, 30 checks, lock and record compared, 25.2 min"
release-top-7,event_select,sign-off,0.122,0.000,0.085,0,0,1020382,"signoff --release on final-top-61 after signoff-26: SIGNOFF PASS, 32 checks, lock, record, levels, goals and faults compared, 44.1 min; stricter antenna deck 0 markers on its GDS"
ci-15d,both,CI,,,,,,,"CI on 1d4ccbd, the head with the records and the README (no home folder, fresh clone): 22 of 22 steps in 20 min 12 s"
