# SPEF corner scaling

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
  return $scaled
}
