# Sign-off parasitics of a routed stage

set signoff_parasitics_script [file join [file dirname [info script]] views_parasitics.tcl]

# Check the extraction settings
proc check_signoff_settings { prefix } {
  foreach variable {ECO_EXTRACTOR ECO_EXTRACTION_LEFS ECO_EXTRACTION_RULES ECO_EXTRACTION_THREADS} {
    if { ![info exists ::env($variable)] || [string trim $::env($variable)] eq "" } {
      puts "$prefix: FAIL $variable is not set"
      exit 1
    }
  }
}

# Extract the stage's database as sign-off does, in OpenROAD from its DEF with the kit's
# cut resistances, and read each corner's SPEF under the name STAGE_CORNER. The stage stops
# on a failed or missing extraction rather than time on another one.
proc extract_signoff_corners { prefix name stage } {
  set def $::env(RESULTS_DIR)/${name}_$stage.def
  set folder $::env(RESULTS_DIR)/${name}_${stage}_signoff
  set log $::env(LOG_DIR)/${name}_${stage}_extraction.log

  # Clear the last extraction and write the database
  file delete -force $folder $log
  file mkdir $folder
  write_def $def

  # Extract in OpenROAD with the hand-off views' script
  set failed [catch {
    exec env VIEWS_DIR=$folder VIEWS_DEF=$def VIEWS_LEFS=$::env(ECO_EXTRACTION_LEFS) \
      VIEWS_RULES=$::env(ECO_EXTRACTION_RULES) {*}$::env(ECO_EXTRACTOR) -threads $::env(ECO_EXTRACTION_THREADS) \
      $::signoff_parasitics_script >& $log
  } message]

  # Repeat the extraction's own lines and its first error, and note each corner's count
  # of capacitances
  set counts [dict create]
  set error_line ""
  if { [file exists $log] } {
    set channel [open $log]
    foreach line [split [read $channel] \n] {
      if { $error_line eq "" && [string match {\[ERROR *} $line] } {
        set error_line $line
      }
      if { [string match "views: *" $line] } {
        puts "$prefix: $stage, [string range $line 7 end]"
        if { [regexp {^views: wrote \S+/mce_(slow|fast)_\S+\.spef, (\d+) capacitances times} $line -> corner count] } {
          dict set counts $corner $count
        }
      }
    }
    close $channel
    if { $error_line ne "" } {
      puts "$prefix: $stage, $error_line"
    }
  }
  if { $failed || $error_line ne "" } {
    set cause [expr { $failed ? [lindex [split $message \n] 0] : "an error in its log" }]
    puts "$prefix: FAIL the sign-off extraction of the $stage database failed ($cause), see $log"
    exit 1
  }

  # Read each corner's parasitics
  foreach {corner file} {slow mce_slow_1p08V_125C.spef fast mce_fast_1p32V_m40C.spef} {
    set spef $folder/$file
    if { ![file exists $spef] || ![dict exists $counts $corner] || [dict get $counts $corner] == 0 } {
      puts "$prefix: FAIL the sign-off extraction of the $stage database wrote no $corner parasitics, see $log"
      exit 1
    }
    if { [catch { read_spef -name ${stage}_$corner $spef } message] } {
      puts "$prefix: FAIL cannot read $spef ($message)"
      exit 1
    }
    puts "$prefix: $stage, $corner corner: sign-off extraction [file tail $folder]/$file,\
      [dict get $counts $corner] capacitances"
  }
}
