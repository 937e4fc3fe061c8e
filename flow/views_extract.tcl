# Parasitics, abstract and netlist

set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DATABASE)

# Extract the typical corner
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $views/mce_typ_1p20V_25C.spef
puts "views: extracted $views/mce_typ_1p20V_25C.spef"

# Copy a SPEF file with every ground and coupling capacitance scaled
proc scale_capacitance { source target factor } {
  set input [open $source]
  set output [open $target w]
  set in_capacitance 0
  set scaled 0
  while { [gets $input line] >= 0 } {
    if { [string index $line 0] eq "*" } {
      set fields [split $line]
      set keyword [lindex $fields 0]
      set in_capacitance [expr { $keyword eq "*CAP" }]
      if { $keyword eq "*D_NET" } {
        lset fields 2 [format %.6g [expr { [lindex $fields 2] * $factor }]]
        set line [join $fields]
      }
    } elseif { $in_capacitance && $line ne "" } {
      set fields [split $line]
      lset fields end [format %.6g [expr { [lindex $fields end] * $factor }]]
      set line [join $fields]
      incr scaled
    }
    puts $output $line
  }
  close $input
  close $output
  puts "views: wrote $target, $scaled capacitances times $factor"
}

# The kit's extraction rules hold one nominal model. Take the slow and fast corners as
# its capacitance times 1.12 and 0.88, the max and min RC that sign-off times with.
scale_capacitance $views/mce_typ_1p20V_25C.spef $views/mce_slow_1p08V_125C.spef 1.12
scale_capacitance $views/mce_typ_1p20V_25C.spef $views/mce_fast_1p32V_m40C.spef 0.88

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
