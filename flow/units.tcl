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

# FREE SITES
# Rows by their bottom edge, and what already stands on them: the cells whose placement status is
# one of the given ones, less those in skip. Macros stand outside the rows, which stop a halo short.
proc free_sites {statuses {skip {}}} {
  set block [ord::get_db_block]
  set ::core [$block getCoreArea]
  set ::site_step [expr {round($::site_width * 1000)}]
  set ::strip_right [expr {[$::core xMin] + round($::input_strip * 1000)}]
  set ::rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set ::row_bottoms [lsort -integer [dict keys $::rows]]
  set ::taken {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni $statuses || [dict exists $skip $inst]} continue
    set box [$inst getBBox]
    dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set halo [expr {round($::macro_halo * 1000)}]
  set ::macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
}

proc is_free {bottom left right} {
  if {[dict exists $::taken $bottom]} {
    foreach span [dict get $::taken $bottom] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
        return 0
      }
    }
  }
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x1 < $right && $x2 > $left && $y1 < $bottom + $::row_height && $y2 > $bottom} {
      return 0
    }
  }
  return 1
}

# The free span of the given width nearest to (x, y), as bottom, left and orientation, kept to one
# side of the input strip's edge.
proc free_span {x y width west} {
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set best ""
  set best_cost Inf
  foreach bottom $::row_bottoms {
    set rise [expr {abs($bottom + $::row_height / 2 - $y)}]
    if {$rise >= $best_cost} continue
    foreach segment [dict get $::rows $bottom] {
      lassign $segment low high orient
      if {$west} {
        set high [expr {min($high, $::strip_right)}]
      } else {
        set low [expr {max($low, $::strip_right)}]
      }
      set low [expr {$low + ($::site_step - ($low - [$::core xMin]) % $::site_step) % $::site_step}]
      if {$high - $low < $width} continue
      set start [expr {$low + (($x - $width / 2 - $low) / $::site_step) * $::site_step}]
      set start [expr {min(max($start, $low), $high - $width)}]
      for {set step 0} {$step < 400} {incr step} {
        set found 0
        foreach left [list [expr {$start + $step * $::site_step}] [expr {$start - $step * $::site_step}]] {
          if {$left < $low || $left + $width > $high} continue
          if {[is_free $bottom $left [expr {$left + $width}]]} {
            set cost [expr {$rise + abs($left + $width / 2 - $x)}]
            if {$cost < $best_cost} {
              set best [list $bottom $left $orient]
              set best_cost $cost
            }
            set found 1
            break
          }
        }
        if {$found || $rise + $step * $::site_step > $best_cost} break
      }
    }
  }
  if {$best eq ""} {
    error "no free row span of $width near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  return $best
}

proc put {inst span} {
  lassign $span bottom left orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  dict lappend ::taken $bottom [list $left [expr {$left + [[$inst getMaster] getWidth]}]]
}
