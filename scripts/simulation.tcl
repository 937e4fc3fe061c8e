# Simulation run for the project's checks

# Write a file list, run the simulator on it and judge the bench's own verdict
#
# The bench prints lines that begin with its name. The run passes only when the
# simulator exits with 0, no such line says FAIL and the last one says PASS.
proc simulate { name folder files plusargs } {
  foreach variable {SIMULATOR CELL_MODELS} {
    if { ![info exists ::env($variable)] || $::env($variable) == "" } {
      puts "$name: FAIL $variable is not set"
      exit 1
    }
  }
  set sources [concat $::env(CELL_MODELS) $files]
  foreach file $sources {
    if { ![file readable $file] } {
      puts "$name: FAIL cannot read $file"
      exit 1
    }
  }
  file mkdir $folder
  set list_file [file join $folder $name.f]
  set out [open $list_file w]
  puts $out [join [concat $sources $plusargs] "\n"]
  close $out

  set log_file [file join $folder $name.log]
  set log [open $log_file w]
  puts "$name: running the simulator on $list_file, log $log_file"
  if { [catch {open "|[concat $::env(SIMULATOR) [list $list_file]] 2>@1" r} channel] } {
    puts "$name: FAIL the simulator does not start: $channel"
    exit 1
  }
  set verdict ""
  set failed 0
  while { [gets $channel line] >= 0 } {
    puts $log $line
    if { [string match "$name: *" $line] } {
      puts $line
      flush stdout
      set verdict $line
      if { [string match "$name: FAIL*" $line] } {
        set failed 1
      }
    }
  }
  set status 0
  if { [catch {close $channel} message options] } {
    set code [dict get $options -errorcode]
    set status [expr {[lindex $code 0] == "CHILDSTATUS" ? [lindex $code 2] : 1}]
  }
  close $log
  if { $status != 0 || $failed || ![string match "$name: PASS*" $verdict] } {
    puts "$name: FAIL simulator exit $status, last verdict '$verdict'; see $log_file"
    exit 1
  }
  return $log_file
}
