source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
set backend $::env(BACKEND_DIR)
read_db $backend/3_route.odb
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC)
source [file join [file dirname [info script]] repair_margins.tcl]
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc $::env(SHIFT_SDC)
set_mode func
source [file join [file dirname [info script]] rc.tcl]
set_thread_count 4
set reports $backend/reports
set block [ord::get_db_block]
set hold_margin 5.0

# TIMING ON EXTRACTED WIRES
# With both modes loaded, a pin's arrival is read in the shift scenes, where the scan clock reaches
# the same tree below the clock mux. Every clk_core sink carries the same offset, which cancels in
# the leads and means that the sizing below aims at.
proc scene_slacks {tag} {
  set worst {}
  foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
    set_mode $mode
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    report_check_types -max_slew -max_capacitance -violators > $::reports/eco_${tag}_limits_$mode.rpt
    foreach scene $scenes {
      report_checks -path_delay max -corner $scene -group_path_count 5 -digits 1 > $::reports/eco_${tag}_setup_$scene.rpt
      report_checks -path_delay min -corner $scene -group_path_count 5 -digits 1 > $::reports/eco_${tag}_hold_$scene.rpt
      dict set worst $scene [list [worst_in $::reports/eco_${tag}_setup_$scene.rpt] [worst_in $::reports/eco_${tag}_hold_$scene.rpt]]
    }
  }
  set_mode func
  puts "eco $tag: $worst"
  return $worst
}

# CLOCK BUFFER SIZING
# The SRAM and east port branches were sized on placement estimates, which read the SRAM leads
# up to 5 ps off. Their buffers are sized again here on extracted wires, and their nets rerouted.
proc driver_of {pin_name} {
  set net [[[ord::get_db_block] findITerm $pin_name] getNet]
  [[$net getFirstOutput] getInst] getName
}

proc branch_error {pins target} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + abs([late_arrival $pin] - $target)}]
  }
  return $total
}

# A size is taken only if the clock pins below keep their slew within the limit, or within their
# slew before, where that was over it. Run 24 sized a clock gate with 36 flops from ICGx8DC down
# to ICGx3 for arrival alone, and its flops read up to 69.4 ps of clock pin slew at TT. Slews are
# read in the slow scenes, where run 24 read 100.1 ps behind that gate: 75 ps there keeps a group
# that its driver bounds near 50 ps at TT, but not one that a long wire bounds.
set clock_slew_limit_slow 75.0

proc worst_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]
}

proc retrim {buffer sizes pins target} {
  set start [get_property [get_cells $buffer] ref_name]
  set best_size $start
  set best_error [branch_error $pins $target]
  set slew_bound [expr {max($::clock_slew_limit_slow, [worst_slew $pins])}]
  foreach size $sizes {
    replace_cell $buffer $size
    set error [branch_error $pins $target]
    if {$error < $best_error - 0.5 && [worst_slew $pins] <= $slew_bound} {
      set best_error $error
      set best_size $size
    }
  }
  replace_cell $buffer $best_size
  if {$best_size ne $start} {
    dict set ::resized $buffer 1
  }
}

proc mark_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::marked [$net getName] $net
    }
  }
}

# One incremental round: resized cells are legalized, limits and timing are repaired by mode,
# cells that moved lose their wires with the nets of the resized ones and of the markers, and the
# router goes on from what is left.
proc reroute {repairs} {
  set block [ord::get_db_block]
  global_route -start_incremental
  dict for {buffer unused} $::resized {
    mark_nets [$block findInst $buffer]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  detailed_placement
  # Routed wires can be longer than their estimates: slew and load limits are repaired first.
  # The scan enable and test mode trees are held constant in both modes, which hides their slews
  # from repair, so their case analysis is lifted meanwhile. Sign-off read 379 ps at SS on a
  # test_mode net that the flow's timer gave no slew at all (run 32).
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  dict for {mode kinds} $repairs {
    set_mode $mode
    if {"-setup" in $kinds} {
      unset_dont_use $::slvt_cells
      repair_timing -setup -setup_margin 5 -skip_last_gasp
      set_dont_use $::slvt_cells
    }
    if {"-hold" in $kinds} {
      repair_timing -hold -hold_margin $::repair_margin
    }
  }
  set_mode func
  detailed_placement
  global_connect
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
      mark_nets $inst
    }
  }
  dict for {name net} $::marked {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::reports/eco_route_drc.rpt -verbose 1
}

