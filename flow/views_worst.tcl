# Worst paths of a read-back session

# Write the worst setup and hold path of the design, and print each
proc write_worst_paths { path label } {
  set table [open $path w]
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if { ![llength $ends] } {
      puts "views: FAIL $label: no $check path"
      exit 1
    }
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [$end pin]]
    puts $table [join [list $check $slack [$end check_role] $start $finish] \t]
    puts [format "views: %s: worst %s slack %.4f ns, %s check from %s to %s" $label $check $slack [$end check_role] $start $finish]
  }
  close $table
}
