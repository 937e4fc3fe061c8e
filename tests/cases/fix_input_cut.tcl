# Deliberate test input: a release 1.6 database with one input of a spare that the fix takes
# cut from its net, for the floorplan check's spare part:
#   make build/checks/faults/fix_input_cut.odb FAULT_DATABASE=<a release 1.6 6_final.odb>
# which also writes the copy's DEF beside it, then the floorplan check on that DEF with the
# fix file, which must fail on a taken spare's input that nothing drives.
set spare ""
foreach inst [$block getInsts] {
  if { [regexp {^spare_g[0-9]+_xor2_1_0$} [$inst getName]] } {
    set net [[$inst findITerm X] getNet]
    if { $net ne "NULL" && [string match fix_* [$net getName]] } {
      set spare $inst
    }
  }
}
if { $spare eq "" } {
  error "no taken spare xor2 on a fix net"
}
[$spare findITerm B] disconnect
write_def [file rootname $::env(CHANGE_OUTPUT)].def
puts "fix_input_cut: [$spare getName]/B off its net, DEF [file rootname $::env(CHANGE_OUTPUT)].def"
