# the first two-input and gate of the netlist becomes an or gate
!changed && $1 == "sg13g2_and2_1" {
  sub(/sg13g2_and2_1/, "sg13g2_or2_1")
  changed = 1
}
{
  print
}
