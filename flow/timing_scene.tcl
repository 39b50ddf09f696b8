source [file join [file dirname [info script]] config.tcl]
lassign $::env(TIMING_SCENE) mode corner
set out $::env(TIMING_OUT)

# CLOCK GATE VIEWS
# Shift mode holds the gates' test enable high, and the timer then passes no clock edge through
# the gates' arcs under their when conditions, which leaves the gated registers out of the mean
# arrival and untimed. Copies of the sequential views without those conditions are read instead.
proc ungated_copy {lib copy} {
  set file [open $lib]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_gate 0
  set depth 0
  set timing_depth -1
  foreach line $lines {
    if {[regexp {^\s*cell\s*\(} $line]} {
      set in_gate [regexp {^\s*cell\s*\(\s*"?ICG} $line]
    }
    if {$in_gate && [regexp {^\s*timing\s*\(\s*\)} $line]} {
      set timing_depth $depth
    }
    set drop [expr {$timing_depth >= 0 && [regexp {^\s*when\s*:} $line]}]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing_depth >= 0 && $depth <= $timing_depth} {
      set timing_depth -1
    }
    if {!$drop} {
      lappend kept $line
    }
  }
  set file [open $copy w]
  puts -nonewline $file [join $kept \n]
  close $file
}

# LIBRARIES AND LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  set lib [string map [list _SS_ _${corner}_] $lib]
  if {[string match *_SEQ_* $lib]} {
    set copy $out/${mode}_${corner}_[file tail $lib]
    ungated_copy $lib $copy
    set lib $copy
  }
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

# CONSTRAINTS
# The port budgets' reference registers are chosen as the SDC is read, so it comes after the
# parasitics, in a session of one corner.
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]

# REPORTS
set tag ${mode}_$corner
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/${tag}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/${tag}_hold.rpt
set ends {}
foreach delay {max min} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  lappend ends [get_full_name [get_property $path endpoint]]
}

# HOLD ENDS UNDER THE MARGIN
# One line an end, with its hold and setup slack in this scene, for the hold fix that follows.
set margin $::env(TIMING_HOLD_MARGIN)
# Path ends are read whole before the next search, which frees them.
set short_ends {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
  lappend short_ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set short [open $out/${tag}_short.txt w]
foreach item $short_ends {
  lassign $item end hold
  set setup_path [lindex [find_timing_paths -path_delay max -to [get_pins $end]] 0]
  set setup [expr {$setup_path eq "" ? "none" : [format %.1f [get_property $setup_path slack]]}]
  puts $short [format "%s %.1f %s" $end $hold $setup]
}
close $short
set count [llength $short_ends]
puts [format "scene %s %s setup %.1f hold %.1f setup_end %s hold_end %s short_ends %d" \
  $mode $corner [worst_slack -max] [worst_slack -min] {*}$ends $count]
