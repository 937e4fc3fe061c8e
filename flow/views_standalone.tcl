# Read-back of the hand-off constraints, as the chip loads them

set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set sdc $::env(VIEWS_HANDOFF_SDC)
source [file join [file dirname [info script]] views_liberty.tcl]

# Read the Liberty of this corner, and nothing of the project but the views
foreach file [corner_liberty $corner] {
  read_liberty $file
}
read_verilog $views/mce.v
link_design mce
read_spef $views/mce_$corner.spef

# Read the constraints. A line that matches nothing is only a warning in the timer, so every
# warning fails here.
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } error]
set messages [sta::redirect_string_end]
if { $failed } {
  puts "views: FAIL [file tail $sdc]: $error"
  exit 1
}
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
foreach warning $warnings {
  puts "views: FAIL [file tail $sdc]: $warning"
}
if { [llength $warnings] } {
  exit 1
}
puts "views: $corner, $mode: read [file tail $sdc] without a warning"

# Report the clock arrival at each reference register
set file [open $sdc]
set text [read $file]
close $file
set references [lsort -unique [regexp -all -inline {\-clock \S+ -reference_pin \[get_pins \{[^\}]+\}\]} $text]]
if { ![llength $references] } {
  puts "views: FAIL [file tail $sdc] names no reference register"
  exit 1
}
set table [open $::env(VIEWS_PORTS) w]
foreach reference $references {
  regexp {\-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $reference -> clock name
  set pin [get_pins $name]
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set arrival [sta::redirect_string_end]
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late] } {
    puts "views: FAIL no rising arrival of $clock at $name"
    exit 1
  }
  set middle [expr { ($early + $late) / 2 }]
  puts $table "arrival\t$clock\t$middle\t$name"
  puts [format "views: %s, %s: %s reaches its reference register at %.3f ns" $corner $mode $clock $middle]
}

# Write the worst setup and hold slack through every port that is not a clock source
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
puts $table "worst\tdesign\t[sta::worst_slack -max]\t[sta::worst_slack -min]"
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if { $name in $clock_ports } continue
  puts $table "port\t$name\t[get_property $port slack_max]\t[get_property $port slack_min]"
  incr count
}
close $table
puts [format "views: %s, %s: worst setup slack %.3f ns, worst hold slack %.3f ns, %d ports written to %s" \
  $corner $mode [sta::worst_slack -max] [sta::worst_slack -min] $count $::env(VIEWS_PORTS)]

# Write the worst paths, which the comparison with sign-off reports
source [file join [file dirname [info script]] views_worst.tcl]
write_worst_paths $::env(VIEWS_WORST) "$corner, $mode, hand-off constraints"
