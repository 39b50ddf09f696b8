source [file join [file dirname [info script]] config.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)

# The technology LEF gives the cuts no resistance; the platform's RC script sets them.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TIMING_SPEF)
