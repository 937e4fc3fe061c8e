# Run a sequence of steps

if { [llength $argv] < 2 } {
  puts "run_steps: usage: run_steps.tcl NAME LABEL=COMMAND..."
  exit 1
}
set steps [lassign $argv name]
set passed {}
set failed {}
set start [clock seconds]

# Run every step, even after a failure, so that each one's result is seen
foreach step $steps {
  if { ![regexp {^([a-z0-9-]+)=(.+)$} $step -> label command] } {
    puts "$name: FAIL cannot read the step '$step'"
    exit 1
  }
  puts "$name: step $label: $command"
  flush stdout
  set step_start [clock seconds]
  set status 0
  if { [catch {open "|[list bash -c $command 2>@1]" r} channel] } {
    set status 127
  } else {
    while { [gets $channel line] >= 0 } {
      puts $line
      flush stdout
    }
    if { [catch {close $channel} message options] } {
      set code [dict get $options -errorcode]
      set status [expr {[lindex $code 0] == "CHILDSTATUS" ? [lindex $code 2] : 1}]
    }
  }
  set seconds [expr {[clock seconds] - $step_start}]
  if { $status == 0 } {
    lappend passed $label
    puts "$name: PASS $label in $seconds s"
  } else {
    lappend failed $label
    puts "$name: FAIL $label, exit $status, in $seconds s"
  }
  flush stdout
}

# Close with the count over all steps
puts "$name: [expr {[clock seconds] - $start}] s; failed: [expr {$failed == {} ? "none" : [join $failed {, }]}]"
puts "[llength $passed] passed, [llength $failed] failed"
exit [expr {$failed != {}}]
