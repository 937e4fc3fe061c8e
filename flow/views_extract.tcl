# Parasitics, abstract and netlist

set views $::env(VIEWS_DIR)
source [file join [file dirname [info script]] spef_scale.tcl]
read_db $::env(VIEWS_DATABASE)

# Extract the typical corner
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $views/mce_typ_1p20V_25C.spef
puts "views: extracted $views/mce_typ_1p20V_25C.spef"

# The kit's extraction rules hold one nominal model. Take the slow and fast corners as
# its capacitance times 1.12 and 0.88, the max and min RC that sign-off times with.
foreach {corner factor} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
  set scaled [scale_capacitance $views/mce_typ_1p20V_25C.spef $views/mce_$corner.spef $factor]
  puts "views: wrote $views/mce_$corner.spef, $scaled capacitances times $factor"
}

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
