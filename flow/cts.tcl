source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
set backend $::env(BACKEND_DIR)
read_db $backend/0_place.odb
read_sdc $::env(FUNC_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_thread_count 4
set reports $backend/reports
file mkdir $reports
set block [ord::get_db_block]

# CLOCK WIRES
# The tree runs on M5 and above, at 19 ohm/um against the platform's blended 51.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, far from their flops' timing.
# Their clock pins are taken off here and hung on the register tree once it stands.
set macro_roots {}
foreach inst [macro_insts] {
  set pin [$inst findITerm clk]
  dict set macro_roots [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# CLK_ADC SINKS
# clk_adc gets a tree of its own, built after the tree builder has run, so its sinks are taken off
# the clock mux here.
set adc_mux [[lindex [lmap iterm [[[$block findBTerm clk_adc] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
set adc_root [[$adc_mux findITerm Y] getNet]
set adc_sinks {}
foreach iterm [$adc_root getITerms] {
  if {![$iterm isInputSignal]} continue
  set master [[[$iterm getInst] getMaster] getName]
  if {![regexp {^(SDFH|ICG)} $master]} {
    error "clk_adc drives [[$iterm getInst] getName] ($master) before the tree is built"
  }
  lappend adc_sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}

# SPARE FLOPS
# The spare flops stand in small groups all over the die. Left on the root, they drew the tree
# builder out to 86 far places and made the whole tree about 15 ps later, so they are taken off
# here and each is hung on the leaf of the nearest clk_core flop once the tree stands.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm CLK] disconnect
    lappend spare_flops $inst
  }
}

# CLOCK TREES
# The tree builder's buffers are SLVT. With LVT, release 2.2's clk_core flops sat at 308.0 ps
# nominal at SS on average, and the speed grade keeps that mean at 295 ps or less, so that the
# latest flop and the east port branch stay inside their windows (plan, section Synchronizers).
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
unset_dont_use $tree_buffers
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $tree_buffers \
  -max_skew 40 -max_slew 60 -apply_ndr half -no_tree_balance -no_gate_clones
set_propagated_clock [all_clocks]

# PORT BUFFER
# The tree builder moves the clock mux to the middle of its sinks and buffers the wire from the
# pin. It left that buffer 27 um along the edge from the pin (run 29), which put about 30 ps on
# every sink of clk_core. The buffer is set on the free site nearest the pin.
source [file join [file dirname [info script]] units.tcl]
free_sites {PLACED FIRM LOCKED COVER}
set core_port [$block findBTerm clk_core]
set port_box [[lindex [$core_port getBPins] 0] getBBox]
foreach iterm [[$core_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] old_x old_y
  $inst setPlacementStatus PLACED
  put $inst [free_span [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMax] + 1000}] [[$inst getMaster] getWidth] 0]
  lassign [$inst getLocation] new_x new_y
  puts [format "clk_core port buffer %s moved from (%.1f, %.1f) to (%.1f, %.1f)" [$inst getName] \
    [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$new_x / 1000.0}] [expr {$new_y / 1000.0}]]
}

# A leaf is the net of a flop that a tree buffer drives, so no spare lands behind a clock gate.
set leaf_flops {}
foreach name [clock_flops clk_core] {
  set inst [$block findInst [string map {\\ ""} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "no flop $name in the database"
  }
  if {[string match spare_* $name] || [$inst findITerm CLK] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend leaf_flops [list $x $y $net]
}
foreach spare $spare_flops {
  lassign [$spare getLocation] spare_x spare_y
  set best ""
  foreach flop $leaf_flops {
    lassign $flop x y net
    set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$spare findITerm CLK] connect $best
}
puts "spare flops: [llength $spare_flops] hung on the leaves of their nearest flops"

# CLK_CORE SYNCHRONIZERS
# The placement step leaves the clk_core first stages where global placement put them, because any
# move of the tree builder's sinks changes its upper levels: setting the three on their second
# stages before the tree put every branch 13 ps later and 10,652 sinks past 350 ps. Each is set on
# its second stage once the tree stands and hung on that stage's leaf, and the next legalization
# puts it on the nearest free site.
set synchronizers {}
foreach cell [all_registers -clock clk_core -cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {![regexp {^(.*)\.stage1(\\?\[\d+\\?\])?\$_DFF_P_$} [$inst getName] -> base bit]} continue
  set second [$block findInst "$base.stage2$bit\$_DFF_P_"]
  if {$second eq "NULL"} {
    error "synchronizer $base has no second stage"
  }
  set leaf [[$second findITerm CLK] getNet]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $leaf
  $inst setLocation {*}[$second getLocation]
  lappend synchronizers "$base$bit on [$leaf getName]"
}
puts "clk_core synchronizers: first stages set on their second stages: [join $synchronizers {, }]"
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt

# CLK_ADC TREE
# The adc_ budget counts from the clk_adc pin with a minimum of 0, so each capture register must be
# clocked as early as the tree allows. A root buffer at the mux feeds one buffer for each carrier's
# row, and that buffer drives the row's capture registers, its eight FIFO entry gates and its
# write-side registers. The entries then lag the capture registers by one gate, less than a capture
# register's clock-to-output, so the writes into the FIFO need no hold padding either.
foreach iterm [[[$block findBTerm clk_adc] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
    remove_buffers [$inst getName]
  }
}
foreach iterm [$adc_root getITerms] {
  if {[$iterm isInputSignal]} {
    error "the tree builder hung [[$iterm getInst] getName] on the clk_adc mux"
  }
}
set adc_groups {}
foreach sink $adc_sinks {
  lassign $sink name term
  set inst [$block findInst $name]
  [$inst findITerm $term] connect $adc_root
  set plain [string map {\\ ""} $name]
  if {[regexp {^u_input\.capture_data\[(\d+)\]} $plain -> bit]} {
    set carrier [expr {$bit / 48}]
  } elseif {[regexp {^u_input\.capture_(?:valid|mark)\[(\d)\]} $plain -> carrier]} {
  } elseif {[regexp {gen_carrier\[(\d)\]} $plain -> carrier]} {
  } else {
    set carrier ""
  }
  dict lappend adc_groups $carrier [get_pins $name/$term]
}

# Registers of no carrier (reset synchronizers) join the row nearest to them.
proc pin_y {pin} {
  lassign [[[ord::get_db_block] findITerm [get_full_name $pin]] getAvgXY] found x y
  return $y
}
set row_middles {}
foreach carrier {0 1 2 3} {
  set ys [lmap pin [dict get $adc_groups $carrier] {pin_y $pin}]
  dict set row_middles $carrier [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
if {[dict exists $adc_groups ""]} {
  foreach pin [dict get $adc_groups ""] {
    set nearest [lindex [lsort -real -index 1 [lmap {carrier middle} $row_middles {list $carrier [expr {abs($middle - [pin_y $pin])}]}]] 0 0]
    dict lappend adc_groups $nearest $pin
  }
  dict unset adc_groups ""
}

# Each row gets two buffers: one for its column of capture registers and one for its entry gates
# and write-side registers. The capture buffers hang on a root buffer of their own, which drives
# nothing else, and each entry gate drives two leaf buffers, one for each half of its registers.
proc middle_of {pins} {
  set points [lmap pin $pins {lassign [[[ord::get_db_block] findITerm [get_full_name $pin]] getAvgXY] found x y; list [expr {$x / 1000.0}] [expr {$y / 1000.0}]}]
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}
set adc_branches {capture {} gate {}}
foreach carrier {0 1 2 3} {
  set capture {}
  set rest {}
  foreach pin [dict get $adc_groups $carrier] {
    if {[string match u_input.capture_* [string map {\\ ""} [get_full_name $pin]]]} {
      lappend capture $pin
    } else {
      lappend rest $pin
    }
  }
  foreach {kind pins} [list capture $capture gate $rest] {
    set buffer [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $pins -location [middle_of $pins] \
      -buffer_name adc_${kind}${carrier}_clock_buffer -net_name adc_${kind}${carrier}_clock]
    dict lappend adc_branches $kind [get_full_name $buffer]
  }
}
lassign [$adc_mux getLocation] mux_x mux_y
set adc_roots {}
foreach {kind buffers} $adc_branches {
  dict set adc_roots $kind [get_full_name [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L \
    -load_pins [lmap buffer $buffers {get_pins $buffer/A}] \
    -location [list [expr {$mux_x / 1000.0 + 1.0}] [expr {$mux_y / 1000.0}]] -buffer_name adc_${kind}_root_buffer -net_name adc_${kind}_root]]
}
set adc_leaves {}
foreach gate [clock_gates clk_adc] {
  set pins [lsort -command {apply {{a b} {expr {[pin_y $a] < [pin_y $b] ? -1 : 1}}}} [gated_clock_pins $gate]]
  set half [expr {[llength $pins] / 2}]
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    lappend adc_leaves [get_full_name [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $part \
      -location [middle_of $part] -buffer_name adc_entry_clock_buffer -net_name adc_entry_clock]]
  }
}
detailed_placement
estimate_parasitics -placement

proc adc_pins {pattern} {
  set found {}
  foreach name [clock_flops clk_adc] {
    if {[string match $pattern [string map {\\ ""} $name]]} {
      lappend found [clock_pin_of $name]
    }
  }
  return $found
}

proc latest {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {late_arrival $pin}]
}

proc worst_slew {pins} {
  tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]
}

# Every cell of the tree is sized, leaves first, for the earliest clock at the registers below it
# within the slew limit.
proc clock_pins_below {cell} {
  set pins {}
  set nets [list [[[[ord::get_db_block] findInst $cell] findITerm [expr {[string match *u_icg $cell] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master]} {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
      } else {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

proc size_for_speed {cell sizes limit} {
  set pins [clock_pins_below $cell]
  set best ""
  foreach size $sizes {
    replace_cell $cell $size
    estimate_parasitics -placement
    set arrival [latest $pins]
    set slew [worst_slew $pins]
    set score [expr {$arrival + 10.0 * max(0.0, $slew - $limit)}]
    if {$best eq "" || $score < $best_score - 0.5} {
      set best $size
      set best_score $score
    }
  }
  replace_cell $cell $best
}

set adc_slew_limit 55.0
set buffer_sizes {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set gate_sizes {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
foreach round {1 2} {
  foreach cell $adc_leaves {
    size_for_speed $cell $buffer_sizes $adc_slew_limit
  }
  foreach cell [clock_gates clk_adc] {
    size_for_speed $cell $gate_sizes $adc_slew_limit
  }
  foreach cell [concat [dict get $adc_branches capture] [dict get $adc_branches gate] [dict values $adc_roots]] {
    size_for_speed $cell $buffer_sizes $adc_slew_limit
  }
}
set capture_pins [adc_pins u_input.capture_*]
set entry_pins [adc_pins *gen_entry*]
estimate_parasitics -placement
puts [format "clk_adc tree: capture registers %.1f to %.1f ps, entries %.1f to %.1f ps, worst slew %.1f ps" \
  [tcl::mathfunc::min {*}[lmap pin $capture_pins {late_arrival $pin}]] [latest $capture_pins] \
  [tcl::mathfunc::min {*}[lmap pin $entry_pins {late_arrival $pin}]] [latest $entry_pins] [worst_slew [concat $capture_pins $entry_pins]]]

# EARLY MACRO BRANCHES
# The SRAMs get a branch of their own from the clock root: a trunk buffer, a buffer for the two
# banks that face each channel in a row and one for the pilot stack, and one for each SRAM. Buffer
# sizes then trim each SRAM to 35 ps before the mean of the flops it exchanges data with.
set macro_lead 35.0

proc beside_pin {inst} {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set box [$inst getBBox]
  set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - 1500 : [$box xMax] + 1500}]
  list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

proc middle {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

set macro_groups {}
set roots {}
foreach inst [macro_insts] {
  set name [$inst getName]
  if {[regexp {bank_c(\d)_b(\d)} $name -> carrier bank]} {
    dict lappend macro_groups "bank_c${carrier}_[expr {$bank < 2 ? "channel_a" : "channel_b"}]" $inst
  } else {
    dict lappend macro_groups pilot_stack $inst
  }
  dict set roots [dict get $macro_roots $name] 1
}
if {[dict size $roots] != 1} {
  error "the SRAMs hang on [dict size $roots] clock nets"
}
set root [$block findNet [lindex [dict keys $roots] 0]]

# The trunk stands beside the root's own load, so that its wire hardly slows the register tree.
lassign [[[lindex [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst] getLocation] root_x root_y
set root_point [list [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0 + 0.54}]]

set macro_buffers {}
set group_buffers {}
set group_points {}
dict for {group insts} $macro_groups {
  set pins {}
  set points {}
  foreach inst $insts {
    [$inst findITerm clk] connect $root
    lappend pins [get_pins [$inst getName]/clk]
    lappend points [beside_pin $inst]
  }
  set point [middle $points]
  lappend group_points $point
  set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_SL -load_pins $pins -location $point \
    -buffer_name ${group}_clock_buffer -net_name ${group}_clock]
  dict set group_buffers $group [get_full_name $buffer]
  foreach inst $insts {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins [get_pins [$inst getName]/clk] \
      -location [beside_pin $inst] -buffer_name macro_clock_buffer -net_name macro_clock]
    dict set macro_buffers [$inst getName] [get_full_name $buffer]
  }
}
set trunk [insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL \
  -load_pins [lmap buffer [dict values $group_buffers] {get_pins $buffer/A}] \
  -location $root_point -buffer_name macro_trunk_buffer -net_name macro_trunk]
set trunk [get_full_name $trunk]
detailed_placement
estimate_parasitics -placement

# Sizes a buffer for the least total miss over its pins, each given as a pin and its aim.
proc trim {buffer sizes aims} {
  set best_size ""
  set best_error 1e9
  foreach size $sizes {
    replace_cell $buffer $size
    estimate_parasitics -placement
    set error 0.0
    foreach aim $aims {
      lassign $aim pin target
      set error [expr {$error + abs([late_arrival $pin] - $target)}]
    }
    if {$error < $best_error} {
      set best_error $error
      set best_size $size
    }
  }
  replace_cell $buffer $best_size
  estimate_parasitics -placement
}

proc macro_aims {insts} {
  lmap inst $insts {list [get_pins [$inst getName]/clk] [dict get $::macro_targets [$inst getName]]}
}

# The branch loads the tree a little, so the aims are taken again before each round. The SRAM
# buffers stay at x4 or more to keep the edge at their clock pins sharp.
set trunk_sizes {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set group_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set macro_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set macro_targets {}
foreach round {1 2 3} {
  foreach inst [macro_insts] {
    dict set macro_targets [$inst getName] [expr {[macro_neighbour_mean $inst] - $macro_lead}]
  }
  trim $trunk $trunk_sizes [macro_aims [macro_insts]]
  dict for {group insts} $macro_groups {
    trim [dict get $group_buffers $group] $group_sizes [macro_aims $insts]
    foreach inst $insts {
      trim [dict get $macro_buffers [$inst getName]] $macro_sizes [macro_aims [list $inst]]
    }
  }
}
foreach inst [macro_insts] {
  set name [$inst getName]
  puts [format "%s: aim %.1f, late arrival %.1f" $name [dict get $macro_targets $name] [late_arrival [get_pins $name/clk]]]
}

# EAST PORT BRANCH
# The fft_ and bin_ port registers leave their leaves for a balanced branch of their own from the
# root: a trunk buffer, two feed buffers at a third and two thirds of the way, a middle buffer, then
# one leaf buffer for each of equal runs of at most 16 registers in place order. The sizes put the
# branch on the mean late arrival of the other flops. The second feed stands in for the delay that a
# BUFx2 middle buffer once gave, whose slow edge reached 128 ps at the leaves at SS.
set east_places {}
foreach name [east_port_registers] {
  set inst [$block findInst $name]
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $root
  lassign [$iterm getAvgXY] found x y
  lappend east_places [list [get_pins $name/CLK] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
set east_places [lsort -real -index 2 $east_places]
set leaf_buffers {}
set leaf_points {}
set runs [expr {int(ceil([llength $east_places] / 16.0))}]
set run_size [expr {int(ceil([llength $east_places] / double($runs)))}]
for {set first 0} {$first < [llength $east_places]} {incr first $run_size} {
  set run [lrange $east_places $first [expr {$first + $run_size - 1}]]
  set point [middle [lmap place $run {lrange $place 1 2}]]
  lappend leaf_points $point
  set buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [lmap place $run {lindex $place 0}] \
    -location $point -buffer_name east_port_clock_buffer -net_name east_port_clock]
  lappend leaf_buffers [get_full_name $buffer]
}
set east_middle [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
  -load_pins [lmap buffer $leaf_buffers {get_pins $buffer/A}] \
  -location [middle $leaf_points] -buffer_name east_port_middle_buffer -net_name east_port_middle]
set east_middle [get_full_name $east_middle]
proc along {from to share} {
  lmap start $from end $to {expr {$start + $share * ($end - $start)}}
}
set east_second [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $east_middle/A] \
  -location [along $root_point [middle $leaf_points] 0.67] -buffer_name east_port_second_feed_buffer -net_name east_port_second_feed]
set east_second [get_full_name $east_second]
set east_feed [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $east_second/A] \
  -location [along $root_point [middle $leaf_points] 0.33] -buffer_name east_port_feed_buffer -net_name east_port_feed]
set east_feed [get_full_name $east_feed]
set east_trunk [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $east_feed/A] \
  -location $root_point -buffer_name east_port_trunk_buffer -net_name east_port_trunk]
set east_trunk [get_full_name $east_trunk]
detailed_placement
estimate_parasitics -placement

proc flop_late_mean {} {
  set total 0.0
  set names [clock_flops clk_core]
  foreach name $names {
    set total [expr {$total + [late_arrival [clock_pin_of $name]]}]
  }
  expr {$total / [llength $names]}
}

proc same_aim {pins target} {
  lmap pin $pins {list $pin $target}
}

set all_east_pins [lmap place $east_places {lindex $place 0}]
# Leaves stay at BUFx4 or more, since a BUFx3 leaf left 77 ps of slew at its registers at SS.
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach round {1 2} {
  set target [flop_late_mean]
  trim $east_trunk $trunk_sizes [same_aim $all_east_pins $target]
  trim $east_feed $group_sizes [same_aim $all_east_pins $target]
  trim $east_second $group_sizes [same_aim $all_east_pins $target]
  trim $east_middle $group_sizes [same_aim $all_east_pins $target]
  foreach buffer $leaf_buffers {
    set pins [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]] -filter "direction == input"]
    trim $buffer $leaf_sizes [same_aim $pins $target]
  }
}
# A last round evens the leaves out around the branch's own mean. A leaf still 3 ps early at its
# smallest size gets a BUFx2 ahead of it.
set target [expr {[tcl::mathop::+ {*}[lmap pin $all_east_pins {late_arrival $pin}]] / [llength $all_east_pins]}]
foreach buffer $leaf_buffers {
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]] -filter "direction == input"]
  trim $buffer $leaf_sizes [same_aim $pins $target]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {late_arrival $pin}]] / [llength $pins]}]
  if {$mean < $target - 3} {
    lassign [[[$block findInst $buffer] findITerm A] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $buffer/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name east_port_delay_buffer -net_name east_port_delay
    trim $buffer $leaf_sizes [same_aim $pins $target]
  }
}
puts [format "east port branch: %.1f ps late on average" $target]

# SCAN CLOCK
# The functional constraints hold scan_clk at 0, so the tree builder leaves its net alone. It runs
# from the south edge to all three clock muxes: a buffer at the port, one at each mux, and repeaters
# at most 40 um apart between them. Without the repeaters the wire to the clk_adc and clk_reg muxes
# had 170 ps edges at SS, and the flow's extraction read the clk_reg branch 12 ps earlier than
# sign-off did, which the hold margin does not cover.
set scan_net [[$block findBTerm scan_clk] getNet]
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMin] / 1000.0}]
set port_y [expr {[$port_box yMax] / 1000.0 + 1.0}]
foreach iterm [$scan_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  set head [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
    -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
    -location [list $x $y] -buffer_name scan_clock_buffer -net_name scan_clock]
  set steps [expr {int(ceil((abs($x - $port_x) + abs($y - $port_y)) / 40.0))}]
  for {set step [expr {$steps - 1}]} {$step > 0} {incr step -1} {
    set share [expr {double($step) / $steps}]
    set head [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins [get_full_name $head]/A] \
      -location [list [expr {$port_x + $share * ($x - $port_x)}] [expr {$port_y + $share * ($y - $port_y)}]] \
      -buffer_name scan_clock_repeater -net_name scan_clock_repeat]
  }
}
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net scan_clk -location [list $port_x $port_y] \
  -buffer_name scan_clock_port_buffer -net_name scan_clock_port

