source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
set backend $::env(BACKEND_DIR)
set final $backend/final
file mkdir $final
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_thread_count 4
set reports $backend/reports

# FILL
# Every row gap is filled, one-site gaps included, so that the wells run unbroken.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

# FINAL CHECKS
set antenna_violations [check_antennas -report_file $reports/antenna_final.rpt]
drt::check_drc -output_file $reports/final_drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/$design.v
write_verilog -include_pwr_gnd $final/${design}_power.v
write_sdc $final/$design.sdc

# SIGN-OFF TIMING PREVIEW
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $reports/final_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/final_hold_$corner.rpt
}
report_tns -digits 1 > $reports/final_summary.rpt
report_design_area >> $reports/final_summary.rpt
foreach corner {slow fast} {
  puts "final $corner: setup [worst_in $reports/final_setup_$corner.rpt] ps, hold [worst_in $reports/final_hold_$corner.rpt] ps"
}
write_sink_arrivals $reports/final_sinks.tsv

# GDS
# Cells keep their own layouts as instances; the SRAMs have none and stay empty.
set gds_files [lmap vt {R L SL} {expr {"$platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"}}]
exec klayout -zz -rd def_file=$final/$design.def -rd out_file=$final/$design.gds \
  -rd tech_file=$platform/KLayout/asap7.lyt -rd lef_files=[join [concat $tech_lef $cell_lefs $macro_lefs] ,] \
  -rd gds_files=[join $gds_files ,] -rd empty_cells=fakeram* \
  -r [file join [file dirname [info script]] merge_gds.py] >@ stdout 2>@ stderr
