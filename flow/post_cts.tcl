source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
set backend $::env(BACKEND_DIR)
read_db $backend/1_scan_order.odb

# Port budgets now follow the tree, so the constraints are read again with it built.
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_wire_rc -clock -layer M5
set_thread_count 4
set reports $backend/reports
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc $::env(SHIFT_SDC)

# SHIFT CLOCK BALANCE
# In shift mode scan_clk reaches every domain through its clock mux, and the clk_adc and clk_reg
# trees are far shorter than the clk_core tree. Each gets a chain of delay buffers on its scan_clk
# input that brings its flops' mean arrival to that of the clk_core flops, so that the paths between
# domains, which only shift mode times for hold, need no padding. The functional clocks do not pass
# through these buffers.
proc mean_late {clock} {
  set pins [dict get $::domain_pins $clock]
  expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}
}

# Domains are read in the functional mode, where each flop has its own clock.
set_mode func
set domain_pins {}
foreach clock {clk_core clk_adc clk_reg} {
  dict set domain_pins $clock [lmap name [clock_flops $clock] {clock_pin_of $name}]
}
set muxes {}
foreach clock {clk_adc clk_reg} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  while 1 {
    set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set inst [$load getInst]
    if {[string match AO22* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  dict set muxes $clock [$inst getName]
}
set_mode shift
estimate_parasitics -placement
set core_mean [mean_late clk_core]
dict for {clock mux} $muxes {
  lassign [[[ord::get_db_block] findInst $mux] getLocation] x y
  # The chain stops short of the clk_core mean: a domain a little early against its neighbours only
  # eases the hold of the links into it, and the launching flop's clock-to-output covers the other way.
  set added 0
  while {$core_mean > [mean_late $clock] && $added < 20} {
    set buffer [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $mux/B1] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 0.27}]] -buffer_name shift_delay_buffer -net_name shift_delay]]
    estimate_parasitics -placement
    if {[mean_late $clock] > $core_mean} {
      remove_buffers $buffer
      estimate_parasitics -placement
      break
    }
    incr added
  }
  puts [format "shift clock balance: %s behind %d delay buffers, mean %.1f ps against clk_core's %.1f ps" $clock $added [mean_late $clock] $core_mean]
}
detailed_placement
set_mode func
estimate_parasitics -placement

# PORT BUFFERS
# Every switching port gets a buffer of its own, which sign-off asks for.
buffer_ports
detailed_placement

# SETUP
repair_design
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
