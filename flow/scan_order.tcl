source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
source [file join [file dirname [info script]] scan.tcl]
set backend $::env(BACKEND_DIR)
read_db $backend/1_cts.odb

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_thread_count 4
set block [ord::get_db_block]

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc net_of {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$term"]
    $iterm connect $net
  }
  return $net
}

proc port_point {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc middle_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The QN pin or scan_in port behind an SI pin, through any repeaters.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
          return $bterm
        }
      }
      break
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $driver
    }
    set net NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  error "no scan source for [[$iterm getInst] getName]/SI"
}

# Links, links across leaves, links launched on an earlier leaf than they are captured on, and
# the Manhattan length of the SI links in microns, all pin to pin.
proc link_summary {flops} {
  set across 0
  set early 0
  set wire 0
  foreach inst $flops {
    set pin [$inst findITerm SI]
    lassign [$pin getAvgXY] found x y
    set source [scan_source $pin]
    if {[string match *dbBTerm* $source]} {
      set point [port_point $source]
    } else {
      lassign [$source getAvgXY] found source_x source_y
      set point [list $source_x $source_y]
      set launch [$source getInst]
      if {![dict exists $::leaf_of $launch]} {
        error "[$inst getName] is fed by [$launch getName], which is not in its domain"
      }
      set launch_leaf [dict get $::leaf_of $launch]
      set capture_leaf [dict get $::leaf_of $inst]
      if {$launch_leaf ne $capture_leaf} {
        incr across
        if {[dict get $::leaf_mean $launch_leaf] < [dict get $::leaf_mean $capture_leaf]} {
          incr early
        }
      }
    }
    incr wire [distance $point [list $x $y]]
  }
  list [llength $flops] $across $early [expr {$wire / 1000.0}]
}

proc nearest {insts point} {
  set best ""
  set best_distance Inf
  foreach inst $insts {
    set gap [distance [dict get $::place $inst] $point]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  return $best
}

proc without {items item} {
  lsearch -all -inline -exact -not $items $item
}

proc closest_pair {insts others} {
  set best {}
  set best_distance Inf
  foreach inst $insts {
    set point [dict get $::place $inst]
    foreach other $others {
      set gap [distance $point [dict get $::place $other]]
      if {$gap < $best_distance} {
        set best [list $inst $other]
        set best_distance $gap
      }
    }
  }
  return $best
}

# Nearest-neighbour walk through one leaf between given first and last flops.
proc leaf_walk {insts first last} {
  if {$first eq $last} {
    return [list $first]
  }
  set rest [without [without $insts $first] $last]
  set walk [list $first]
  set here [dict get $::place $first]
  while {[llength $rest]} {
    set next [nearest $rest $here]
    lappend walk $next
    set rest [without $rest $next]
    set here [dict get $::place $next]
  }
  if {$last ne ""} {
    lappend walk $last
  }
  untangle $walk
}

# Two-opt on a walk whose ends stay in place.
proc untangle {walk} {
  set count [llength $walk]
  set xs [lmap inst $walk {lindex [dict get $::place $inst] 0}]
  set ys [lmap inst $walk {lindex [dict get $::place $inst] 1}]
  set improved 1
  while {$improved} {
    set improved 0
    for {set a 0} {$a < $count - 3} {incr a} {
      set b [expr {$a + 1}]
      set ax [lindex $xs $a]
      set ay [lindex $ys $a]
      set bx [lindex $xs $b]
      set by [lindex $ys $b]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set c [expr {$a + 2}]} {$c < $count - 1} {incr c} {
        set d [expr {$c + 1}]
        set cx [lindex $xs $c]
        set cy [lindex $ys $c]
        set dx [lindex $xs $d]
        set dy [lindex $ys $d]
        set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        if {$gain > 0} {
          set walk [lreplace $walk $b $c {*}[lreverse [lrange $walk $b $c]]]
          set xs [lreplace $xs $b $c {*}[lreverse [lrange $xs $b $c]]]
          set ys [lreplace $ys $b $c {*}[lreverse [lrange $ys $b $c]]]
          set bx $cx
          set by $cy
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set improved 1
        }
      }
    }
  }
  return $walk
}

