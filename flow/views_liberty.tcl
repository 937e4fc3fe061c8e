# Liberty of one corner

# List the Liberty files of a corner, one for each library that VIEWS_LIBRARIES names. The
# macros' fast view is at -55 C where the cells' is at -40 C, so a file is found by process
# and voltage, and must be the only one there.
proc corner_liberty { corner } {
  lassign [split $corner _] process voltage
  set files {}
  foreach library $::env(VIEWS_LIBRARIES) {
    set found [glob -nocomplain ${library}_${process}_${voltage}_*.lib]
    if { [llength $found] != 1 } {
      puts "views: FAIL [llength $found] Liberty files of [file tail $library] at $corner: $found"
      exit 1
    }
    lappend files [lindex $found 0]
  }
  puts "views: $corner reads [join $files {, }]"
  return $files
}
