# Release checksums

if { [llength $argv] != 2 } {
  puts "release_checksums: FAIL usage: release_checksums.tcl TABLE RESULTS_FOLDER"
  exit 1
}
lassign $argv table folder
if { [catch { open $table } channel] } {
  puts "release_checksums: FAIL cannot read $table"
  exit 1
}

# Compare each layout's checksum with the table's
set failed 0
set checked 0
while { [gets $channel line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  if { ![regexp {^(\S+)\s+(\S+)\s+([0-9a-f]{12})$} $line -> release path recorded] } {
    puts "release_checksums: FAIL cannot read the line '$line'"
    incr failed
    continue
  }
  incr checked
  set file [file join $folder $path]
  if { ![file readable $file] } {
    puts "release_checksums: FAIL release $release: no $file"
    incr failed
    continue
  }
  set built [string range [lindex [exec sha256sum $file] 0] 0 11]
  if { $built ne $recorded } {
    puts "release_checksums: FAIL release $release: $path is $built, recorded $recorded"
    incr failed
  } else {
    puts "release_checksums: PASS release $release: $path is $built"
  }
}
close $channel
if { $checked == 0 } {
  puts "release_checksums: FAIL $table lists no layout"
  exit 1
}
puts "release_checksums: $checked layouts, $failed failed"
exit [expr { $failed > 0 }]
