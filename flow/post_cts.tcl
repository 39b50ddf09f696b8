source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
set backend $::env(BACKEND_DIR)
read_db $backend/1_scan_order.odb

# Port budgets now follow the tree, so the constraints are read again with it built.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC)
source [file join [file dirname [info script]] repair_margins.tcl]
source [file join [file dirname [info script]] rc.tcl]
set_wire_rc -clock -layer M5
set_thread_count 4
set reports $backend/reports
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc $::env(SHIFT_SDC)

set_mode func
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets a buffer of its own, which sign-off asks for.
buffer_ports
detailed_placement

# SETUP
# Sizing in LVT and RVT goes first, and SLVT comes in only for the ends that it leaves short.
repair_design
repair_timing -setup -setup_margin 10 -skip_last_gasp -skip_vt_swap
detailed_placement
unset_dont_use $slvt_cells
repair_timing -setup -setup_margin 10 -skip_last_gasp
detailed_placement

# HOLD
# Hold is not repaired here. Placement estimates move by more than a hold buffer's delay once the
# wires are extracted, so hold is repaired once, in the ECO on the routed design.

set_mode func
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -skip_last_gasp
detailed_placement
check_placement
global_connect

# REPORTS
set summary [open $reports/post_cts_summary.rpt w]
foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
  set_mode $mode
  estimate_parasitics -placement
  foreach scene $scenes {
    report_checks -path_delay max -corner $scene -group_path_count 5 -digits 1 > $reports/post_cts_setup_$scene.rpt
    report_checks -path_delay min -corner $scene -group_path_count 5 -digits 1 > $reports/post_cts_hold_$scene.rpt
    puts $summary "$scene setup [worst_in $reports/post_cts_setup_$scene.rpt] hold [worst_in $reports/post_cts_hold_$scene.rpt]"
  }
}
close $summary
set_mode func
report_tns -digits 1 >> $reports/post_cts_summary.rpt
report_design_area >> $reports/post_cts_summary.rpt

write_db $backend/2_post_cts.odb