# LEAVES
set leaf_of {}
set leaf_mean {}
set place {}
set arrival {}
set domains {}
foreach clock [lsort -unique $scan_chain_clocks] {
  set flops [domain_flops $clock]
  set members {}
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict set leaf_of $inst $leaf
    dict lappend members $leaf $inst
    dict set place $inst [middle_of $inst]
    dict set arrival $inst [late_arrival [get_pins [$inst getName]/CLK]]
  }
  set leaves {}
  dict for {leaf insts} $members {
    set total [tcl::mathop::+ {*}[lmap inst $insts {dict get $arrival $inst}]]
    dict set leaf_mean $leaf [expr {$total / [llength $insts]}]
    lappend leaves [list $leaf [dict get $leaf_mean $leaf]]
  }
  set leaves [lmap entry [lsort -real -decreasing -index 1 $leaves] {lindex $entry 0}]
  dict set domains $clock [dict create flops $flops members $members leaves $leaves]
}

set before {}
dict for {clock domain} $domains {
  dict set before $clock [link_summary [dict get $domain flops]]
}

# ORDER
# Leaves run from the latest mean arrival to the earliest, so that no scan link launches on an
# earlier leaf than it captures on. Leaves of nearly the same arrival can lie far apart, so the
# next leaf is the nearest of those within the tolerance of the latest one left, and each leaf is
# left from its flop closest to the next. The flops of one leaf already spread over several ps, and
# a tolerance of 1 ps takes about 40% off the scan wire for a few more links that need hold padding.
set tolerance 1.0
set orders {}
dict for {clock domain} $domains {
  set chains [lsearch -all $scan_chain_clocks $clock]
  set members [dict get $domain members]
  set remaining [dict get $domain leaves]
  set start [port_point [$block findBTerm "scan_in\[[lindex $chains 0]\]"]]
  set cursor $start
  set leaves {}
  while {[llength $remaining]} {
    set latest [dict get $leaf_mean [lindex $remaining 0]]
    set best ""
    set best_distance Inf
    foreach leaf $remaining {
      if {[dict get $leaf_mean $leaf] < $latest - $tolerance} break
      foreach inst [dict get $members $leaf] {
        set gap [distance [dict get $place $inst] $cursor]
        if {$gap < $best_distance} {
          set best $leaf
          set best_distance $gap
        }
      }
    }
    lappend leaves $best
    set remaining [without $remaining $best]
    set points [lmap inst [dict get $members $best] {dict get $place $inst}]
    set cursor [lmap axis {0 1} {
      expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point $axis}]] / [llength $points]}
    }]
  }

  set first [nearest [dict get $members [lindex $leaves 0]] $start]
  set order {}
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    set insts [dict get $members [lindex $leaves $index]]
    set next_leaf [lindex $leaves [expr {$index + 1}]]
    set last ""
    set next_first ""
    if {$next_leaf ne ""} {
      set exits [without $insts $first]
      if {![llength $exits]} {
        set exits $insts
      }
      lassign [closest_pair $exits [dict get $members $next_leaf]] last next_first
    }
    lappend order {*}[leaf_walk $insts $first $last]
    set first $next_first
  }

  # CHAIN ENDS
  # A chain must not end on a synchronizer's first stage. Such an end is swapped with the nearest
  # usable flop of its leaf. Failing that, the next usable flop of the following chain moves up
  # to the end and the rest shift down by one, which keeps the leaves in arrival order.
  # A domain whose last leaf holds first stages only can't keep that order. Its usable flop with
  # the earliest clock then moves to the end, and the one early link is reported.
  set count [llength $chains]
  set size [expr {int(ceil([llength $order] / double($count)))}]
  set ends {}
  for {set part 0} {$part < $count} {incr part} {
    lappend ends [expr {min(($part + 1) * $size, [llength $order]) - 1}]
  }
  set moved 0
  foreach end $ends {
    set inst [lindex $order $end]
    if {![first_stage [$inst getName] $clock]} continue
    incr moved
    set candidates {}
    foreach other [dict get $members [dict get $leaf_of $inst]] {
      if {$other eq $inst || [lsearch -exact $order $other] in $ends || [first_stage [$other getName] $clock]} continue
      lappend candidates $other
    }
    set swap [nearest $candidates [dict get $place $inst]]
    if {$swap ne ""} {
      set position [lsearch -exact $order $swap]
      set order [lreplace $order $position $position $inst]
      set order [lreplace $order $end $end $swap]
      continue
    }

    set part [lsearch $ends $end]
    set next_end [lindex $ends [expr {$part + 1}]]
    set found ""
    if {$next_end ne ""} {
      for {set position [expr {$end + 1}]} {$position < $next_end} {incr position} {
        if {![first_stage [[lindex $order $position] getName] $clock]} {
          set found $position
          break
        }
      }
    }
    if {$found ne ""} {
      set order [linsert [lreplace $order $found $found] $end [lindex $order $found]]
      continue
    }

    set positions {}
    for {set position [expr {$part * $size}]} {$position < $end} {incr position} {
      lappend positions [list $position [dict get $arrival [lindex $order $position]]]
    }
    foreach entry [lsort -real -index 1 $positions] {
      set position [lindex $entry 0]
      set other [lindex $order $position]
      if {![first_stage [$other getName] $clock]} {
        set found $position
        break
      }
    }
    if {$found eq ""} {
      error "no usable end for the $clock chain that ends on [$inst getName]"
    }
    set order [linsert [lreplace $order $found $found] $end $other]
    puts [format "%s: %s moved to the end of its chain behind %s (launch minus capture clock %+.1f ps)" \
      $clock [$other getName] [$inst getName] [expr {[dict get $arrival $inst] - [dict get $arrival $other]}]]
  }
  dict set orders $clock [dict create chains $chains size $size order $order moved $moved]
}

