# Changed copy of a layout database

foreach variable {CHANGE_DATABASE CHANGE_SCRIPT CHANGE_OUTPUT} {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    puts "change_database: FAIL $variable is not set"
    exit 1
  }
}
foreach file [list $::env(CHANGE_DATABASE) $::env(CHANGE_SCRIPT)] {
  if { ![file readable $file] } {
    puts "change_database: FAIL cannot read $file"
    exit 1
  }
}
read_db $::env(CHANGE_DATABASE)
set block [ord::get_db_block]

# Apply the change and write the copy
source $::env(CHANGE_SCRIPT)
file mkdir [file dirname $::env(CHANGE_OUTPUT)]
write_db $::env(CHANGE_OUTPUT)
puts "change_database: wrote $::env(CHANGE_OUTPUT), $::env(CHANGE_DATABASE) changed by $::env(CHANGE_SCRIPT)"
