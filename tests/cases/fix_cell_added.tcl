# Deliberate test input: a fault script that the metal-only fix stage sources after its
# rewiring (FIX_FAULT_SCRIPT), which adds a fill cell beside the first taken spare. The stage
# must then fail on a cell added.
set spare [$block findInst [lindex [dict keys $fix_spares] 0]]
set master [$db findMaster sg13g2_fill_1]
set added [odb::dbInst_create $block $master fault_added_fill]
lassign [$spare getLocation] x y
$added setLocation $x [expr { $y + 2 * [[$spare getMaster] getHeight] }]
$added setPlacementStatus PLACED
puts "fix: fault script added fault_added_fill"
