run,level,stage reached,WNS,TNS,hold,overflow,DRC count,area,notes
synth-1,lane_partition,synthesis,-0.05,,,,,381337,"7,934 cells (7,365 without buffers and ties), 2,623 flops; WNS is the synthesis estimate on clk_core; area includes the four SRAMs (197,954 um2)"
synth-2,lane_partition,synthesis,,,,,,383174,"8,875 cells (8,180 without buffers and ties), 2,630 flops after an RTL change; standard cells 185,220 um2"
synth-3,event_select,synthesis,-1.76,,,,,990181,"45,482 cells (42,348 without buffers and ties), 8,909 flops; partitions as black boxes; interim file list of rtl/common and rtl/top; WNS is the estimate on clk_cfg"
place-1,lane_partition,placement,0.347,0.000,,,,238323,"outline 628.80 x 907.20 um; utilization 63.98 %; 73.9 um band under the SRAM strips; lclk WNS 0.923 ns"
place-2,lane_partition,placement,,,,,,237618,"outline 635.04 x 907.20 um; utilization 62.84 %; scan_shift WNS 6.111 ns; func figures not kept; band under the strips over 40 um"
place-3,lane_partition,placement,0.483,0.000,,,,238717,"outline 661.44 x 869.40 um; utilization 63.30 %; lclk WNS 0.923 ns; scan_shift scan_clk WNS 6.039 ns; 4 chains of 657/658 flops, 1 lockup latch; floorplan check passes"
