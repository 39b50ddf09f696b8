# UNITS
set unit_names {u_input u_buffer u_derotator u_prefix u_pilot u_estimator u_regs u_fft_port}

# Standard cells of each unit, as a dict from instance to unit. Synthesis keeps the unit in the
# names of registers, clock gates, macros and kept cells only, so each other cell joins the unit
# that it feeds, found by a search backwards from the named cells, and what feeds none of them
# joins the unit that drives it. Taps and spares are left out.
proc cell_units {} {
  set block [ord::get_db_block]
  set unit {}
  set front {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    set top [lindex [split [string map {\\ ""} $name] .] 0]
    if {$top in $::unit_names} {
      dict set unit $inst $top
      lappend front $inst
    }
  }
  foreach direction {backward forward} {
    while {[llength $front]} {
      set next {}
      foreach inst $front {
        set label [dict get $unit $inst]
        foreach iterm [$inst getITerms] {
          if {$direction eq "backward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} continue
          foreach other [$net getITerms] {
            if {$direction eq "backward" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            set neighbour [$other getInst]
            if {[dict exists $unit $neighbour] || [string match spare_* [$neighbour getName]] ||
                [[$neighbour getMaster] isBlock]} continue
            dict set unit $neighbour $label
            lappend next $neighbour
          }
        }
      }
      set front $next
    }
    set front [dict keys $unit]
  }
  dict for {inst label} $unit {
    if {[[$inst getMaster] isBlock]} {
      dict unset unit $inst
    }
  }
  return $unit
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / 1e6}
}

# REGIONS
# Cell area is summed in bins of two microns, whose columns start at the east edge of the input
# strip. A unit's share at a point is its part of the cell area within ten microns each way.
set grain 2000
set region_reach 10000

proc bin_of {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set strip_right [expr {[$core xMin] + round($::input_strip * 1000)}]
  list [expr {int(floor(($x - $strip_right) / double($::grain)))}] [expr {int(floor(($y - [$core yMin]) / double($::grain)))}]
}

proc middle_of_cell {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cell area of every bin, and for each unit and bin its area and the sums of area times x and y.
proc bin_areas {units} {
  set totals {}
  set by_unit {}
  dict for {inst unit} $units {
    lassign [middle_of_cell $inst] x y
    set bin [bin_of $x $y]
    set area [cell_area $inst]
    dict set totals $bin [expr {([dict exists $totals $bin] ? [dict get $totals $bin] : 0.0) + $area}]
    if {[dict exists $by_unit $unit $bin]} {
      lassign [dict get $by_unit $unit $bin] sum sum_x sum_y
    } else {
      lassign {0.0 0.0 0.0} sum sum_x sum_y
    }
    dict set by_unit $unit $bin [list [expr {$sum + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
  }
  list $totals $by_unit
}

proc unit_share {unit x y totals by_unit} {
  lassign [bin_of $x $y] column row
  set reach [expr {$::region_reach / $::grain}]
  set own 0.0
  set all 0.0
  for {set i [expr {$column - $reach}]} {$i < $column + $reach} {incr i} {
    for {set j [expr {$row - $reach}]} {$j < $row + $reach} {incr j} {
      set bin [list $i $j]
      if {![dict exists $totals $bin]} continue
      set all [expr {$all + [dict get $totals $bin]}]
      if {[dict exists $by_unit $unit $bin]} {
        set own [expr {$own + [lindex [dict get $by_unit $unit $bin] 0]}]
      }
    }
  }
  expr {$all > 0 ? $own / $all : 0.0}
}
