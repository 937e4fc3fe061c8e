# Scan flop swap

# Pair every flop of the kit with its scan twin
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gates {sg13g2_slgcp_1}

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 101 "The design has no scan_en port."
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Refuse registers that have no scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { ![$master isBlock] && [$master isSequential] && ![dict exists $scan_twin $name]
       && [lsearch -exact [dict values $scan_twin] $name] < 0
       && [lsearch -exact $clock_gates $name] < 0 } {
    utl::error FLW 102 "[$inst getName] is a $name, which has no scan twin."
  }
}

# Write the constraints out first: exceptions on a flop's pins are dropped
# with the flop, and reading them back puts them on its scan twin
set constraints [file join $::env(OBJECTS_DIR) scan_swap_constraints.sdc]
write_sdc $constraints

# Rebuild each flop as its scan twin under the same name, since odb swaps no
# master for one with more pins
set swapped 0
set new_nets 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $name] } {
    continue
  }
  set inst_name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set twin [$db findMaster [dict get $scan_twin $name]]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }

  # Hold each flop's own state in shift until the chains are stitched
  set q [$scan_flop findITerm Q]
  if { [$q getNet] == "NULL" } {
    set net [odb::dbNet_create $block "scan_q_$new_nets"]
    incr new_nets
    $q connect $net
  }
  [$scan_flop findITerm SCD] connect [$q getNet]
  [$scan_flop findITerm SCE] connect $scan_en_net
  incr swapped
}
puts "Scan swap: $swapped flops replaced by scan flops, $new_nets new Q nets"

# Restore the constraints on the rebuilt flops
read_sdc $constraints
