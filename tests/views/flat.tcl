source flow/config.tcl
set corner $::env(VIEWS_CORNER)
set grade $::env(VIEWS_GRADE)
set check $::env(VIEWS_CHECK_DIR)

# FLAT BLOCK AT ONE CORNER
# As sign-off times it: one corner and one speed grade a session, extracted wires, then the
# committed constraints of the grade.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}] {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
source flow/rc.tcl
set_thread_count 4
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(VIEWS_GRADE_SDC)

# PORT SLACKS
# A model has no inner clock pins, so it cannot credit the clock path that a port's launch or
# capture register shares with the reference register. The groups are also timed without that
# credit, which is the figure the model must match.
source tests/views/ports.tcl
write_port_slacks $check/flat_${grade}_$corner.tsv
set sta_crpr_enabled 0
write_port_slacks $check/flat_no_crpr_${grade}_$corner.tsv
set sta_crpr_enabled 1

# PERIODS
# Clock, period and least period in ps. The model gives each clock pin the least period of the
# block's own paths.
with_output_to_variable text {report_clock_min_period}
set out [open $check/periods_${grade}_$corner.tsv w]
foreach {-> clock least} [regexp -all -inline -line {^(\S+) period_min = ([0-9.]+)} $text] {
  puts $out [join [list $clock [get_property [get_clocks $clock] period] $least] \t]
}
close $out

# REFERENCE REGISTERS
# Clock, register pin, late and early arrival in ps: the port budgets count from here.
set out [open $check/anchors_${grade}_$corner.tsv w]
foreach clock {clk_core clk_adc clk_reg} {
  set pin [lindex [at_mean_arrival $clock] end]
  puts $out [join [list $clock [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
}
close $out
