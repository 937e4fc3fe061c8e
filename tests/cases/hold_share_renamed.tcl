# Deliberate test input: too many hold buffers, for the hold buffer share check only.
# It gives every buffer and inverter outside the clock tree the names that the hold
# repair uses. check-hold-share must fail on the copy:
#   make build/checks/faults/hold_share_renamed.odb FAULT_DATABASE=<a database after the clock tree>
#   make check-hold-share HOLD_DATABASE=build/checks/faults/hold_share_renamed.odb

# Rename the buffers and inverters
set renamed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] && ![string match clk* [$inst getName]]
       && [[$inst findITerm A] getNet] != "NULL" && [[[$inst findITerm A] getNet] getSigType] != "CLOCK" } {
    $inst rename hold[expr {900000 + $renamed}]
    incr renamed
  }
}
puts "hold_share_renamed: $renamed buffers and inverters renamed"
