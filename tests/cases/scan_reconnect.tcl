# Deliberate test input: a broken scan chain, for the scan shift check only.
# It takes the scan input of the 300th flop of chain 3 off its chain and puts it on
# the net that feeds the 100th flop of chain 5, so chain 3 loses 299 flops and
# gains 100 of chain 5. check-scan must fail on the copy:
#   make build/checks/faults/scan_reconnect.odb
#   make check-scan SCAN_DATABASE=build/checks/faults/scan_reconnect.odb

# Find both flops in the stitch report
set file [open $::env(SCAN_CHAINS)]
set position {}
while { [gets $file line] >= 0 } {
  lassign $line chain name
  dict incr position $chain
  if { $chain == 3 && [dict get $position 3] == 300 } {
    set moved [$block findInst $name]
  }
  if { $chain == 5 && [dict get $position 5] == 100 } {
    set source [$block findInst $name]
  }
}
close $file

# Reconnect the scan input
set net [[$source findITerm SCD] getNet]
set pin [$moved findITerm SCD]
$pin disconnect
$pin connect $net
puts "scan_reconnect: [$moved getName]/SCD moved onto [$net getName]"
