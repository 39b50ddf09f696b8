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

# SPARE GROUPS IN WHITESPACE
# The spare groups are placed among their unit's cells on the first global placement, and this
# placement spreads the cells again around them. A group whose unit no longer holds half of the
# cell area within ten microns is moved, cells kept in their arrangement, to the nearest place
# where it does, at least ten microns from any other group, each cell on the free site nearest its
# place. No other cell moves, since a shift of a few clock sinks gave the tree builder another tree,
# 40 ps later (run 29). Without the move, one derotator group was left alone in the whitespace of
# the die's middle, with none of its unit's cells around it.
source [file join [file dirname [info script]] units.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [cell_units]
lassign [bin_areas $units] bin_totals unit_bins
set spare_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_(\d+)_[a-z0-9]+_\d+$} [$inst getName] -> short number]} {
    dict lappend spare_groups [list u_$short $number] $inst
  }
}
proc group_middle {insts} {
  set points [lmap inst $insts {middle_of_cell $inst}]
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}
set group_middles {}
dict for {key insts} $spare_groups {
  dict set group_middles $key [group_middle $insts]
}
set spare_moves {}
set spare_targets {}
dict for {key insts} $spare_groups {
  lassign $key unit number
  lassign [dict get $group_middles $key] x y
  if {[unit_share $unit $x $y $bin_totals $unit_bins] >= 0.5} continue
  set best ""
  dict for {bin sums} [dict get $unit_bins $unit] {
    lassign $sums area sum_x sum_y
    set place_x [expr {$sum_x / $area}]
    set place_y [expr {$sum_y / $area}]
    if {($unit eq "u_input") != ($place_x < [$core xMin] + $input_strip * 1000)} continue
    if {[unit_share $unit $place_x $place_y $bin_totals $unit_bins] < 0.5} continue
    set crowded 0
    dict for {other middle} $group_middles {
      if {$other ne $key && abs([lindex $middle 0] - $place_x) < 10000 && abs([lindex $middle 1] - $place_y) < 10000} {
        set crowded 1
        break
      }
    }
    if {$crowded} continue
    set distance [expr {abs($place_x - $x) + abs($place_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $place_x $place_y]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no place for spare group $unit $number"
  }
  lassign $best place_x place_y
  dict set spare_targets $key [list [expr {$place_x - $x}] [expr {$place_y - $y}]]
  dict set group_middles $key $best
  lappend spare_moves [format "%s %s from (%.1f, %.1f) to (%.1f, %.1f)" $unit $number \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$place_x / 1000.0}] [expr {$place_y / 1000.0}]]
}
set moving {}
dict for {key shift} $spare_targets {
  foreach inst [dict get $spare_groups $key] {
    dict set moving $inst 1
  }
}
free_sites {PLACED FIRM LOCKED COVER} $moving
dict for {key shift} $spare_targets {
  lassign $shift shift_x shift_y
  foreach inst [dict get $spare_groups $key] {
    lassign [middle_of_cell $inst] inst_x inst_y
    $inst setPlacementStatus PLACED
    put $inst [free_span [expr {$inst_x + $shift_x}] [expr {$inst_y + $shift_y}] [[$inst getMaster] getWidth] [expr {[lindex $key 0] eq "u_input"}]]
  }
}
puts "spare groups moved: [expr {[llength $spare_moves] ? [join $spare_moves {, }] : {none}}]"

# SYNCHRONIZERS
# Global placement pulls a synchronizer's first stage toward the input it samples: in run 24
# u_core_reset_adc_sync's was 193 um from its second stage, which lengthens the wire that eats into
# the resolution time and drew the clk_adc write-side leaf of carrier 0 across the die (77 ps of
# clock pin slew at TT, over sign-off's 60). Each first stage outside clk_core is set on its second
# stage, and a second legalization puts it on the nearest free site without moving the others.
# The clk_core pairs stay where they are placed until the tree stands, because moving any of the
# tree builder's sinks gives it a different tree (plan, section Synchronizer placement). The tree
# stage sets them on their second stages.
set core_registers {}
foreach cell [all_registers -clock clk_core -cells] {
  dict set core_registers [[$block findInst [get_full_name $cell]] getName] 1
}
set moved {}
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*)\.stage1(\\?\[\d+\\?\])?\$_DFF_P_$} [$inst getName] -> base bit]} continue
  set second [$block findInst "$base.stage2$bit\$_DFF_P_"]
  if {$second eq "NULL"} {
    error "synchronizer $base has no second stage"
  }
  if {[dict exists $core_registers [$inst getName]]} {
    lappend kept $base$bit
    continue
  }
  $inst setLocation {*}[$second getLocation]
  lappend moved $base$bit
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
