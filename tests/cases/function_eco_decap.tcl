# Deliberate test input: a decap cell among the fill, for the functional ECO stage only.
# It replaces fill cells next to the trial patch's clock register by an sg13g2_decap_4,
# a spacer of the kit like the fill cells, which the stage's fill removal takes out with
# the fill, so the stage must stop on a removed start cell:
#   make build/checks/faults/function_eco_decap.odb FAULT_DATABASE=<release 1.1's 6_final.odb>
# then run the stage on the copy with the trial patch (make function-eco-faults).

# Find a run of fill cells in one row, nearest the register, wide enough for the decap
set decap [[$block getDb] findMaster sg13g2_decap_4]
set anchor [[$block findInst {u_merge.state_q[0]$_DFFE_PP0P_}] getLocation]
set fill {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in {sg13g2_fill_1 sg13g2_fill_2} } {
    lassign [$inst getLocation] x y
    if { abs($y - [lindex $anchor 1]) < 20000 && abs($x - [lindex $anchor 0]) < 40000 } {
      lappend fill [list $y $x $inst]
    }
  }
}
set best {}
set run {}
foreach item [lsort -integer -index 1 [lsort -integer -index 0 $fill]] {
  lassign $item y x inst
  set last [lindex $run end]
  if { $last ne "" && [lindex $last 0] == $y && [[[lindex $last 2] getBBox] xMax] == $x } {
    lappend run $item
  } else {
    set run [list $item]
  }
  set width [expr { [[[lindex $run end 2] getBBox] xMax] - [lindex $run 0 1] }]
  if { $width >= [$decap getWidth] } {
    set distance [expr { abs([lindex $run 0 1] - [lindex $anchor 0]) + abs($y - [lindex $anchor 1]) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance $run]
    }
    set run {}
  }
}

# Put the decap in place of the run
set run [lindex $best 1]
lassign [lindex $run 0] y x first
set orient [$first getOrient]
foreach item $run {
  odb::dbInst_destroy [lindex $item 2]
}
set inst [odb::dbInst_create $block $decap function_eco_decap]
$inst setOrient $orient
$inst setLocation $x $y
$inst setPlacementStatus PLACED
puts "function_eco_decap: [llength $run] fill cells replaced by [$inst getName] at ($x, $y)"
