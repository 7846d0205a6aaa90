read_db $::env(BREAK_SOURCE)
set block [[[ord::get_db] getChip] getBlock]

# what a repair could do to spare cells: move a flop, resize a gate, and give an output a net. the gates are
# released from dont_touch first, which refuses both changes.
foreach name {spare_g000_nand2_0 spare_g000_inv_0} {
  [$block findInst $name] setDoNotTouch 0
}
set flop [$block findInst spare_g000_flop_0]
lassign [$flop getLocation] x y
$flop setPlacementStatus PLACED
$flop setLocation [expr {$x + 480}] $y
[$block findInst spare_g000_nand2_0] swapMaster [[ord::get_db] findMaster sg13g2_nand2_2]
[[$block findInst spare_g000_inv_0] findITerm Y] connect [odb::dbNet_create $block spare_taken_y]
puts "spare_g000_flop_0 moved, spare_g000_nand2_0 resized, spare_g000_inv_0/Y on a net"

write_db $::env(BREAK_DB)
