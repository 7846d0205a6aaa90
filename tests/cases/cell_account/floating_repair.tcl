read_db $::env(BREAK_SOURCE)
set block [[[ord::get_db] getChip] getBlock]

# a slew repair buffer whose input is left open
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] load_slew_floating_0]
puts "added [$buffer getName]"

write_db $::env(BREAK_DB)
