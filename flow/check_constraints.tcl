source [file join [file dirname [info script]] setup.tcl]
read_db $results/8_place.odb
set mode $::env(MODE)
read_sdc $::env([string toupper $mode]_SDC)
source [file join [file dirname [info script]] rc.tcl]

# Every port and register pin must be timed, so check_setup has nothing to say.
estimate_parasitics -placement
file mkdir $results/reports
check_setup -verbose > $results/reports/check_setup_$mode.rpt
set file [open $results/reports/check_setup_$mode.rpt]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
  puts $text
  error "the $mode constraints leave paths unchecked"
}
puts "constraints of $mode: check_setup is clean"
