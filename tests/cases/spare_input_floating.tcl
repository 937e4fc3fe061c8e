# Deliberate test input: a release 1.5 database with one spare input taken off its hold net,
# for the floorplan check's spare part:
#   make build/checks/faults/spare_input_floating.odb FAULT_DATABASE=<a release 1.5 6_final.odb>
# which also writes the copy's DEF beside it, then the floorplan check on that DEF, which must
# fail on a spare input that no tie cell holds.

# Take the input off its net
set spare [$block findInst spare_g040_nand2_2_0]
if { $spare eq "NULL" } {
  error "no spare spare_g040_nand2_2_0"
}
$spare setDoNotTouch 0
[$spare findITerm B] disconnect
write_def [file rootname $::env(CHANGE_OUTPUT)].def
puts "spare_input_floating: [$spare getName]/B off its hold net, DEF [file rootname $::env(CHANGE_OUTPUT)].def"
