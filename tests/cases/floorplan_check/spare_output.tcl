read_db $::env(BREAK_SOURCE)
set block [[[ord::get_db] getChip] getBlock]

# the first spare flop's output taken into use on a net of its own
set flop [$block findInst spare_g000_flop_0]
set net [odb::dbNet_create $block spare_taken_q]
[$flop findITerm Q] connect $net
puts "[$flop getName]/Q now drives [$net getName]"

write_db $::env(BREAK_DB)
