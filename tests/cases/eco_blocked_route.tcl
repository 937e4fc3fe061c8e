# Deliberate test input: a routed database on which the ECO cannot route cleanly, for the
# ECO stage only. It blocks Metal2 to Metal5 within 30 um of the macro input that misses
# the hold margin first, where the repair must put a hold cell and route its nets, so the
# stage must stop on the router's violations or an unrouted net:
#   make build/checks/faults/eco_blocked_route.odb FAULT_DATABASE=<the flow's 5_3_fillcell.odb>
# then run flow/eco.tcl on a work folder that holds the copy as its 5_3_fillcell.odb.

# Block the routing layers round the pin
set pin [[$block findInst u_rx_fifo.u_sram_high.u_macro] findITerm {A_DIN[28]}]
set box [$pin getBBox]
set reach [expr { 30 * [$block getDbUnitsPerMicron] }]
set technology [[$block getDb] getTech]
foreach name {Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$technology findLayer $name] [expr { [$box xMin] - $reach }] \
    [expr { [$box yMin] - $reach }] [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]
}
puts "eco_blocked_route: blocked Metal2 to Metal5 within 30 um of [$pin getName]"
