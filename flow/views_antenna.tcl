# Cell pins on the block's pin nets

read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]

# List every cell pin that each signal pin's net reaches
set table [open $::env(VIEWS_ANTENNA) w]
set pins 0
set cell_pins 0
foreach term [$block getBTerms] {
  if { [$term getSigType] in {POWER GROUND} } continue
  set net [$term getNet]
  set iterms [expr { $net eq "NULL" ? {} : [$net getITerms] }]
  if { ![llength $iterms] } {
    puts $table "[$term getName]\t[$term getIoType]\t-\t-\t-"
  }
  foreach iterm $iterms {
    set mterm [$iterm getMTerm]
    puts $table "[$term getName]\t[$term getIoType]\t[[$mterm getMaster] getName]\t[$mterm getName]\t[$iterm getIoType]"
    incr cell_pins
  }
  incr pins
}
close $table
puts "views: $cell_pins cell pins on the nets of $pins signal pins written to $::env(VIEWS_ANTENNA)"
