source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow clock_sinks.tcl]
set eco_dir $::env(ECO_BACKEND)
set reports $eco_dir/reports
file mkdir $reports
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc $::env(SHIFT_SDC)
set_mode func
source [file join [file dirname [info script]] .. flow rc.tcl]
set_thread_count 4
set block [ord::get_db_block]
set db [ord::get_db]

# START STATE
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# A register is found by its RTL name as the database spells it, without the kind of flop that
# synthesis appended ($_DFFE_PP_ and the like).
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set end [string last "\$" $name]
  if {[string match u_regs.* $name] && $end > 0} {
    dict lappend registers [string range $name 0 [expr {$end - 1}]] $inst
  }
}

proc find_register {name} {
  if {![dict exists $::registers $name] || [llength [dict get $::registers $name]] != 1} {
    error "eco: no single register named $name"
  }
  dict get $::registers $name
}

proc output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName] drives no net"
  }
  return $net
}

# PATCH CELLS
# Every new cell is named eco_* and placed first where its loads or drivers lie; the detailed
# placer then moves it to the nearest free sites, with every start cell locked.
set new_cells {}
set new_nets {}
set touched_nets {}

proc add_cell {name master connections} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
    dict set ::touched_nets [$net getName] $net
  }
  $inst setLocation {*}$::bridge_place
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

# Verilog keeps cells and nets in one name space, so a net takes its driver's name and _net.
proc add_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  lappend ::new_nets $net
  return $net
}

# REGISTER ACCESS
# The bridge's access registers drive the file directly. Their flops have QN only, so the decode
# works on inverted bits.
set valid_n [output_net [find_register u_regs.u_bridge.access_valid]]
set write_n [output_net [find_register u_regs.u_bridge.access_write]]
for {set bit 0} {$bit < 12} {incr bit} {
  set address_n($bit) [output_net [find_register "u_regs.u_bridge.access_addr\\\[$bit\\\]"]]
}
for {set bit 0} {$bit < 32} {incr bit} {
  set wdata_inst($bit) [find_register "u_regs.u_bridge.access_wdata\\\[$bit\\\]"]
  set wdata_n($bit) [output_net $wdata_inst($bit)]
}
set bridge_place [[find_register u_regs.u_bridge.access_valid] getLocation]

# COUNTER REGISTERS
set fields {early excess gap drop}
foreach field $fields {
  for {set carrier 0} {$carrier < 4} {incr carrier} {
    for {set bit 0} {$bit < 8} {incr bit} {
      set counter($field,$carrier,$bit) [find_register "u_regs.u_file.${field}_count\\\[$carrier\\\]\\\[$bit\\\]"]
    }
  }
}

# DECODE OF A WRITE TO ERRORS c
# Address 0x110 + 0x20c: bits 11:7 are 00010, 4:2 are 100 and 1:0 are 00, and bits 6:5 give c.
set write_cycle_n [add_net eco_errors_write_cycle_n]
set cell [add_cell eco_errors_write_cycle OR4x1_ASAP7_75t_R [list A $valid_n B $write_n C $address_n(8) D $address_n(4) Y $write_cycle_n]]
set write_cycle [add_net eco_errors_write_cycle]
add_cell eco_errors_write_cycle_inv INVx1_ASAP7_75t_R [list A $write_cycle_n Y $write_cycle]
set high_zeros [add_net eco_errors_high_zeros]
add_cell eco_errors_high_zeros AND4x1_ASAP7_75t_R [list A $address_n(11) B $address_n(10) C $address_n(9) D $address_n(7) Y $high_zeros]
set low_zeros [add_net eco_errors_low_zeros]
add_cell eco_errors_low_zeros AND4x1_ASAP7_75t_R [list A $address_n(3) B $address_n(2) C $address_n(1) D $address_n(0) Y $low_zeros]
set write_errors [add_net eco_errors_write]
add_cell eco_errors_write AND3x1_ASAP7_75t_R [list A $write_cycle B $high_zeros C $low_zeros Y $write_errors]
foreach bit {5 6} {
  set address($bit) [add_net eco_errors_address_$bit]
  add_cell eco_errors_address_${bit}_inv INVx1_ASAP7_75t_R [list A $address_n($bit) Y $address($bit)]
}
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set bit6 [expr {$carrier & 2 ? $address(6) : $address_n(6)}]
  set bit5 [expr {$carrier & 1 ? $address(5) : $address_n(5)}]
  set write_carrier($carrier) [add_net eco_errors_write_carrier$carrier]
  add_cell eco_errors_write_carrier$carrier AND3x1_ASAP7_75t_R [list A $write_errors B $bit6 C $bit5 Y $write_carrier($carrier)]
}