set slacks [scene_slacks before]

# PASS 1
set_mode func
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set resized {}
set marked {}

# TREE TAILS
# Leaves whose flops sit more than a limit off the flop mean are sized toward it, which trims the
# tails of the unscheduled skew.
set leaf_sizes {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12 BUFx16f BUFx24} {
  lappend leaf_sizes ${size}_ASAP7_75t_L ${size}_ASAP7_75t_R
}
set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set east_names {}
foreach name [east_port_registers] {
  dict set east_names $name 1
}

proc trim_tails {limit} {
  set leaf_pins {}
  set flop_pins {}
  foreach name [clock_flops clk_core] {
    if {[dict exists $::east_names $name]} continue
    set pin [clock_pin_of $name]
    lappend flop_pins $pin
    dict lappend leaf_pins [driver_of [get_full_name $pin]] $pin
  }
  set flop_mean [expr {[tcl::mathop::+ {*}[lmap pin $flop_pins {late_arrival $pin}]] / [llength $flop_pins]}]
  dict for {leaf pins} $leaf_pins {
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}]
    if {abs($mean - $flop_mean) <= $limit} continue
    set is_gate [string match ICG* [get_property [get_cells $leaf] ref_name]]
    if {$is_gate} {
      retrim $leaf $::gate_sizes $pins $flop_mean
      # A gate is slower than a buffer of its drive, so a gated group that stays late gets its
      # feeding buffer sized too, over every flop behind that buffer.
      set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}]
      set feed [driver_of $leaf/CLK]
      if {$mean > $flop_mean + $limit && [regexp {^BUF} [get_property [get_cells $feed] ref_name]]} {
        set below {}
        foreach iterm [[[[[ord::get_db_block] findInst $feed] findITerm Y] getNet] getITerms] {
          if {![$iterm isInputSignal]} continue
          set name [[$iterm getInst] getName]
          if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend below {*}[gated_clock_pins $name]
          } elseif {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set below {}
            break
          } else {
            lappend below [get_pins $name/[[$iterm getMTerm] getName]]
          }
        }
        if {[llength $below]} {
          retrim $feed $::leaf_sizes $below $flop_mean
        }
      }
    } else {
      retrim $leaf $::leaf_sizes $pins $flop_mean
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}]
    if {$mean < $flop_mean - $limit} {
      # An early group, behind a clock gate or on a short leaf, gets a buffer of its own.
      lassign [[[ord::get_db_block] findITerm [get_full_name [lindex $pins 0]]] getAvgXY] found x y
      set buffer [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name gated_delay_buffer -net_name gated_delay]]
      dict set ::resized $buffer 1
      retrim $buffer $::leaf_sizes $pins $flop_mean
    } elseif {$mean > $flop_mean + $limit && !$is_gate} {
      # A late leaf behind a clock gate: the gate is sized up.
      set up $leaf
      for {set level 0} {$level < 3} {incr level} {
        set up [driver_of $up/A]
        if {$up eq "" || [string match ICG* [get_property [get_cells $up] ref_name]]} break
        if {[llength [get_pins -quiet $up/A]] == 0} break
      }
      if {[string match ICG* [get_property [get_cells $up] ref_name]]} {
        retrim $up $::gate_sizes $pins $flop_mean
      }
      # A leaf at its largest size that stays late gets a larger feeding buffer, sized over every
      # flop behind that buffer.
      set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}]
      set feed [driver_of $leaf/A]
      if {$mean > $flop_mean + $limit && [regexp {^BUF} [get_property [get_cells $feed] ref_name]]} {
        set below {}
        foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $feed/Y]] -filter "direction == input"] {
          set inst [get_full_name [get_cells -of_objects $load]]
          if {[dict exists $leaf_pins $inst]} {
            lappend below {*}[dict get $leaf_pins $inst]
          }
        }
        if {[llength $below]} {
          retrim $feed $::leaf_sizes $below $flop_mean
        }
      }
    }
  }
  return $flop_pins
}

