# Whole-band bench run

if { [llength $argv] < 2 } {
  puts "bench-band: FAIL usage: bench_band.tcl LOG COMMAND..."
  exit 1
}
set log_file [lindex $argv 0]
set command [lrange $argv 1 end]
set required {
  band_sectors band_sector_chan_cycles_mean band_sector_chan_cycles_worst band_groups
  band_window_extents band_extents_merged band_last_window_index band_extents_retired
  band_extents_left band_passes commit_visible_cycles
}

# Run the bench and keep its log
set start [clock seconds]
puts "bench-band: running $command"
puts "bench-band: log $log_file"
flush stdout
set log [open $log_file w]
fconfigure $log -buffering line
if { [catch {open "|$command 2>@1" r} channel] } {
  puts "bench-band: FAIL the bench does not start: $channel"
  exit 1
}
set verdict ""
set errors 0
set last_lines {}
array set figures {}
while { [gets $channel line] >= 0 } {
  puts $log $line

  # Show progress, errors and figures as they come
  if { [regexp {^[0-9.]+ ns band: } $line] || [string match "ERROR:*" $line] || [string match "FIGURE *" $line] } {
    puts $line
    flush stdout
  }
  if { [string match "ERROR:*" $line] } {
    incr errors
  }
  if { [regexp {^FIGURE (\S+) (\S+)$} $line -> name value] } {
    set figures($name) $value
  }
  if { $line == "BENCH PASS" || $line == "BENCH FAIL" } {
    set verdict $line
  }
  if { [regexp {^[0-9.]+ ns band: } $line] } {
    lappend last_lines $line
    if { [llength $last_lines] > 3 } {
      set last_lines [lrange $last_lines end-2 end]
    }
  }
}
set status 0
if { [catch {close $channel} message options] } {
  set code [dict get $options -errorcode]
  set status [expr {[lindex $code 0] == "CHILDSTATUS" ? [lindex $code 2] : 1}]
}
close $log
set wall [expr {[clock seconds] - $start}]

# Judge the run
set faults {}
if { $status != 0 } {
  lappend faults "the bench exited with status $status"
}
if { $errors > 0 } {
  lappend faults "$errors error lines"
}
if { $verdict != "BENCH PASS" } {
  lappend faults [expr {$verdict == "" ? "no verdict line" : "verdict $verdict"}]
}
foreach name $required {
  if { ![info exists figures($name)] } {
    lappend faults "no figure $name"
  }
}
if { [info exists figures(band_sectors)] && $figures(band_sectors) != 65536 } {
  lappend faults "$figures(band_sectors) sectors rewritten, not 65536"
}
if { [llength $last_lines] > 0 } {
  regexp {^([0-9.]+) ns} [lindex $last_lines end] -> simulated
  puts [format "bench-band: simulated %.3f ms in %d s of wall time" [expr {$simulated / 1.0e6}] $wall]
}
if { [llength $faults] > 0 } {
  puts "bench-band: FAIL [join $faults {, }]"
  exit 1
}
puts "bench-band: PASS"
