# Deliberate test input: a routed net left open, for the ECO stage only. It takes the
# wires and the route guides off one signal net that the repair does not touch, so the
# stage must stop at its first extraction, which refuses an open net:
#   make build/checks/faults/eco_unrouted_net.odb FAULT_DATABASE=<the flow's 5_3_fillcell.odb>
# then run flow/eco.tcl on a work folder that holds the copy as its 5_3_fillcell.odb.
# The failure runs of the functional ECO stage apply it to release 1.1's final database,
# where the stage must stop on the start database's unrouted net.

# Open the first routed signal net of the merge datapath
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"
       || [$net getITermCount] < 2 || ![string match u_merge.* [$net getName]] } {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  puts "eco_unrouted_net: took the wires and guides off [$net getName]"
  break
}