# CLOCK_CORE MUX
# The tree builder resizes the clock muxes, and its choice for the clk_core mux moved every clk_core
# sink by 21 ps at SS between two trials (runs, Run 32). The mux is chosen here among four cells
# for a flop mean of about 289 ps nominal at SS on the final database: the speed grade holds the
# mean to 295 ps, and the east port branch, which follows the mean, must stay above 280 ps. Here
# the tree is read on placement estimates, 20 ps later than the final extraction reads it (317.1
# against 296.9 ps with the same mux, run 32), so the aim is 309 ps. Late arrivals at SS carry the
# 5% derate on every cell and wire of the tree.
set mux_target 309.0
set core_mux [get_full_name [get_cells u_core_clock_mux.u_mux]]
set best_mux ""
foreach size {AO22x2_ASAP7_75t_R AO22x1_ASAP7_75t_SL AO22x2_ASAP7_75t_L AO22x2_ASAP7_75t_SL} {
  replace_cell $core_mux $size
  estimate_parasitics -placement
  set mean [expr {[flop_late_mean] / 1.05}]
  puts [format "clk_core mux %s: flop mean %.1f ps nominal" $size $mean]
  if {$best_mux eq "" || abs($mean - $mux_target) < $best_error} {
    set best_mux $size
    set best_error [expr {abs($mean - $mux_target)}]
  }
}
replace_cell $core_mux $best_mux
puts "clk_core mux: $best_mux"

# LEGALIZE
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 >> $reports/cts_latency.rpt
write_sink_arrivals $reports/cts_sinks.tsv
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold.rpt
report_worst_slack -max -digits 1 > $reports/cts_summary.rpt
report_worst_slack -min -digits 1 >> $reports/cts_summary.rpt
report_tns -digits 1 >> $reports/cts_summary.rpt

write_db $backend/1_cts.odb
