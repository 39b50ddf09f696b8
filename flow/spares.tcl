source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] units.tcl]
read_db $results/6_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_step [expr {round($site_width * 1000)}]
set strip_right [expr {[$core xMin] + round($input_strip * 1000)}]

# GROUP CONTENTS
# Kind, master and count of the cells in one group. The input strip is clocked by clk_adc through
# its own tree, so its groups hold no flops.
set group_kinds {
  flop  SDFHx1_ASAP7_75t_R  2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xor2  XOR2x2_ASAP7_75t_R  1
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  buf   BUFx2_ASAP7_75t_R   1
  inv   INVx1_ASAP7_75t_R   2
  tie   TIELOx1_ASAP7_75t_R 1
}
set spare_share 0.015                ;# of the standard-cell area
set region_share 0.5                 ;# least share of the unit around a group's place

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[$master getWidth] * [$master getHeight] / 1e6}
}
set group_area 0.0
foreach {kind master count} $group_kinds {
  set group_area [expr {$group_area + $count * [master_area $master]}]
}

# UNIT AREAS
set units [cell_units]
set unit_area {}
set total_area 0.0
dict for {inst unit} $units {
  dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + [cell_area $inst]}]
  set total_area [expr {$total_area + [cell_area $inst]}]
}

# GROUP COUNT
# Largest remainders, at least one group a unit.
set group_count [expr {round($spare_share * $total_area / $group_area)}]
set groups {}
set remainders {}
set given 0
foreach unit $unit_names {
  set exact [expr {$group_count * [dict get $unit_area $unit] / $total_area}]
  dict set groups $unit [expr {max(1, int($exact))}]
  incr given [dict get $groups $unit]
  lappend remainders [list $unit [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $group_count} break
  dict incr groups [lindex $entry 0]
  incr given
}
puts [format "spare groups: %d for %.1f um2 of cells, %.3f um2 each" $given $total_area $group_area]

# REGIONS
# Places are sampled from bins of ten microns, made of the two-micron bins of the regions.
lassign [bin_areas $units] bin_area unit_bins
set coarse_bins {}
dict for {unit bins} $unit_bins {
  dict for {bin sums} $bins {
    lassign $bin column row
    set coarse [list [expr {int(floor($column / 5.0))}] [expr {$row / 5}]]
    if {![dict exists $coarse_bins $unit $coarse]} {
      dict set coarse_bins $unit $coarse {0.0 0.0 0.0}
    }
    dict set coarse_bins $unit $coarse [lmap sum [dict get $coarse_bins $unit $coarse] part $sums {expr {$sum + $part}}]
  }
}

# PLACES
# The unit's bins are cut into as many parts as it has groups, of equal area along a serpentine
# through the bins, and then moved to the centres of their weight. Each group stands in a bin of
# its own nearest to its part's centre, at the centre of the unit's cells in that bin, where the
# unit holds at least the region share.
proc unit_places {unit count} {
  set points {}
  dict for {bin sums} [dict get $::coarse_bins $unit] {
    lassign $sums area sum_x sum_y
    lassign $bin column row
    if {($unit eq "u_input") != ($column < 0)} continue
    set x [expr {$sum_x / $area}]
    set y [expr {$sum_y / $area}]
    if {[unit_share $unit $x $y $::bin_area $::unit_bins] < $::region_share} continue
    set order [expr {$row % 2 ? -$column : $column}]
    lappend points [list $row $order $area $x $y $bin]
  }
  if {[llength $points] < $count} {
    error "$unit has [llength $points] bins for $count spare groups"
  }
  set points [lsort -integer -index 1 $points]
  set points [lsort -integer -index 0 $points]
  set total [tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]]
  set centres {}
  set running 0.0
  set part {}
  foreach point $points {
    lappend part $point
    set running [expr {$running + [lindex $point 2]}]
    if {$running >= $total * ([llength $centres] + 1) / $count - 1e-9 && [llength $centres] < $count - 1} {
      lappend centres [centre_of $part]
      set part {}
    }
  }
  lappend centres [centre_of $part]
  for {set round 0} {$round < 12} {incr round} {
    set parts [lrepeat $count {}]
    foreach point $points {
      set best [nearest_centre $centres [lindex $point 3] [lindex $point 4]]
      lset parts $best [concat [lindex $parts $best] [list $point]]
    }
    for {set index 0} {$index < $count} {incr index} {
      if {[llength [lindex $parts $index]]} {
        lset centres $index [centre_of [lindex $parts $index]]
      }
    }
  }
  set places {}
  set used {}
  foreach centre $centres {
    lassign $centre cx cy
    set best ""
    foreach point $points {
      if {[dict exists $used [lindex $point 5]]} continue
      set distance [expr {abs([lindex $point 3] - $cx) + abs([lindex $point 4] - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    dict set used [lindex $best 5] 1
    lappend places [lrange $best 3 4]
  }
  return $places
}

proc centre_of {points} {
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point row order weight x y
    set area [expr {$area + $weight}]
    set sum_x [expr {$sum_x + $weight * $x}]
    set sum_y [expr {$sum_y + $weight * $y}]
  }
  list [expr {$sum_x / $area}] [expr {$sum_y / $area}]
}

proc nearest_centre {centres x y} {
  set best 0
  set best_distance Inf
  set index 0
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# FREE SITES
# Taps, the input capture cells and what this step places stand for good. The other cells are
# placed again later.
free_sites {FIRM LOCKED COVER}


# SPARE GROUPS
# Every input of a group is tied low by the group's own tie cell, whose net is kept from repair.
# The flops are left free of dont_touch, because the tree builder stops at a dont_touch sink.
# They join the clk_core root at the clock mux, so that the tree gives them a leaf, and the next
# step stitches them into the clk_core chains like any other flop.
set core_mux [[lindex [lmap iterm [[[$block findBTerm clk_core] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set core_root [[$core_mux findITerm Y] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set placed 0
set spare_area 0.0
foreach unit $unit_names {
  set short [string range $unit 2 end]
  set number 0
  foreach place [unit_places $unit [dict get $groups $unit]] {
    lassign $place x y
    set group [format %02d $number]
    incr number
    set tie_net [odb::dbNet_create $block "spare_${short}_${group}_low"]
    foreach {kind master count} $group_kinds {
      if {$kind eq "flop" && $unit eq "u_input"} continue
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${short}_${group}_${kind}_$index"]
        put $inst [free_span $x $y [[$inst getMaster] getWidth] [expr {$unit eq "u_input"}]]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} continue
          set pin [[$iterm getMTerm] getName]
          if {$kind eq "tie"} {
            $iterm connect $tie_net
          } elseif {$kind eq "flop" && $pin eq "CLK"} {
            $iterm connect $core_root
          } elseif {$kind eq "flop" && $pin eq "SE"} {
            $iterm connect $scan_enable
          } elseif {[$iterm isInputSignal] && !($kind eq "flop" && $pin eq "SI")} {
            $iterm connect $tie_net
          }
        }
        if {$kind ne "flop"} {
          $inst setDoNotTouch 1
        }
        incr placed
        set spare_area [expr {$spare_area + [cell_area $inst]}]
      }
    }
    $tie_net setDoNotTouch 1
  }
  puts [format "spares %-12s %2d groups for %7.1f um2 of cells (%.1f%%)" $unit [dict get $groups $unit] \
    [dict get $unit_area $unit] [expr {100 * [dict get $unit_area $unit] / $total_area}]]
}
puts [format "spare cells: %d, %.1f um2, %.2f%% of the standard-cell area" $placed $spare_area [expr {100 * $spare_area / $total_area}]]

# REVISION FIELD
# Each bit of the ID register's revision has a TIEHI and a TIELO, of which one drives the read
# path. The two abut in one row beside the cells that read the bit, so that a later revision can
# swap the bit in metal alone.
set pairs {}
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.gen_bit\\?\[(\d+)\\?\]\.u_tie_(high|low)$} [$inst getName] -> bit level]} {
    dict set pairs $bit $level $inst
  }
}
if {[dict size $pairs] != 8} {
  error "[dict size $pairs] revision bits found, 8 expected"
}
foreach bit [lsort -integer [dict keys $pairs]] {
  if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
    error "revision bit $bit lacks a tie cell"
  }
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]
  set readers {}
  foreach tie [list $high $low] {
    foreach output [$tie getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend readers [$iterm getInst]
        }
      }
      [$output getNet] setDoNotTouch 1
    }
  }
  if {![llength $readers]} {
    error "revision bit $bit drives nothing"
  }
  set xs [lmap reader $readers {lindex [$reader getLocation] 0}]
  set ys [lmap reader $readers {lindex [$reader getLocation] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
  set span [free_span $x $y $width 0]
  put $high $span
  lassign $span bottom left orient
  put $low [list $bottom [expr {$left + [[$high getMaster] getWidth]}] $orient]
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  puts [format "revision bit %d: pair at (%.3f, %.3f), %d readers" $bit [expr {$left / 1000.0}] [expr {$bottom / 1000.0}] [llength $readers]]
}

write_db $results/6_spares.odb