# NONZERO BYTES
# A byte is not zero when its inverted bits are not all ones.
for {set byte 0} {$byte < 4} {incr byte} {
  foreach half {0 1} {
    set first [expr {8 * $byte + 4 * $half}]
    set ones($half) [add_net eco_errors_byte${byte}_ones$half]
    add_cell eco_errors_byte${byte}_ones$half AND4x1_ASAP7_75t_R [list A $wdata_n($first) B $wdata_n([expr {$first + 1}]) \
      C $wdata_n([expr {$first + 2}]) D $wdata_n([expr {$first + 3}]) Y $ones($half)]
  }
  set nonzero($byte) [add_net eco_errors_byte${byte}_nonzero]
  add_cell eco_errors_byte${byte}_nonzero NAND2x1_ASAP7_75t_R [list A $ones(0) B $ones(1) Y $nonzero($byte)]
}

# CLEARS
# Each counter bit's next state is ANDed with its field's clear, so the clear wins over an event
# and over the saturation hold, and reset still gives 0.
set field_byte [dict create early 0 excess 1 gap 2 drop 3]
set patched_ends {}
foreach field $fields {
  set byte [dict get $field_byte $field]
  for {set carrier 0} {$carrier < 4} {incr carrier} {
    set keep [add_net eco_errors_keep_${field}$carrier]
    set clear_gate [add_cell eco_errors_keep_${field}$carrier NAND2x1_ASAP7_75t_R [list A $write_carrier($carrier) B $nonzero($byte) Y $keep]]
    for {set bit 0} {$bit < 8} {incr bit} {
      set flop $counter($field,$carrier,$bit)
      set data_pin [$flop findITerm D]
      set next [$data_pin getNet]
      dict set touched_nets [$next getName] $next
      $data_pin disconnect
      set cleared [add_net eco_errors_next_${field}${carrier}_$bit]
      $data_pin connect $cleared
      add_cell eco_errors_next_${field}${carrier}_$bit AND2x2_ASAP7_75t_R [list A $next B $keep Y $cleared]
      lappend patched_ends "[$flop getName]/D"
    }
  }
}
puts "eco: [llength $new_cells] cells and [llength $new_nets] nets added, [llength $patched_ends] register inputs patched"

# FIRST PLACES
# Each new cell goes to the mean place of the cells it connects: the drivers of start nets and
# every other cell of a new net, repeated until the places settle.
proc connected_places {inst} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set new [string match eco_* [$net getName]]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {$new || [$other isOutputSignal]} {
        lappend places [$other_inst getLocation]
      }
    }
  }
  return $places
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set places [connected_places $inst]
    set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
    set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
    $inst setLocation $x $y
  }
}

# HELD WIRES
# The router moves wires of other nets aside where the new ones need room, and neither dont_touch
# nor a fixed wire type stops it. Every other net whose wire comes near the patch is therefore held
# as a special net until the route ends: its wire is set aside and its shapes become special
# wires, which the router keeps. The wires are put back afterwards as they were, and every net's
# wire is compared with its start.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  list [$wire length] [$wire getLength]
}

set start_wires {}
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_signature $net]
}
set reach 5000
set boxes [lmap inst $new_cells { $inst getBBox }]
set patch_region [odb::Rect \
  [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $reach}] \
  [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $reach}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $reach}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $reach}]]

# A new cell placed under a held wire on M1 or M2 could find no way into its pins, so those
# shapes are placement blockages until the new cells are legal.
set access_layers {M1 M2}
set blockages {}
set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $touched_nets [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || ![$patch_region intersects [$wire getBBox]]} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        odb::dbSBox_create $special $via $x $y NONE
        set low [[$via getBottomLayer] getName]
      } else {
        set via [$shape getVia]
        odb::dbSBox_create $special $via $x $y NONE
        set low [[$via getBottomLayer] getName]
      }
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      set low [[$shape getTechLayer] getName]
    }
    if {$low in $access_layers} {
      lappend blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] [list $net $wire $special]
}
puts "eco: [dict size $held] nets near the patch held, [llength $blockages] of their shapes block placement"

