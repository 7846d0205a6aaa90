read_db $::env(BREAK_SOURCE)
set block [[[ord::get_db] getChip] getBlock]

# the first spare flop's clock pin moved from its tie net, which is kept from repair, onto the clock net of a
# chained flop
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    break
  }
}
set pin [[$block findInst spare_g000_flop_0] findITerm CLK]
set tie [$pin getNet]
$tie setDoNotTouch 0
$pin disconnect
$tie setDoNotTouch 1
$pin connect $clock
puts "spare_g000_flop_0/CLK now on [$clock getName]"

write_db $::env(BREAK_DB)