# GATED BRANCHES
# A gate is slower than a buffer of its drive, and some gated branches have two buffer levels
# behind their gate, so their flops stay late whatever the sizes. Such a gate is moved up to one of
# the three nets above its feeding buffer, behind a buffer of its own, at the net and size that
# bring its flops nearest the flop mean.
proc retap_late_gates {limit} {
  set block [ord::get_db_block]
  set flop_pins [lmap name [clock_flops clk_core] {expr {[dict exists $::east_names $name] ? [continue] : [clock_pin_of $name]}}]
  foreach gate [clock_gates clk_core] {
    set pins [gated_clock_pins $gate]
    if {![llength $pins]} continue
    # Each new tap loads a net above it and delays every sink below that net, so the mean is
    # read again for each gate. Against the first reading, one netlist saw each tap make the
    # next gates look later, until 40 of 46 gates were moved and the flops were 57 ps late.
    set flop_mean [expr {[tcl::mathop::+ {*}[lmap pin $flop_pins {late_arrival $pin}]] / [llength $flop_pins]}]
    set start [branch_error $pins $flop_mean]
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}]
    if {$mean <= $flop_mean + $limit} continue
    set iterm [$block findITerm $gate/CLK]
    set home [$iterm getNet]
    set candidates {}
    set feed [driver_of $gate/CLK]
    for {set level 0} {$level < 3} {incr level} {
      if {![regexp {^BUF} [get_property [get_cells $feed] ref_name]] || [string match gate_tap_buffer* $feed]} break
      set up_net [[[$block findInst $feed] findITerm A] getNet]
      set feed [driver_of $feed/A]
      # The clock mux drives the root buffer alone.
      if {![regexp {^BUF} [get_property [get_cells $feed] ref_name]]} break
      lappend candidates $up_net
    }
    if {![llength $candidates]} continue
    $iterm disconnect
    $iterm connect [lindex $candidates 0]
    lassign [$iterm getAvgXY] found x y
    set tap [get_full_name [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $gate/CLK] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name gate_tap_buffer -net_name gate_tap]]
    set tap_input [[$block findInst $tap] findITerm A]
    set best {}
    set best_error $start
    foreach net $candidates {
      $tap_input disconnect
      $tap_input connect $net
      foreach size $::leaf_sizes {
        replace_cell $tap $size
        set error [branch_error $pins $flop_mean]
        if {$error < $best_error - 0.5 * [llength $pins]} {
          set best [list $net $size]
          set best_error $error
        }
      }
    }
    if {![llength $best]} {
      remove_buffers $tap
      $iterm disconnect
      $iterm connect $home
      continue
    }
    lassign $best net size
    $tap_input disconnect
    $tap_input connect $net
    replace_cell $tap $size

    # A tap that delays the other sinks by more than a picosecond costs more than it gains.
    set new_mean [expr {[tcl::mathop::+ {*}[lmap pin $flop_pins {late_arrival $pin}]] / [llength $flop_pins]}]
    if {$new_mean > $flop_mean + 1.0} {
      puts [format "eco: gate %s stays, a tap on %s would move the flop mean from %.1f to %.1f ps" $gate [$net getName] $flop_mean $new_mean]
      remove_buffers $tap
      $iterm disconnect
      $iterm connect $home
      continue
    }
    dict set ::resized $tap 1
    mark_nets [$block findInst [driver_of $gate/CLK]]
    foreach old [$home getITerms] {
      if {[$old isOutputSignal]} {
        mark_nets [$old getInst]
      }
    }
    set after [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}]
    puts [format "eco: gate %s on %s behind %s, its flops %.1f ps late on average, were %.1f, flop mean %.1f" $gate [$net getName] $size $after $mean $flop_mean]
  }
}

retap_late_gates 8
set flop_pins [trim_tails 8]
puts "eco: [dict size $resized] leaf buffers resized or added"
if {[dict size $resized]} {
  reroute {}
  set slacks [scene_slacks tails]
}

