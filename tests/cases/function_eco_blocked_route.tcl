# Deliberate test input: a routed database on which the functional ECO cannot route, for
# the functional ECO stage only. It blocks Metal2 to Metal5 within 20 um of the trial
# patch's clock register, where the trial's gates and registers are placed, so the stage
# must stop on the router's violations or an unrouted net:
#   make build/checks/faults/function_eco_blocked_route.odb FAULT_DATABASE=<release 1.1's 6_final.odb>
# then run the stage on the copy with the trial patch (make function-eco-faults).

# Block the routing layers round the register
set box [[$block findInst {u_merge.state_q[0]$_DFFE_PP0P_}] getBBox]
set reach [expr { 20 * [$block getDbUnitsPerMicron] }]
set technology [[$block getDb] getTech]
foreach name {Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$technology findLayer $name] [expr { [$box xMin] - $reach }] \
    [expr { [$box yMin] - $reach }] [expr { [$box xMax] + $reach }] [expr { [$box yMax] + $reach }]
}
puts "function_eco_blocked_route: blocked Metal2 to Metal5 within 20 um of u_merge.state_q\[0\]\$_DFFE_PP0P_"
