# Parasitics of every corner

set views $::env(VIEWS_DIR)
source [file join [file dirname [info script]] spef_scale.tcl]

# Read the final layout from its DEF with the technology and cell LEF, as sign-off does. The
# routed database holds the layout tool's estimate resistances, a tenth of the kit's on every via.
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# Set every cut layer's resistance before extracting
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
foreach {layer ohms} $cuts {
  set cut [$tech findLayer $layer]
  if { $cut eq "NULL" } {
    puts "views: FAIL the technology has no cut layer $layer"
    exit 1
  }
  $cut setResistance $ohms
}
puts "views: cut resistances [join [lmap {layer ohms} $cuts { format "%s %s" $layer $ohms }] {, }] ohm"

# Extract the typical corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
write_spef $views/mce_typ_1p20V_25C.spef
puts "views: extracted $views/mce_typ_1p20V_25C.spef"

# The kit's extraction rules hold one nominal model. Take the slow and fast corners as
# its capacitance times 1.12 and 0.88, the max and min RC that sign-off times with.
foreach {corner factor} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
  set scaled [scale_capacitance $views/mce_typ_1p20V_25C.spef $views/mce_$corner.spef $factor]
  puts "views: wrote $views/mce_$corner.spef, $scaled capacitances times $factor"
}
