set level $::env(VIEW_LEVEL)
set_thread_count $::env(FLOW_THREADS)
read_db $::env(VIEW_DB)

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

# spare cells by group, each named spare_<group>_<cell>
set groups [dict create]
foreach inst [[block] getInsts] {
  if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {![dict size $groups]} {
  puts "FAIL spare list: no spare cells in $::env(VIEW_DB)"
  exit 1
}

# one line a group: its box in um and its cells with their masters, for a later fix in the metal layers
set handle [open $::env(VIEW_OUT).new w]
puts $handle [join {group x0_um y0_um x1_um y1_um cells} "\t"]
foreach group [lsort [dict keys $groups]] {
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $group]]
  set xs {}
  set ys {}
  set cells {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    lappend cells "[$inst getName]=[[$inst getMaster] getName]"
  }
  puts $handle [join [list $group \
    [format %.2f [microns [tcl::mathfunc::min {*}$xs]]] [format %.2f [microns [tcl::mathfunc::min {*}$ys]]] \
    [format %.2f [microns [tcl::mathfunc::max {*}$xs]]] [format %.2f [microns [tcl::mathfunc::max {*}$ys]]] \
    [join $cells " "]] "\t"]
}
close $handle
file rename -force $::env(VIEW_OUT).new $::env(VIEW_OUT)
puts "spare list: [dict size $groups] groups of $level in $::env(VIEW_OUT)"
