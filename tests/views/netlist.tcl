source flow/config.tcl
set corner $::env(VIEWS_CORNER)
set grade $::env(VIEWS_GRADE)
set views $::env(VIEWS_DIR)
set check $::env(VIEWS_CHECK_DIR)

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set corner_libs [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}]
foreach lib $corner_libs {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
set_thread_count 4
set block [ord::get_db_block]
puts "CHECK netlist_${grade}_$corner pass [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# PARASITICS
# Each scene is given the file by name, since a scene defined after read_spef has none. Every net
# that drives a load must be in the file; outputs left open have no wire to annotate.
read_spef -name extracted $views/${design}_$corner.spef
set ::clock_tree_built 1
set_mode func
define_scene func_$corner -mode func -liberty $corner_libs -spef extracted
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set open_outputs 0
set missing {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  } else {
    incr open_outputs
  }
}
if {[llength $missing]} {
  puts "CHECK spef_${grade}_$corner FAIL [llength $missing] driven nets without parasitics, first [lindex $missing 0]"
} else {
  puts "CHECK spef_${grade}_$corner pass every driven net annotated ($open_outputs open outputs)"
}

# PORT SLACKS
# With the committed constraints of the grade, as flat timing of the database reads them.
read_sdc $::env(VIEWS_GRADE_SDC)
source tests/views/ports.tcl
write_port_slacks $check/netlist_${grade}_$corner.tsv

# CONSTRAINTS OF EACH MODE
foreach mode [list $grade shift] {
  set scene views_${mode}_$corner
  set_mode views_$mode
  define_scene $scene -mode views_$mode -liberty $corner_libs -spef extracted
  read_sdc $views/${design}_$mode.sdc
  puts [format "%s %s: setup %.2f ps, hold %.2f ps" $mode $corner [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
