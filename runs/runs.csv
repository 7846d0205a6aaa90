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
