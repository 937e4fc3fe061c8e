# Deliberate test input: a spare cell left loose, for the functional ECO stage only. It
# adds an unconnected sg13g2_inv_1 in the suggested status on top of the trial patch's
# clock register. The stage locks placed start cells only, so its legalization moves the
# spare off the register, and the stage must stop on a moved start cell:
#   make build/checks/faults/function_eco_loose_spare.odb FAULT_DATABASE=<release 1.1's 6_final.odb>
# then run the stage on the copy with the trial patch (make function-eco-faults).

# Put the spare where the register stands
set register [$block findInst {u_merge.state_q[0]$_DFFE_PP0P_}]
set spare [odb::dbInst_create $block [[$block getDb] findMaster sg13g2_inv_1] function_eco_spare]
$spare setOrient [$register getOrient]
$spare setLocation {*}[$register getLocation]
$spare setPlacementStatus SUGGESTED
puts "function_eco_loose_spare: [$spare getName] left suggested on [$register getName]"
