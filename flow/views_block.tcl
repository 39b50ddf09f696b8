source [file join [file dirname [info script]] corners.tcl]
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_DB)
source [file join [file dirname [info script]] rc.tcl]
set_thread_count 4

# ABSTRACT
write_abstract_lef $views/$design.lef

# NETLISTS
write_verilog -remove_cells {FILLER* TAPCELL*} $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_power.v

# CONSTRAINTS OF EACH MODE
# Read on extracted wires, as sign-off reads them, so that each port budget names the register
# nearest the mean clock arrival of the routed tree. A scene defined after an extraction has no
# parasitics, so each mode's scenes get their own. Each speed grade is a functional mode of its own.
set ::clock_tree_built 1
set modes {}
foreach sdc [concat $::env(VIEWS_GRADE_SDCS) $::env(SHIFT_SDC)] {
  set mode [file rootname [file tail $sdc]]
  set_mode $mode
  if {[llength $modes]} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  read_sdc $sdc
  lappend modes $mode
}

# write_sdc names the slow library of each driving cell, which a session at another corner lacks,
# so the cell is left to be found by name, as the committed constraints do.
foreach mode $modes {
  set file_name $views/${design}_$mode.sdc
  write_sdc -mode $mode $file_name
  set file [open $file_name]
  set text [read $file]
  close $file
  set file [open $file_name w]
  puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $file
}
