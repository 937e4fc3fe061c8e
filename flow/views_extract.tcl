# Abstract and netlist

set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DATABASE)

# Write the abstract, with each routing layer blocked over the whole outline
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)
puts "views: wrote $::env(VIEWS_ABSTRACT)"

# Write the netlist without fill cells. The antenna diodes stay, since the parasitics name their pins.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] eq "CORE_SPACER" } {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $views/mce.v
puts "views: wrote $views/mce.v without [join $fillers {, }]"
