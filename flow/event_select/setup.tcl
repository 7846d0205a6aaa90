source flow/common/setup.tcl
source flow/common/scan.tcl

# hold uncertainty between clk_cfg and clk_core as the functional constraints set it, which the hold repair raises
# by its margin like every clock's own
set inter_clock_hold_uncertainty {clk_cfg clk_core 0.15 clk_core clk_cfg 0.15}

# partitions: one row along the south edge, R0, stepped by a whole number of supply strap pitches
set partition_master lane_partition
set partition_margin 4.80
set partition_gap 24.48
set strip_rows 6
set partition_core_inset [expr {3.78 / 2.0}]

# outline: the width follows from the partition row, the height from the top's placed area at 64.5 %. the veto
# logic, the spare groups and the timed resets take the placed area to about 994,000 um2, which need about
# 1,541,000 um2 of core outside the macros, or 362 rows at this width; the partitions' two more rows of release 1.6
# take two more
set row_height 3.78
set die_width 2964.96
set core_rows 364

# the core is half a row inside the die at the north and south edges, as in the partition, so that the partitions'
# rows continue the top's
set core_bottom [expr {$row_height / 2.0}]
set core_top [expr {$core_bottom + $core_rows * $row_height}]
set die_height [expr {$core_top + $core_bottom}]

# output buffer srams: R0 in two pairs along the north edge, pins facing south
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_pair_gap 5.76
set macro_halo_x 4.80
set macro_halo_y 3.78

# rows and tracks
set site CoreSite
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-TopMetal1

# pins
set lane_pin_layer Metal2
set north_pin_layers {Metal2 Metal4}
set north_pin_pitch 2.40
set north_pin_order {
  axil_awaddr* axil_awvalid axil_awready axil_wdata* axil_wstrb* axil_wvalid axil_wready
  axil_bresp* axil_bvalid axil_bready axil_araddr* axil_arvalid axil_arready axil_rdata* axil_rresp* axil_rvalid axil_rready
  clk_cfg rst_cfg_n clk_core rst_core_n scan_clk scan_mode scan_enable scan_in* scan_out*
  axis_tready axis_tvalid axis_tlast axis_tkeep* axis_tdata*
}
set host_link_width 130
set host_link_pin_layers {Metal3 Metal5}
set host_link_pin_pitch 1.26

# host link stages: columns at the west and east ends of the band, one row for every three bits
set host_link_columns 3
set host_link_column_pitch 18.72
set host_link_edge_space 19.20
set host_link_first {^u_host_link\.west_stage\\?\[([0-9]+)\\?\]}
set host_link_second {^u_host_link\.link_out\\?\[([0-9]+)\\?\]}

# timing modes of the flow
set top_modes {func scan_shift scan_capture}

# scan
set scan_chains 4
set scan_row_pitch 37.8
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi

# placement
set place_density 0.75

# spare cells: groups of the masters that the top's own netlist uses most, on a grid of tiles near this pitch,
# with a group in each quarter of the third of the tiles in which the control units' cells, found by their
# hierarchy prefixes, stand densest
set spare_mix {
  flop sg13g2_sdfrbpq_1 2
  clock_gate sg13g2_slgcp_1 1
  inv sg13g2_inv_1 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  aoi22 sg13g2_a22oi_1 1
  oai21 sg13g2_o21ai_1 1
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_2 1
  buf sg13g2_buf_4 1
}
set spare_pitch 240.0
set spare_units {u_cfg u_seq u_engine}
set spare_dense_share [expr {1 / 3.0}]
set spare_width 20.16
set spare_high_pins {RESET_B}
# the kit's liberty fanout limit
set spare_tie_fanout 8

# power grid: the TopMetal1 straps take the partition's width, pitch and offset from its abstract
set rail_width 0.44
set sram_strap_width 2.00
set sram_strap_pitch 11.24
set sram_strap_first 4.00

# derived positions: the partition row stands a whole number of rows up, so its rows, sites and tracks are the top's
set strip_height [expr {$strip_rows * $row_height}]

proc partition_x {index} {
  global partition_margin partition_gap partition_width
  return [expr {$partition_margin + $index * ($partition_width + $partition_gap)}]
}

# the band of top logic between the partition row and the srams
proc band_bounds {} {
  global strip_height partition_height core_top sram_height
  return [list [expr {$strip_height + $partition_height}] [expr {$core_top - $sram_height}]]
}

proc row_orient {y} {
  foreach row [[block] getRows] {
    if {[lindex [$row getOrigin] 1] == [database_units $y]} {
      return [$row getOrient]
    }
  }
  error "no row at y = $y"
}
