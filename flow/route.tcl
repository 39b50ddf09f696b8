source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
set backend $::env(BACKEND_DIR)
read_db $backend/2_post_cts.odb
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_wire_rc -clock -layer M5
set_thread_count 8
set reports $backend/reports

# GLOBAL ROUTE
# An overflow stops the step here, before any time goes into detailed routing.
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/global_route_hold.rpt
puts "global route: setup [worst_in $reports/global_route_setup.rpt] ps, hold [worst_in $reports/global_route_hold.rpt] ps"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_last_gasp
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/repaired_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/repaired_hold.rpt
puts "after repair: setup [worst_in $reports/repaired_setup.rpt] ps, hold [worst_in $reports/repaired_hold.rpt] ps"

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check must find nothing to repair.
set antenna_violations [check_antennas -report_file $reports/antenna_global.rpt]
if {$antenna_violations} {
  error "$antenna_violations antenna violations on the global routes"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
write_db $backend/3_route.odb
