# Deliberate test input: a release 1.5 database with one spare flop's clock pin taken off its
# hold net and put on a leaf net of core_clk, for the clock check:
#   make build/checks/faults/spare_flop_on_leaf.odb FAULT_DATABASE=<a release 1.5 6_final.odb>
# then make check-clocks on the copy, which must fail on a spare flop on a clock.

# Find the spare flop and the nearest leaf net of a register
set flop [$block findInst spare_g040_sdfrbpq_1_0]
if { $flop eq "NULL" } {
  error "no spare flop spare_g040_sdfrbpq_1_0"
}
set clock [$flop findITerm CLK]
lassign [$flop getLocation] fx fy
set best ""
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr { abs($x - $fx) + abs($y - $fy) }]
  if { $best eq "" || $distance < [lindex $best 0] } {
    set best [list $distance $net]
  }
}

# Move the clock pin onto that leaf
$flop setDoNotTouch 0
$clock disconnect
$clock connect [lindex $best 1]
puts "spare_flop_on_leaf: [$flop getName]/CLK on [[lindex $best 1] getName]"
