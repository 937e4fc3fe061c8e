# Deliberate test input: a wrong gate, for the equivalence check of the placed netlist only.
# It turns the first sg13g2_nand2_1, by name, into an sg13g2_nor2_1 with the same pins. equivalence-placed must fail on the copy:
#   make build/checks/faults/placed_gate_swap.odb
#   make equivalence-placed PLACED_DATABASE=build/checks/faults/placed_gate_swap.odb

# Pick the gate
set names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "sg13g2_nand2_1" } {
    lappend names [$inst getName]
  }
}
set inst [$block findInst [lindex [lsort $names] 0]]

# Swap its cell
$inst swapMaster [[ord::get_db] findMaster sg13g2_nor2_1]
puts "placed_gate_swap: [$inst getName] is now an sg13g2_nor2_1"
