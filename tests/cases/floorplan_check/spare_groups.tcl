read_db $::env(BREAK_SOURCE)
set block [[[ord::get_db] getChip] getBlock]

# every spare group but the first one removed with its tie nets, each released from dont_touch first
set cells {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match spare_g000_* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend cells $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && ![string match spare_g000_* [$net getName]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
}
foreach inst $cells {
  odb::dbInst_destroy $inst
}
puts "[llength $cells] spare cells removed"

write_db $::env(BREAK_DB)