# ROOM FOR THE PATCH
# Fill cells within 4 um and three rows of each first place are removed. The finishing stage fills
# whatever the new cells leave free.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set reach_x 4000
set windows {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  for {set near [expr {$row - 3}]} {$near <= $row + 3} {incr near} {
    dict lappend windows $near [list [expr {$x - $reach_x}] [expr {$x + $reach_x}]]
  }
}
set removed_fill 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $row_height}]
  if {![dict exists $windows $row]} continue
  foreach window [dict get $windows $row] {
    if {$x >= [lindex $window 0] && $x <= [lindex $window 1]} {
      odb::dbInst_destroy $inst
      incr removed_fill
      break
    }
  }
}
puts "eco: $removed_fill fill cells removed"

# LEGAL PLACES
# Start cells are locked, so only the new cells move.
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    $inst setPlacementStatus [lindex [dict get $start_places $name] 1]
  }
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name] && [lindex [dict get $start_places $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "eco: $moved start cells moved"
}
set distance 0.0
foreach inst $new_cells {
  set places [connected_places $inst]
  lassign [$inst getLocation] x y
  foreach place $places {
    set distance [expr {$distance + abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
  }
}
puts [format "eco: new cells placed, %.1f um of connections" [expr {$distance / 1000.0}]]

# ROUTING
# Only the nets that the patch touches lose their wires.
global_connect
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1

dict for {name item} $held {
  lassign $item net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}
puts "eco: [dict size $touched_nets] nets routed again, [llength $new_nets] of them new"
set neighbours {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched_nets $name] || ![dict exists $start_wires $name]} continue
  if {[dict get $start_wires $name] ne [wire_signature $net]} {
    lappend neighbours "$name ([$net getSigType])"
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: the router moved clock net $name"
    }
  }
}
puts "eco: [llength $neighbours] other nets moved by the router [join $neighbours {, }]"

# TIMING OF THE PATCH
# The margin is that of the flow's own hold repair (plan, section Hold buffers). It can be raised
# from outside to try the repair and the check below.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5.0}]
proc patch_slacks {tag} {
  set worst {}
  foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
    set_mode $mode
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/eco_${tag}_limits_$mode.rpt
    foreach scene $scenes {
      foreach {kind delay} {setup max hold min} {
        report_checks -path_delay $delay -corner $scene -to $::patched_ends -digits 1 > $::reports/eco_${tag}_patch_${kind}_$scene.rpt
        report_checks -path_delay $delay -corner $scene -group_path_count 5 -digits 1 > $::reports/eco_${tag}_${kind}_$scene.rpt
        dict set worst $scene $kind [worst_in $::reports/eco_${tag}_${kind}_$scene.rpt]
        dict set worst $scene patch_$kind [worst_in $::reports/eco_${tag}_patch_${kind}_$scene.rpt]
      }
    }
  }
  set_mode func
  dict for {scene figures} $worst {
    puts "eco $tag $scene: [join [lmap {kind value} $figures {list $kind $value}]]"
  }
  return $worst
}
set patched_pins [get_pins $patched_ends]
if {[llength $patched_pins] != [llength $patched_ends]} {
  error "eco: [llength $patched_pins] of [llength $patched_ends] patched register inputs found by the timer"
}
set patched_ends $patched_pins
set slacks [patch_slacks routed]

# REPAIR OF THE PATCH
# Every start cell and net is held, so slew, load and hold repair can only size or buffer the new
# logic. Cells that the repair adds are placed and routed as the patch was.
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
set repair_cells {}
foreach mode {func shift} {
  set_mode $mode
  repair_design
  repair_timing -hold -hold_margin $hold_margin
}
set_mode func
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name] && [lsearch -exact $new_cells $inst] < 0} {
    lappend repair_cells $inst
  }
}
puts "eco: repair added [llength $repair_cells] cells"
if {[llength $repair_cells]} {
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
      $inst setPlacementStatus [lindex [dict get $start_places $name] 1]
    }
  }
  foreach inst [concat $repair_cells $new_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_repair_drc.rpt -verbose 1
  set slacks [patch_slacks repaired]
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
write_db $eco_dir/1_errors_clear.odb

# CHECK
dict for {scene figures} $slacks {
  foreach kind {setup hold patch_setup patch_hold} {
    set least [expr {$kind eq "patch_hold" ? $hold_margin : 0.0}]
    if {[dict get $figures $kind] eq "" || [dict get $figures $kind] < $least} {
      error "eco: $kind slack [dict get $figures $kind] ps in $scene, below $least ps"
    }
  }
}
