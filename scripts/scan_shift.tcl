# Scan shift simulation

source [file join [file dirname [info script]] simulation.tcl]

set chain_count 8
if { [llength $argv] != 3 } {
  puts "scan_shift: FAIL usage: scan_shift.tcl NETLIST CHAIN_REPORT FOLDER"
  exit 1
}
lassign $argv netlist report folder

# Count each chain's flops in the stitch report
if { ![file readable $report] } {
  puts "scan_shift: FAIL cannot read the chain report $report"
  exit 1
}
set file [open $report]
set line_number 0
while { [gets $file line] >= 0 } {
  incr line_number
  if { ![regexp {^([0-9]+) (\S+)$} $line -> chain flop] || $chain >= $chain_count } {
    puts "scan_shift: FAIL $report line $line_number: cannot read '$line'"
    exit 1
  }
  dict incr lengths $chain
}
close $file
set plusargs {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { ![dict exists $lengths $chain] } {
    puts "scan_shift: FAIL chain $chain is missing from $report"
    exit 1
  }
  lappend plusargs "+chain_length_$chain=[dict get $lengths $chain]"
}
puts "scan_shift: chain lengths from $report: [dict values [lsort -stride 2 -integer -index 0 $lengths]]"

# Shift the pattern through the netlist
set log_file [simulate scan_shift $folder [list $netlist tests/scan_shift_tb.sv] $plusargs]

# Check that the bench judged all eight chains
set file [open $log_file]
set judged [regexp -all -line {^scan_shift: PASS chain [0-9]+:} [read $file]]
close $file
if { $judged != $chain_count } {
  puts "scan_shift: FAIL the bench judged $judged chains, not $chain_count"
  exit 1
}
puts "scan_shift: PASS $netlist shifts 0011 through all $chain_count chains"
