# Netlist of a layout database

foreach variable {NETLIST_DATABASE NETLIST_FILE} {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    puts "write_netlist: FAIL $variable is not set"
    exit 1
  }
}
if { ![file readable $::env(NETLIST_DATABASE)] } {
  puts "write_netlist: FAIL cannot read $::env(NETLIST_DATABASE)"
  exit 1
}
read_db $::env(NETLIST_DATABASE)
set block [ord::get_db_block]

# Take off the ports that the comparison leaves out
set removed 0
if { [info exists ::env(NETLIST_REMOVE_PORTS)] } {
  foreach pattern $::env(NETLIST_REMOVE_PORTS) {
    foreach bterm [$block getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
        incr removed
      }
    }
  }
  if { $removed == 0 } {
    puts "write_netlist: FAIL no port matches $::env(NETLIST_REMOVE_PORTS)"
    exit 1
  }
}

file mkdir [file dirname $::env(NETLIST_FILE)]
write_verilog $::env(NETLIST_FILE)
puts "write_netlist: wrote $::env(NETLIST_FILE) from $::env(NETLIST_DATABASE), [llength [$block getInsts]] cells, $removed ports taken off"