# PASS 2
set_mode func
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set resized {}
set marked {}

# SRAM AND EAST PORT BRANCHES
# Each SRAM hangs on its own buffer below a group buffer. One size step of the SRAM buffer moves its
# clock by up to 20 ps, so group and SRAM buffers are sized together, aiming at a lead of 35 ps, the
# middle of the schedule's 30 to 40.
# The SRAM branch is SLVT, since the registers' tree is SLVT too.
set sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# The SRAM buffers also take the in-between drives and LVT twins, whose steps are a few
# picoseconds, so that the lead can be set to about a picosecond.
set group_sizes [concat $sizes BUFx24_ASAP7_75t_SL]
set macro_sizes {}
foreach size {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {
  lappend macro_sizes ${size}_ASAP7_75t_SL ${size}_ASAP7_75t_L
}
set macro_lead 35.0
set macro_groups {}
set macro_buffers {}
foreach inst [macro_insts] {
  set name [$inst getName]
  set macro_buffer [driver_of $name/clk]
  dict lappend macro_groups [driver_of $macro_buffer/A] $name
  dict set macro_buffers $name $macro_buffer
}

proc macro_leads {} {
  set leads {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    dict set leads $name [expr {[macro_neighbour_mean $inst] - [late_arrival [get_pins $name/clk]]}]
  }
  return $leads
}

# Every group size is tried, each SRAM buffer then takes the size nearest its target, and the
# group keeps the choice with the smallest worst error.
proc size_macro_group {group_buffer names} {
  set targets {}
  foreach name $names {
    dict set targets $name [expr {[macro_neighbour_mean [[ord::get_db_block] findInst $name]] - $::macro_lead}]
  }
  set starts [list $group_buffer [get_property [get_cells $group_buffer] ref_name]]
  foreach name $names {
    set buffer [dict get $::macro_buffers $name]
    lappend starts $buffer [get_property [get_cells $buffer] ref_name]
  }
  set best {}
  set best_worst ""
  foreach group_size $::group_sizes {
    replace_cell $group_buffer $group_size
    set choice [list $group_buffer $group_size]
    set worst 0.0
    foreach name $names {
      set buffer [dict get $::macro_buffers $name]
      set pin [get_pins $name/clk]
      set name_best ""
      foreach size $::macro_sizes {
        replace_cell $buffer $size
        set error [expr {abs([late_arrival $pin] - [dict get $targets $name])}]
        if {$name_best eq "" || $error < $name_error} {
          set name_best $size
          set name_error $error
        }
      }
      replace_cell $buffer $name_best
      lappend choice $buffer $name_best
      set worst [expr {max($worst, $name_error)}]
    }
    if {$best_worst eq "" || $worst < $best_worst - 0.2} {
      set best $choice
      set best_worst $worst
    }
  }
  dict for {buffer size} $best {
    replace_cell $buffer $size
    if {$size ne [dict get $starts $buffer]} {
      dict set ::resized $buffer 1
    }
  }
  return $best_worst
}

dict for {group_buffer names} $macro_groups {
  set worst [size_macro_group $group_buffer $names]
  puts [format "eco: SRAM group %s, worst lead error %.1f ps" $group_buffer $worst]
}
# The east branch's two feed buffers and its middle buffer are sized together toward the flop mean,
# the middle of the 280 to 320 ps window, before the leaves are evened out. The middle buffer starts
# at BUFx4 and each feed, which drives one pin, at BUFx3. A choice whose edges pass the slew limit
# anywhere in the branch pays for the excess, because a BUFx2 middle buffer met the mean only with a
# 128 ps edge at the leaves at SS.
set east_pins [lmap name [east_port_registers] {get_pins $name/CLK}]
set flop_late_mean [expr {[tcl::mathop::+ {*}[lmap pin $flop_pins {late_arrival $pin}]] / [llength $flop_pins]}]
set east_feed [get_full_name [get_cells east_port_feed_buffer*]]
set east_second [get_full_name [get_cells east_port_second_feed_buffer*]]
set east_middle [get_full_name [get_cells east_port_middle_buffer*]]
set east_inputs [concat [get_pins $east_second/A] [get_pins $east_middle/A] \
  [get_pins -of_objects [get_nets -of_objects [get_pins $east_middle/Y]] -filter "direction == input"] $east_pins]
set east_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set east_slew_limit 55.0

proc east_score {} {
  set slew [tcl::mathfunc::max {*}[lmap pin $::east_inputs {get_property $pin slew_max}]]
  expr {[branch_error $::east_pins $::flop_late_mean] + [llength $::east_pins] * 10.0 * max(0.0, $slew - $::east_slew_limit)}
}

set east_start [lmap buffer [list $east_feed $east_second $east_middle] {get_property [get_cells $buffer] ref_name}]
set east_best $east_start
set east_error [east_score]
foreach feed_size [concat BUFx3_ASAP7_75t_L $east_sizes] {
  replace_cell $east_feed $feed_size
  foreach second_size [concat BUFx3_ASAP7_75t_L $east_sizes] {
    replace_cell $east_second $second_size
    foreach middle_size $east_sizes {
      replace_cell $east_middle $middle_size
      set error [east_score]
      if {$error < $east_error - 0.5 * [llength $east_pins]} {
        set east_error $error
        set east_best [list $feed_size $second_size $middle_size]
      }
    }
  }
}
foreach buffer [list $east_feed $east_second $east_middle] size $east_best {
  replace_cell $buffer $size
}

# A finer pass tries every drive and its RVT twin on each of the three buffers in turn, whose
# steps are a few picoseconds.
set east_fine {}
foreach size {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f} {
  lappend east_fine ${size}_ASAP7_75t_L ${size}_ASAP7_75t_R
}
foreach round {1 2} {
  foreach index {0 1 2} buffer [list $east_feed $east_second $east_middle] {
    foreach size $east_fine {
      if {$index == 2 && [string match BUFx3_* $size]} continue
      replace_cell $buffer $size
      set error [east_score]
      if {$error < $east_error - 0.2 * [llength $east_pins]} {
        set east_error $error
        lset east_best $index $size
      }
    }
    replace_cell $buffer [lindex $east_best $index]
  }
}
if {$east_best ne $east_start} {
  foreach buffer [list $east_feed $east_second $east_middle] {
    dict set resized $buffer 1
  }
}
set east_mean [expr {[tcl::mathop::+ {*}[lmap pin $east_pins {late_arrival $pin}]] / [llength $east_pins]}]
puts [format "eco: east branch %s, mean %.1f ps against a flop mean of %.1f ps, worst slew %.1f ps" $east_best $east_mean $flop_late_mean \
  [tcl::mathfunc::max {*}[lmap pin $east_inputs {get_property $pin slew_max}]]]
set leaves {}
foreach pin $east_pins {
  dict lappend leaves [driver_of [get_full_name $pin]] $pin
}
dict for {leaf pins} $leaves {
  retrim $leaf [lrange $east_fine 2 end] $pins $east_mean
}

# SHIFT CLOCK BALANCE
# In shift mode scan_clk reaches each domain through its clock mux, and the paths between domains
# are timed for hold. The scan_clk wire to the clk_adc and clk_reg muxes is long, so placement
# estimates misjudged it by some 30 ps, and the chain is set here on extracted wires. Each domain's
# chain of BUFx2 cells ahead of its mux's scan_clk input takes the length that gives its crossings
# with clk_core, both ways and at both corners, the most hold slack. The functional clocks do not
# pass through these buffers.
proc crossing_cells {clock} {
  set into {}
  set out {}
  set domain {}
  foreach cell [all_registers -clock clk_core -cells] {
    dict set domain [get_full_name $cell] 1
  }
  foreach name [clock_flops $clock] {
    foreach pin [get_pins -quiet "$name/Q $name/QN"] {
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[get_property $end is_port]} continue
        set other [get_full_name [get_property $end instance]]
        if {[dict exists $domain $other]} {
          dict set into launch $name 1
          dict set into capture $other 1
        }
      }
    }
    foreach pin [get_pins -quiet $name/D] {
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_port]} continue
        set other [get_full_name [get_property $start instance]]
        if {[dict exists $domain $other]} {
          dict set out launch $other 1
          dict set out capture $name 1
        }
      }
    }
  }
  list [list [dict keys [dict get $into launch]] [dict keys [dict get $into capture]]] \
    [list [dict keys [dict get $out launch]] [dict keys [dict get $out capture]]]
}

