# Deliberate test input: a release 1.6 database whose fix flop has its clock pin taken off its
# leaf and put back on a hold net of its group, for the clock check:
#   make build/checks/faults/fix_flop_off_leaf.odb FAULT_DATABASE=<a release 1.6 6_final.odb>
# then make check-clocks on the copy with the fix file, which must fail on a taken flop that
# is not clocked as a register.
set flop ""
foreach inst [$block getInsts] {
  if { [regexp {^spare_g[0-9]+_sdfrbpq_1_0$} [$inst getName]] } {
    set net [[$inst findITerm CLK] getNet]
    if { $net ne "NULL" && [string match clknet_* [$net getName]] } {
      set flop $inst
    }
  }
}
if { $flop eq "" } {
  error "no spare flop on a clock leaf"
}
set hold [[$flop findITerm SCE] getNet]
if { $hold eq "NULL" } {
  error "the flop [$flop getName] has no hold net on SCE"
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $hold
puts "fix_flop_off_leaf: [$flop getName]/CLK on [$hold getName]"