# STITCH
set old_nets {}
dict for {clock domain} $domains {
  foreach inst [dict get $domain flops] {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} {
      lappend old_nets [[$pin getNet] getName]
    }
    $pin disconnect
  }
}

dict for {clock plan} $orders {
  set order [dict get $plan order]
  set size [dict get $plan size]
  set part 0
  foreach chain [dict get $plan chains] {
    set group [lrange $order [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    incr part
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $group {
      [$inst findITerm SI] connect $net
      set net [net_of $inst QN]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$scan_out getNet] ne "NULL"} {
      lappend old_nets [[$scan_out getNet] getName]
    }
    $scan_out disconnect
    $scan_out connect $net
    puts "scan chain $chain: $clock, [llength $group] flops"
  }
}

# CLEAN UP
# Repeaters that placement put on the old scan nets go once they drive nothing, and so do nets
# left without a load, back to the first net that still has one.
set removed_cells {}
set removed_nets 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_repeater $inst]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend pending [[$pin getNet] getName]
      }
    }
    lappend removed_cells "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  incr removed_nets
}
set removed_masters {}
foreach cell $removed_cells {
  dict incr removed_masters [regsub {x\w+$} [lindex $cell 1] ""]
}
puts "removed [llength $removed_cells] repeaters ([join [lmap {kind number} $removed_masters {list $kind $number}] {, }]) and $removed_nets nets"
foreach cell $removed_cells {
  puts "  removed $cell"
}

# SUMMARY
dict for {clock domain} $domains {
  lassign [dict get $before $clock] links across_before early_before wire_before
  lassign [link_summary [dict get $domain flops]] links across_after early_after wire_after
  puts [format "%s: %d links, %d leaves, across leaves %d before and %d after, launched on an earlier leaf %d before and %d after" \
    $clock $links [llength [dict get $domain leaves]] $across_before $across_after $early_before $early_after]
  puts [format "%s: SI links %.1f um before and %.1f um after, %d chain ends moved off a synchronizer stage" \
    $clock $wire_before $wire_after [dict get $orders $clock moved]]
}

write_db $backend/1_scan_order.odb
