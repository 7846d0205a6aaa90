source flow/common/setup.tcl
source flow/common/scan.tcl

# outline at about 62.4 % utilization with the spare groups and the lane's synchronous clear: 1,501 sites by 214
# rows, with half a row between core and die at the north and south edges, so the via pads of the edge rails stay
# inside the die
set row_height 3.78
set core_rows 214
set core_inset [expr {$row_height / 2.0}]
set die_width 720.48
set die_height [expr {$core_rows * $row_height + 2 * $core_inset}]

# bank srams turned in one row across the middle, above a south band of 53 rows; west to east their lower left
# corners stand at these sites, each pin edge facing one of the two logic columns. the two at the centre stand
# 3.14 um apart, since their wells closer than 1.8 um break the kit's rule NW.b1.
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_halo 5.0
set sram_first_row 53
set sram_columns {
  {0 R90}
  {500 MXR90}
  {754 R90}
  {1253 MXR90}
}

# rows and tracks
set site CoreSite
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5

# pins: lane port on the south edge, with one column of capture flops above each pin
set lane_columns {
  lane_data[0] lane_data[1] lane_data[2] lane_data[3] lane_data[4] lane_data[5] lane_data[6] lane_data[7]
  lclk
  lane_data[8] lane_data[9] lane_data[10] lane_data[11] lane_data[12] lane_data[13] lane_data[14] lane_data[15]
  lane_frame
}
set lane_pin_layer Metal2
set north_pin_layers {Metal2 Metal4}
set north_pin_pitch 1.20
set north_pin_order {
  clk_core rst_core_n scan_clk scan_mode scan_enable scan_in* scan_out*
  cfg_lane_enable seq_beats_* seq_copy_* seq_release_*
  slice_close_* slice_valid slice_kind slice_last slice_data*
  stat_idle_words* stat_frame_errors* stat_fifo_drops* stat_lost_eos* stat_region_drops* stat_slot_drops* stat_nohalf_drops*
}

# timing modes of the flow
set partition_modes {func scan_shift}

# scan
set scan_chains 4
set scan_row_pitch 18.9
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi

# placement
set place_density 0.67
# the share of each band's sites that global placement may fill, in percent: at the target of 0.67 a band then
# holds at most 0.63 of its area, three points over the 60 % of its cells over the free area, and the columns the rest
set band_max_density 96

# spare cells: groups of the masters that the partition's own netlist uses most, on a grid of tiles near this pitch,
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
  mux2 sg13g2_mux2_1 1
  buf sg13g2_buf_4 1
}
set spare_pitch 220.0
set spare_units {u_sorter u_bank}
set spare_dense_share [expr {1 / 3.0}]
set spare_width 20.16
set spare_high_pins {RESET_B}
# the kit's liberty fanout limit
set spare_tie_fanout 8

# power grid
set rail_width 0.44
set strap_width 2.20
set strap_pitch 46.56
set strap_offset 12.00
set sram_strap_width 1.00
set sram_strap_pair_pitch 11.24
set sram_strap_first 5.165

# lane columns are centred on the die, one pitch wide each
set lane_column_pitch 17.76
proc lane_column_centre {index} {
  global die_width lane_columns lane_column_pitch
  set span [expr {[llength $lane_columns] * $lane_column_pitch}]
  set first [expr {($die_width - $span) / 2.0 + $lane_column_pitch / 2.0}]
  return [expr {round(($first + $index * $lane_column_pitch) / 0.48) * 0.48 + 0.24}]
}
