source [file join [file dirname [info script]] config.tcl]

# LIBRARIES BY CORNER
# The SRAMs have a typical view only, which serves both corners under the SDC's wider derate.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]
define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
