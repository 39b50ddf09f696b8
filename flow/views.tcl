source [file join [file dirname [info script]] config.tcl]
set corner $::env(VIEWS_CORNER)
set views $::env(VIEWS_DIR)

# LIBRARIES OF ONE CORNER
# Each corner gets a session of its own: with SS and FF loaded, the FF model took the least
# periods of its clock pins from SS.
set corner_libs [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $corner_libs {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
source [file join [file dirname [info script]] rc.tcl]
set_thread_count 4

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $views/${design}_$corner.spef

# TIMING MODEL
# The constraints have no driving cells. The top drives the clock pins with its own tree, so no
# arc may count a driver of the clock ports.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
