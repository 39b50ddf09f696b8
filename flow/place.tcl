source [file join [file dirname [info script]] setup.tcl]
read_db $results/7_scan_stitch.odb
read_sdc $::env(FUNC_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_thread_count $place_threads
set reports $results/reports
file mkdir $reports

# PLACEMENT
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# SYNCHRONIZERS
# Global placement pulls a synchronizer's first stage toward the input it samples: in run 24
# u_core_reset_adc_sync's was 193 um from its second stage, which lengthens the wire that eats into
# the resolution time and drew the clk_adc write-side leaf of carrier 0 across the die (77 ps of
# clock pin slew at TT, over sign-off's 60). Each first stage outside clk_core is set on its second
# stage, and a second legalization puts it on the nearest free site without moving the others.
# The clk_core pairs stay where they are placed: moving two of the tree builder's 12,132 sinks gave
# a different tree, 17 ps later, that missed the insertion and east port windows (plan, section
# Synchronizer placement).
set block [ord::get_db_block]
set core_registers {}
foreach cell [all_registers -clock clk_core -cells] {
  dict set core_registers [get_full_name $cell] 1
}
set moved {}
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*)\.stage1\$_DFF_P_$} [$inst getName] -> base]} continue
  set second [$block findInst "$base.stage2\$_DFF_P_"]
  if {$second eq "NULL"} {
    error "synchronizer $base has no second stage"
  }
  if {[dict exists $core_registers [$inst getName]]} {
    lappend kept $base
    continue
  }
  $inst setLocation {*}[$second getLocation]
  lappend moved $base
}
puts "synchronizers: first stages set on their second stages: [join $moved {, }]; clk_core pairs kept: [join $kept {, }]"
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLIES
# New buffers join the supply nets here, and no supply pin may stay open.
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# MACROS
# Every macro lies whole inside the core, on the manufacturing grid, and apart from the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] ||
      [$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is not placed legally"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_checks -path_delay max -format slack_only > $reports/place_summary.rpt
report_checks -path_delay min -format slack_only >> $reports/place_summary.rpt
report_tns -digits 1 >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt

write_db $results/8_place.odb
write_def $results/$design.def
write_verilog $results/$design.v
