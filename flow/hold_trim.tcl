namespace eval hold_trim {
  variable tolerance 0.5
  variable most_rounds 20
  variable modes {func shift}
  variable route_guard 5.0
}

# FIGURES
proc hold_trim::scene_names {} {
  lmap scene [get_scenes] {get_name $scene}
}

proc hold_trim::worst_by_scene {scenes} {
  set worst {}
  foreach scene $scenes {
    dict set worst $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $worst
}

# Worst early slack through a buffer in one scene, and the buffer's delay on that path. An empty
# slack means that no timed path passes the buffer in that scene.
proc hold_trim::figures {name scene} {
  set end [lindex [find_timing_paths -path_delay min -through [get_pins $name/Y] -scene $scene] 0]
  if {$end eq ""} {
    return {{} 0.0}
  }
  set arrivals {}
  foreach point [get_property $end points] {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set delay 0.0
  if {[dict exists $arrivals $name/A] && [dict exists $arrivals $name/Y]} {
    set delay [expr {[dict get $arrivals $name/Y] - [dict get $arrivals $name/A]}]
  }
  return [list [get_property $end slack] $delay]
}

# Ends under a slack limit in one scene, each with its worst slack and the pins of that path.
proc hold_trim::ends_under {delay scene limit} {
  set ends {}
  foreach end [find_timing_paths -path_delay $delay -scene $scene -slack_max $limit \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {[dict exists $ends $pin] && [lindex [dict get $ends $pin] 0] <= $slack} continue
    dict set ends $pin [list $slack [lmap point [get_property $end points] {get_full_name [get_property $point pin]}]]
  }
  return $ends
}

proc hold_trim::driver_name {net} {
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    return [[$iterm getInst] getName]
  }
  return ""
}

# The timer's name of an instance pin. The database keeps brackets in names escaped.
proc hold_trim::pin_name {iterm} {
  regsub -all {\\(.)} [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {\1}
}

proc hold_trim::driver_pin {net} {
  set iterm [$net getFirstOutput]
  if {$iterm ne "NULL"} {
    return [pin_name $iterm]
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm ne ""} {
    return [regsub -all {\\(.)} [$bterm getName] {\1}]
  }
  return ""
}

# SERIES BUFFERS
# Buffers in series carry one path set, so a buffer's slack falls by the delays of the removed
# buffers above it and of the worst removed branch below it. Returns the delay removed along the
# worst branch from the node down, or -1 where a node would fall under the margin.
proc hold_trim::branch_loss {node scene above} {
  variable figures
  variable children
  variable chosen
  variable margin
  lassign [dict get $figures $node $scene] slack delay
  set own [expr {[dict exists $chosen $node] ? $delay : 0.0}]
  set below 0.0
  foreach child [dict get $children $node] {
    set loss [branch_loss $child $scene [expr {$above + $own}]]
    if {$loss < 0} {
      return -1
    }
    set below [expr {max($below, $loss)}]
  }
  set loss [expr {$above + $own + $below}]
  if {$slack ne "" && $loss > 0 && $slack - $loss < $margin} {
    return -1
  }
  return [expr {$own + $below}]
}

proc hold_trim::root_of {name} {
  variable parent
  while {[dict get $parent $name] ne ""} {
    set name [dict get $parent $name]
  }
  return $name
}

proc hold_trim::tree_fits {name scenes} {
  set root [root_of $name]
  foreach scene $scenes {
    if {[branch_loss $root $scene 0.0] < 0} {
      return 0
    }
  }
  return 1
}

# REMOVAL
# The loads move to the input net and the output net goes with the buffer. Each load pin remembers
# which removed buffers used to stand before it, so that a miss can be traced back to them.
proc hold_trim::remove {name} {
  variable reached
  variable merged
  variable touched
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set before {}
  if {[dict exists $reached $name/A]} {
    set before [dict get $reached $name/A]
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    set pin [pin_name $iterm]
    if {[dict exists $reached $pin]} {
      dict set reached $pin [lsort -unique [concat [dict get $reached $pin] $name $before]]
    } else {
      dict set reached $pin [lsort -unique [concat $name $before]]
    }
    $iterm disconnect
    $iterm connect $input
  }
  dict lappend merged [driver_pin $input] $name
  odb::dbInst_destroy $inst
  dict unset touched [$output getName]
  odb::dbNet_destroy $output
  dict set touched [$input getName] 1
}

# Buffers to put back for the misses of one round. A hold miss puts back the slowest buffers that
# stood on its path until their delays cover the shortfall and a picosecond more, since a buffer
# put back regains less than its own delay where it unloads its driver. A setup miss, or a hold miss that no
# removed load explains, puts back every buffer merged into a net that the path passes.
proc hold_trim::put_back_for {misses scene} {
  variable reached
  variable merged
  variable figures
  set back {}
  dict for {key miss} $misses {
    lassign $miss kind shortfall points
    set found {}
    foreach point $points {
      if {[dict exists $reached $point]} {
        lappend found {*}[dict get $reached $point]
      }
    }
    if {$kind eq "setup" || ![llength $found]} {
      foreach point $points {
        if {[dict exists $merged $point]} {
          lappend found {*}[dict get $merged $point]
        }
      }
      if {$kind eq "setup"} {
        lappend back {*}$found
        continue
      }
    }
    set found [lmap buffer [lsort -unique $found] {list [lindex [dict get $figures $buffer $scene] 1] $buffer}]
    set found [lsort -real -decreasing -index 0 $found]
    set regained 0.0
    foreach entry $found {
      if {$regained >= $shortfall + 1.0} break
      lassign $entry delay buffer
      lappend back $buffer
      set regained [expr {$regained + $delay}]
    }
  }
  return [lsort -unique $back]
}

# Short ends of every scene, against the margins or, where an end was already short, against
# its own slack before. Returns their count and the buffers to put back.
proc hold_trim::check {scenes short margin setup_margin} {
  variable tolerance
  variable route_guard
  variable reached
  set count 0
  set back {}
  foreach scene $scenes {
    set misses {}
    foreach {kind delay limit} [list hold min $margin setup max $setup_margin] {
      set search [expr {$kind eq "hold" ? $limit + $route_guard : $limit}]
      dict for {pin found} [ends_under $delay $scene $search] {
        lassign $found slack points
        set floor $limit
        if {$kind eq "hold"} {
          foreach point $points {
            if {[dict exists $reached $point]} {
              set floor [expr {$limit + $route_guard}]
              break
            }
          }
        }
        if {[dict exists $short $kind $scene $pin]} {
          set floor [expr {min($floor, [lindex [dict get $short $kind $scene $pin] 0] - $tolerance)}]
        }
        if {$slack < $floor} {
          dict set misses $kind,$pin [list $kind [expr {$floor - $slack}] $points]
        }
      }
    }
    incr count [dict size $misses]
    lappend back {*}[put_back_for $misses $scene]
  }
  return [list $count [lsort -unique $back]]
}

proc hold_trim::extract {} {
  variable modes
  foreach mode $modes {
    set_mode $mode
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
  }
  set_mode [lindex $modes 0]
}

# The merged nets lose their wires and are routed again.
proc hold_trim::route {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -verbose 0
  extract
}

# TRIM
# Removes the hold buffers that every scene can do without, keeping hold slack at least margin
# and setup slack at least setup_margin, or where an end was already short, no worse than before.
# The merged nets come back routed and extracted. They are returned as name and net, for a later
# reroute to take up again.
proc trim_hold_buffers {margin {setup_margin 0.0}} {
  namespace upvar hold_trim figures figures children children parent parent chosen chosen \
    reached reached merged merged touched touched tolerance tolerance most_rounds most_rounds
  set hold_trim::margin $margin
  set started [clock milliseconds]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set scenes [hold_trim::scene_names]
  hold_trim::extract
  set worst_before [hold_trim::worst_by_scene $scenes]

  # HOLD BUFFERS
  set buffers {}
  set areas {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
      lappend buffers [$inst getName]
      dict set areas [$inst getName] [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
  }
  set parent {}
  set children {}
  foreach name $buffers {
    dict set children $name {}
  }
  foreach name $buffers {
    set above [hold_trim::driver_name [[[$block findInst $name] findITerm A] getNet]]
    if {![dict exists $children $above]} {
      set above ""
    }
    dict set parent $name $above
    if {$above ne ""} {
      dict lappend children $above $name
    }
  }

  # CANDIDATES
  # A buffer on a port's net stays, so that no port meets logic without a buffer between, which
  # sign-off checks. The cheap test against the worst slack of any scene and the fastest delay
  # drops the buffers that cannot go before the per-scene paths are traced.
  set candidates {}
  foreach name $buffers {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[$inst isDoNotTouch] || [$input isSpecial] || [$output isSpecial]} continue
    if {[llength [$input getBTerms]] || [llength [$output getBTerms]] || [llength [$output getITerms]] < 2} continue
    set pin_in [get_pins $name/A]
    set pin_out [get_pins $name/Y]
    set slack [get_property $pin_out slack_min]
    set delay 0.0
    foreach edge {rise fall} {
      set late [get_property $pin_out arrival_min_$edge]
      set early [get_property $pin_in arrival_min_$edge]
      if {[string is double -strict $late] && [string is double -strict $early] && abs($late - $early) < 1e6} {
        set delay [expr {max($delay, $late - $early)}]
      }
    }
    if {![string is double -strict $slack] || $slack - $margin >= $delay} {
      lappend candidates $name
    }
  }
  set traced {}
  foreach name $candidates {
    set root [hold_trim::root_of $name]
    if {[dict exists $traced $root]} continue
    dict set traced $root 1
    set stack [list $root]
    while {[llength $stack]} {
      set stack [lassign $stack node]
      foreach scene $scenes {
        dict set figures $node $scene [hold_trim::figures $node $scene]
      }
      lappend stack {*}[dict get $children $node]
    }
  }

  # SELECTION
  # Most spare slack first. A buffer is chosen where its whole series still keeps the margin.
  set order {}
  foreach name $candidates {
    set spare 1e9
    foreach scene $scenes {
      lassign [dict get $figures $name $scene] slack delay
      if {$slack ne ""} {
        set spare [expr {min($spare, $slack - $margin - $delay)}]
      }
    }
    if {$spare >= 0} {
      lappend order [list $spare $name]
    }
  }
  set chosen {}
  foreach entry [lsort -real -decreasing -index 0 $order] {
    set name [lindex $entry 1]
    dict set chosen $name 1
    if {![hold_trim::tree_fits $name $scenes]} {
      dict unset chosen $name
    }
  }
  set first_choice [dict size $chosen]

  # CHECKED REMOVAL
  # Each round removes the chosen buffers in a trial and times them first on estimates for the
  # merged nets, then on their new routes. The estimates were seen up to 16 ps slower than the
  # routes on the long nets to the SRAM inputs, so only the routed timing decides. A round with a
  # short end is taken back whole, and the buffers traced to its short ends leave the choice.
  # Routing the same nets once more moved their hold by up to 5 ps, so ends behind a removed
  # buffer must keep route_guard beyond the margin.
  set short {}
  foreach scene $scenes {
    dict set short hold $scene [hold_trim::ends_under min $scene [expr {$margin + $hold_trim::route_guard}]]
    dict set short setup $scene [hold_trim::ends_under max $scene $setup_margin]
  }
  suppress_message STA 3192
  set kept 0
  for {set round 1} {$round <= $most_rounds && [dict size $chosen]} {incr round} {
    set reached {}
    set merged {}
    set touched {}
    begin_trial
    foreach name [dict keys $chosen] {
      hold_trim::remove $name
    }
    set stage estimates
    lassign [hold_trim::check $scenes $short $margin $setup_margin] miss_count back
    if {!$miss_count} {
      set stage routes
      hold_trim::route [dict keys $touched]
      lassign [hold_trim::check $scenes $short $margin $setup_margin] miss_count back
    }
    puts [format "hold trim round %d: %d removed, on %s %d ends short, %d to put back" \
      $round [dict size $chosen] $stage $miss_count [llength $back]]
    if {!$miss_count} {
      end_trial -keep
      set kept 1
      break
    }
    end_trial -undo
    if {![llength $back]} {
      puts "hold trim: short ends that no removed buffer explains, nothing removed"
      break
    }
    foreach name $back {
      dict unset chosen $name
    }
  }
  unsuppress_message STA 3192
  if {!$kept} {
    set chosen {}
    set touched {}
  }

  # SUMMARY
  set area 0.0
  foreach name [dict keys $chosen] {
    set area [expr {$area + [dict get $areas $name]}]
  }
  set worst_after [hold_trim::worst_by_scene $scenes]
  puts [format "hold trim: %d hold buffers, %d chosen, %d removed (%.2f um2), %d put back, %.1f s" \
    [llength $buffers] $first_choice [dict size $chosen] $area [expr {$first_choice - [dict size $chosen]}] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
  puts [format "hold trim: %-12s %13s %13s %13s %13s" scene "hold before" "hold after" "setup before" "setup after"]
  foreach scene $scenes {
    lassign [dict get $worst_before $scene] setup_before hold_before
    lassign [dict get $worst_after $scene] setup_after hold_after
    puts [format "hold trim: %-12s %13.1f %13.1f %13.1f %13.1f" $scene $hold_before $hold_after $setup_before $setup_after]
  }

  set nets {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  set ::hold_trim_nets $nets
  return $nets
}
