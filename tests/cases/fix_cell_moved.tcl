# Deliberate test input: a fault script that the metal-only fix stage sources after its
# rewiring (FIX_FAULT_SCRIPT), which moves the first taken spare by one site. The stage must
# then fail on a cell moved.
set spare [$block findInst [lindex [dict keys $fix_spares] 0]]
lassign [$spare getLocation] x y
$spare setLocation [expr { $x + 480 }] $y
puts "fix: fault script moved [$spare getName] by one site"
