# Read-back slack against sign-off

package require json

set logs $::env(VIEWS_LOGS)
set report $::env(VIEWS_SIGNOFF_REPORT)
set tolerance $::env(VIEWS_SIGNOFF_TOLERANCE)
set failures 0

# Read sign-off's figures, and check that they judge the database of the views
if { [catch {
  set file [open $report]
  set text [read $file]
  close $file
  set signoff [json::json2dict $text]
} error] } {
  puts "views: FAIL cannot read sign-off's report $report: $error"
  exit 1
}
set inputs [expr { [dict exists $signoff inputs] ? [dict get $signoff inputs] : {} }]
set def $::env(VIEWS_DEF)
if { ![dict exists $inputs $def] } {
  puts "views: FAIL $report does not list $def among its inputs"
  exit 1
}
set hash [lindex [exec sha256sum $def] 0]
if { [dict get $inputs $def] ne $hash } {
  puts "views: FAIL $report judged $def with sha256 [string range [dict get $inputs $def] 0 11],\
    and the views read [string range $hash 0 11]"
  exit 1
}
puts "views: sign-off [dict get $signoff name] ([dict get $signoff verdict]) judged $def, sha256 [string range $hash 0 11]"

# Read the worst path of one read-back session
proc worst_paths { path } {
  set paths {}
  if { [catch { open $path } file] } {
    return $paths
  }
  while { [gets $file line] >= 0 } {
    set fields [split $line \t]
    if { [llength $fields] == 5 && [lindex $fields 0] in {setup hold} && [string is double -strict [lindex $fields 1]] } {
      dict set paths [lindex $fields 0] $fields
    }
  }
  close $file
  return $paths
}

# Compare each mode and corner, setup and hold. The block's constraints are sign-off's own, so
# they must give its figure. The hand-off constraints must not miss, and the port comparison
# bounds their difference from the block's.
puts [format "views: %-6s %-16s %-5s %10s %10s %10s %8s  %s" mode corner check sign-off block hand-off diff "worst path (block constraints)"]
foreach run $::env(VIEWS_RUNS) {
  regexp {^([^_]+)_(.*)$} $run -> mode corner
  set block [worst_paths $logs/worst_block_$run.tsv]
  set handoff [worst_paths $logs/worst_handoff_$run.tsv]
  foreach check {setup hold} {
    set key ${check}_slack_${mode}_${corner}_ns
    set figure [expr { [dict exists $signoff figures $key] ? [dict get $signoff figures $key] : "" }]
    if { ![string is double -strict $figure] } {
      puts "views: FAIL $mode $corner: sign-off's report has no figure $key"
      incr failures
      continue
    }
    if { ![dict exists $block $check] || ![dict exists $handoff $check] } {
      puts "views: FAIL $mode $corner: no worst $check path in worst_block_$run.tsv or worst_handoff_$run.tsv"
      incr failures
      continue
    }
    lassign [dict get $block $check] -> own role start end
    set handed [lindex [dict get $handoff $check] 1]
    set difference [expr { $own - $figure }]
    puts [format "views: %-6s %-16s %-5s %10.4f %10.4f %10.4f %+7.1f ps  %s check, %s -> %s" \
      $mode $corner $check $figure $own $handed [expr { 1000 * $difference }] $role $start $end]
    if { abs($difference) > $tolerance } {
      puts [format "views: FAIL %s %s: worst %s slack %.4f ns with the views, %.4f ns at sign-off, %.1f ps apart" \
        $mode $corner $check $own $figure [expr { 1000 * $difference }]]
      incr failures
    }
    foreach {label value} [list "block constraints" $own "hand-off constraints" $handed] {
      if { $value < 0 } {
        puts [format "views: FAIL %s %s: worst %s slack %.4f ns with the %s" $mode $corner $check $value $label]
        incr failures
      }
    }
  }
}

if { $failures } {
  puts "views: FAIL $failures of the comparisons with sign-off failed, tolerance [expr { 1000 * $tolerance }] ps"
  exit 1
}
puts "views: PASS every worst slack of the views is met and within [expr { 1000 * $tolerance }] ps of sign-off"
