# Deliberate test input: release 1.3's final database with Metal2 to Metal5 blocked over spare
# group g040 of flow/spares_120.txt, for the spare stage only:
#   make build/checks/faults/spare_blocked_route.odb FAULT_DATABASE=<release 1.3's 6_final.odb>
# then the stage on a start folder that holds the copy, which must stop on the router's
# violations or an unrouted hold net.

# Block the routing layers over the group's cells
set box ""
set channel [open [file join [file dirname [info script]] .. .. flow spares_120.txt]]
while { [gets $channel line] >= 0 } {
  if { [lindex $line 0] eq "cell" && [lindex $line 6] eq "g040" } {
    set x [lindex $line 3]
    set y [lindex $line 4]
    if { $box eq "" } {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr { min($x0, $x) }] [expr { min($y0, $y) }] [expr { max($x1, $x + 20000) }] [expr { max($y1, $y + 3780) }]]
  }
}
close $channel
if { $box eq "" } {
  error "no cell of group g040 in flow/spares_120.txt"
}
set technology [[$block getDb] getTech]
foreach name {Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [$technology findLayer $name] {*}$box
}
puts "spare_blocked_route: blocked Metal2 to Metal5 over group g040, box $box"