proc crossing_slack {paths} {
  set worst ""
  foreach scene {shift_slow shift_fast} {
    foreach pair $paths {
      lassign $pair launch capture
      foreach end [find_timing_paths -path_delay min -from [get_cells $launch] -to [get_cells $capture] -scene $scene] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

proc mark_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::marked [$net getName] $net
  }
}

set shift_chains {}
foreach clock {clk_adc clk_reg} {
  set_mode func
  set paths [crossing_cells $clock]
  set net [[$block findBTerm $clock] getNet]
  while 1 {
    set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set mux [$load getInst]
    if {[string match AO22* [[$mux getMaster] getName]]} break
    set net [[$mux findITerm Y] getNet]
  }
  set mux [$mux getName]
  set_mode shift
  set chain {}
  while {[string match shift_delay_buffer* [set driver [driver_of $mux/B1]]]} {
    remove_buffers $driver
  }
  lassign [[$block findInst $mux] getLocation] x y
  set chain_slacks [list [crossing_slack $paths]]
  set best 0
  while {[llength $chain] < 12} {
    lappend chain [get_full_name [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $mux/B1] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0 + 0.27}]] -buffer_name shift_delay_buffer -net_name shift_delay]]
    lappend chain_slacks [crossing_slack $paths]
    if {[lindex $chain_slacks end] > [lindex $chain_slacks $best] + 0.5} {
      set best [llength $chain]
    } elseif {[llength $chain] > $best + 1} {
      break
    }
  }
  foreach buffer [lrange $chain $best end] {
    remove_buffers $buffer
  }
  set chain [lrange $chain 0 [expr {$best - 1}]]
  foreach buffer $chain {
    dict set resized $buffer 1
  }
  mark_net [[[$block findInst $mux] findITerm B1] getNet]
  dict set shift_chains $clock [llength $chain]
  puts [format "eco: shift clock balance, %s behind %d delay buffers, worst crossing hold %s ps (by length: %s)" $clock [llength $chain] \
    [format %.1f [lindex $chain_slacks $best]] [join [lmap slack $chain_slacks {format %.1f $slack}] " "]]
}
set_mode func
puts "eco: [dict size $resized] clock buffers resized or added"

