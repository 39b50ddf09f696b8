source flow/config.tcl
set views $::env(VIEWS_DIR)

# NETLIST WITH SUPPLIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $views/${design}_power.v
link_design $design
set_thread_count 4
set block [ord::get_db_block]
puts "CHECK power_netlist pass [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# SUPPLY PINS
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL" || [$block findBTerm $supply] eq "NULL" || ![llength [$net getITerms]]} {
    puts "CHECK supply_pins FAIL $supply is no port, or joins no cell"
  } else {
    puts "CHECK supply_pins pass $supply joins [llength [$net getITerms]] cell pins"
  }
}