# SETUP MISSES
# Hold waits until every clock buffer has its final size.
set repairs {}
foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
  foreach scene $scenes {
    lassign [dict get $slacks $scene] setup hold
    if {$setup ne "" && $setup < 0} {
      dict lappend repairs $mode -setup
    }
  }
}

# ROUTER VIOLATIONS
# Nets at the checker's markers lose their wires and are routed again.
drt::check_drc -output_file $reports/eco_drc_before.rpt
set file [open $reports/eco_drc_before.rpt]
foreach line [split [read $file] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set marked $name $net
    }
  }
}
close $file
puts "eco: [dict size $marked] nets marked, repairs: $repairs"

if {[dict size $marked] || [dict size $repairs] || [dict size $resized]} {
  reroute $repairs
  scene_slacks after
}

# EAST PORT LEAVES ON THE ROUTED WIRES
# The east leaves were evened out before the last reroutes, and a leaf that the tree stage gave a
# delay buffer can drift most: in run 30 the port_index leaf ended 13.6 ps behind the port_bin
# leaves. While the east registers spread over more than the limit, each leaf, and the delay
# buffer ahead of it, is sized toward the branch's mean.
set east_delay_sizes [concat BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R $east_fine]
proc even_east_leaves {limit} {
  set arrivals [lmap pin $::east_pins {late_arrival $pin}]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  if {$spread <= $limit} {
    return $spread
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set leaves {}
  foreach pin $::east_pins {
    dict lappend leaves [driver_of [get_full_name $pin]] $pin
  }
  dict for {leaf pins} $leaves {
    set feed [driver_of $leaf/A]
    if {[string match east_port_delay_buffer* $feed]} {
      retrim $feed $::east_delay_sizes $pins $mean
    }
    retrim $leaf [lrange $::east_fine 2 end] $pins $mean
  }
  return $spread
}

# SRAM LEADS AND TREE TAILS ON THE ROUTED WIRES
# Rerouting moves the leads by a picosecond or so. A group with an SRAM less than 2 ps inside the
# window is sized again, and leaves more than 6 ps off the flop mean once more, and the design is
# rerouted. A large first round can move the leads by 10 ps, so up to five rounds run.
foreach round {1 2 3 4 5} {
  set_mode func
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  set leads [macro_leads]
  puts "eco leads, round $round: [join [lmap {name lead} $leads {format %.1f $lead}] { }]"
  set resized {}
  set marked {}
  dict for {group_buffer names} $macro_groups {
    set off 0
    foreach name $names {
      set lead [dict get $leads $name]
      if {$lead < 32.0 || $lead > 38.0} {
        set off 1
      }
    }
    if {$off} {
      size_macro_group $group_buffer $names
    }
  }
  trim_tails 6
  puts [format "eco east leaves, round %d: spread %.1f ps" $round [even_east_leaves 6.0]]
  if {![dict size $resized]} {
    break
  }
  puts "eco: [dict size $resized] SRAM and leaf clock buffers resized again"
  reroute {}
  scene_slacks leads_$round
}
# HOLD
# Hold is repaired once, on extracted wires with every clock buffer at its final size, in both modes
# at both corners. The margin covers the difference between this extraction and sign-off's.
# The repair aims 2 ps above the margin, which routing its own buffers takes back on a few ends.
set resized {}
set marked {}
set repair_margin [expr {$hold_margin + 2.0}]
reroute {func -hold shift -hold}
set slacks [scene_slacks hold]

# HOLD BUFFER TRIM
# The repair pads an end for its worst corner with the buffer delay of another, so many ends keep
# several buffers' worth of slack. A buffer goes where every corner and mode keeps the margin without
# it, and setup holds, judged on rerouted and extracted wires.
source [file join [file dirname [info script]] hold_trim.tcl]
set marked [trim_hold_buffers $hold_margin]
set resized {}
reroute {}
set slacks [scene_slacks trimmed]

# HOLD CHECK
# Routing the trim's changes moves some ends by a picosecond or two, so any end that fell under the
# margin is repaired again, and the step fails if one stays under zero.
foreach round {1 2} {
  set short {}
  foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
    foreach scene $scenes {
      set hold [lindex [dict get $slacks $scene] 1]
      if {$hold ne "" && $hold < $hold_margin} {
        dict set short $mode -hold
      }
    }
  }
  if {![dict size $short]} break
  set resized {}
  set marked {}
  set repair_margin $hold_margin
  reroute $short
  set slacks [scene_slacks hold_check_$round]
}
dict for {scene figures} $slacks {
  set hold [lindex $figures 1]
  if {$hold eq "" || $hold < 0} {
    error "hold misses by [expr {$hold eq "" ? "an unknown amount" : -$hold}] ps in $scene after the ECO"
  }
}

set_mode func
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set leads [dict values [macro_leads]]
puts [format "eco: SRAM leads %.1f to %.1f ps" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
set sink_pins {}
foreach clock {clk_core clk_adc clk_reg} {
  lappend sink_pins {*}[lmap name [clock_flops $clock] {clock_pin_of $name}]
}
set worst_sink [lindex [lsort -real -decreasing -index 1 [lmap pin $sink_pins {list [get_full_name $pin] [get_property $pin slew_max]}]] 0]
puts [format "eco: worst register clock pin slew %.1f ps in the slow scenes, at %s (limit for sizing %.0f ps)" \
  [lindex $worst_sink 1] [lindex $worst_sink 0] $clock_slew_limit_slow]

write_db $backend/4_eco.odb
