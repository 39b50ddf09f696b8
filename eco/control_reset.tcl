source [file join [file dirname [info script]] .. flow config.tcl]
read_db $::env(ECO_START_DB)
source [file join [file dirname [info script]] .. flow rc.tcl]
set_thread_count 4
set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir $out

# START STATE
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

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

proc um {dbu} {
  format %.2f [expr {$dbu / 1000.0}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output pin"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$net getName] has no driving cell"
}

# Layers with their wire length in um, and vias with their count.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "no wire"
  }
  set layers {}
  set vias {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict incr vias [$via getName]
    } else {
      set width [expr {min([$shape getDX], [$shape getDY])}]
      dict incr layers [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY]) - $width}]
    }
  }
  set text {}
  foreach layer [lsort [dict keys $layers]] {
    lappend text "$layer [um [dict get $layers $layer]]"
  }
  foreach via [lsort [dict keys $vias]] {
    lappend text "$via x[dict get $vias $via]"
  }
  return "[join $text {, }]; total [um [$wire getLength]] um"
}

# LOOP ENABLE REGISTERS
set flops {}
foreach bit {0 1 2} {
  set matches {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_regs\\.u_file\\.loop_enable\\\\?\\\[$bit\\\\?\\\]\\$" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "eco: [llength $matches] registers for loop_enable bit $bit"
  }
  lappend flops [lindex $matches 0]
}

# RESET NET
# The core reset leaves u_core_reset_sync through AND2 gates of stage2's QN and the inverted
# test_mode, and then through buffers and inverters. Every net of those chains is collected with
# its polarity, counted in inversions from a gate's output, which is high in reset.
set stage2 {}
foreach inst [$block getInsts] {
  if {[string match "u_core_reset_sync.stage2*" [$inst getName]]} {
    lappend stage2 $inst
  }
}
if {[llength $stage2] != 1} {
  error "eco: [llength $stage2] second stages of u_core_reset_sync"
}
set stage2_net [[output_iterm [lindex $stage2 0]] getNet]
set reset_gates {}
foreach iterm [$stage2_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match AND2x* [[$inst getMaster] getName]]} {
    lappend reset_gates $inst
  }
}
if {![llength $reset_gates]} {
  error "eco: the second stage of u_core_reset_sync drives no AND2 gate"
}
set reset_chain {}
foreach gate $reset_gates {
  dict set reset_chain [[output_iterm $gate] getNet] 0
}
set frontier [dict keys $reset_chain]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set kind [string range [$master getName] 0 2]
      if {$kind ni {INV BUF}} continue
      set load [[output_iterm [$iterm getInst]] getNet]
      if {$load eq "NULL" || [dict exists $reset_chain $load]} continue
      dict set reset_chain $load [expr {([dict get $reset_chain $net] + ($kind eq "INV")) % 2}]
      lappend next $load
    }
  }
  set frontier $next
}
puts "eco: core reset chain of [dict size $reset_chain] nets from [join [lmap gate $reset_gates {$gate getName}] {, }]"

# NEXT-STATE GATES
# Each register's D input is an AO221 whose C term is the reset, high in reset, which forces the
# old reset value of 1. The new value 0 is the old next state ANDed with the reset's inactive
# level: an inverter on the old next state and a NOR2 of that with the same reset net.
set reset_net {}
foreach flop $flops {
  set data [$flop findITerm D]
  set next [$data getNet]
  set driver [driver_of $next]
  set gate [$driver getInst]
  set master [[$gate getMaster] getName]
  if {![string match AO221x* $master]} {
    error "eco: [$flop getName] D is driven by $master, not an AO221"
  }
  set term [[$gate findITerm C] getNet]
  if {![dict exists $reset_chain $term] || [dict get $reset_chain $term] != 0} {
    error "eco: the C term of [$gate getName] is not the core reset, high in reset"
  }
  if {$reset_net ne "" && $reset_net ne $term} {
    error "eco: the three registers read different reset nets"
  }
  set reset_net $term
  set inputs {}
  foreach pin {A1 A2 B1 B2 C} {
    lappend inputs "$pin [[[$gate findITerm $pin] getNet] getName]"
  }
  puts "eco: [$flop getName] at ([um [lindex [$flop getLocation] 0]], [um [lindex [$flop getLocation] 1]]) D [$next getName] from $master [$gate getName] ([join $inputs {, }])"
}
puts "eco: reset net [$reset_net getName], [llength [$reset_net getITerms]] pins, driven by [[[driver_of $reset_net] getInst] getName]"
puts "eco: reset net wire: [wire_layers $reset_net]"

# SPARES
# A spare is free while every input is on its group's tie net. Each register takes the nearest
# free inverter and NOR2 of any group.
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [free_spare $inst]} {
    lappend spares $inst
  }
}

proc nearest {flop master} {
  set best {}
  set best_distance {}
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne $master || [dict exists $::used $inst]} continue
    set d [distance $flop $inst]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no free $master spare left"
  }
  dict set ::used $best 1
  return $best
}

set used {}
set choice {}
foreach flop $flops {
  set inverter [nearest $flop INVx1_ASAP7_75t_R]
  set nor [nearest $flop NOR2x1_ASAP7_75t_R]
  foreach spare [list $inverter $nor] {
    puts "eco: [$flop getName] takes [$spare getName], [um [distance $flop $spare]] um from the register"
  }
  lappend choice [list $flop $inverter $nor]
}

# The choice is kept in the repository, so that the floorplan check knows which spares are used.
set chosen [lsort [concat {*}[lmap item $choice {lmap spare [lrange $item 1 2] {$spare getName}}]]]
set listed {}
set list_file [open $::env(ECO_SPARES)]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend listed $line
  }
}
close $list_file
if {$chosen ne [lsort $listed]} {
  error "eco: the spares chosen ($chosen) are not those in $::env(ECO_SPARES) ($listed)"
}

# REVISION PAIR
proc find_tie {bit kind} {
  foreach name [list "u_regs.u_file.u_revision.gen_bit\\\[$bit\\\].u_tie_$kind" "u_regs.u_file.u_revision.gen_bit\[$bit\].u_tie_$kind"] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no tie cell $kind for revision bit $bit"
}

proc load_count {net} {
  if {$net eq "NULL"} {
    return 0
  }
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

set revision_bit 0
set high [output_iterm [find_tie $revision_bit high]]
set low [output_iterm [find_tie $revision_bit low]]
if {[load_count [$low getNet]] == 0 || [load_count [$high getNet]] != 0} {
  error "eco: revision bit $revision_bit is not driven by its low cell alone"
}
set revision_net [$low getNet]
set revision_spare [$high getNet]
puts "eco: revision bit $revision_bit, [$revision_net getName] from [[$low getInst] getName] to [[$high getInst] getName]"
puts "eco: revision net old wire: [wire_layers $revision_net]"

# RECONNECTION
# Spares, their tie nets and the revision cells are dont_touch from placement on, which blocks
# any change to their pins, so the flag is cleared for the change and set again after it.
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc release {objects} {
  foreach object $objects {
    if {$object eq "NULL"} continue
    dict set ::held_flags $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
}

set held_flags {}
global_route -start_incremental
foreach item $choice {
  lassign $item flop inverter nor
  set data [$flop findITerm D]
  set next [$data getNet]
  set bit [lsearch $flops $flop]
  release [list $inverter $nor $next $reset_net]
  foreach spare [list $inverter $nor] {
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        release [list [$iterm getNet]]
        touch [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  set inverted [odb::dbNet_create $block "eco_loop_enable_${bit}_next_n"]
  set gated [odb::dbNet_create $block "eco_loop_enable_${bit}_next"]
  [$inverter findITerm A] connect $next
  [$inverter findITerm Y] connect $inverted
  [$nor findITerm A] connect $reset_net
  [$nor findITerm B] connect $inverted
  [$nor findITerm Y] connect $gated
  $data disconnect
  $data connect $gated
  foreach net [list $next $reset_net $inverted $gated] {
    touch $net
  }
}

release [list [$high getInst] [$low getInst] $revision_net $revision_spare]
$low disconnect
if {$revision_spare ne "NULL"} {
  $high disconnect
  $low connect $revision_spare
}
$high connect $revision_net
touch $revision_net

dict for {object flag} $held_flags {
  $object setDoNotTouch $flag
}
puts "eco: [dict size $touched] nets touched: [join [lsort [dict keys $touched]] {, }]"

# HELD WIRES
# The router moves wires of other nets aside where a new one needs room. Every other net whose
# wire comes within reach of a touched net's pins or old wire is held as a special net until the
# route ends, and put back as it was afterwards.
set reach 5000
set xs {}
set ys {}
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set region [odb::Rect [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
puts "eco: region ([um [$region xMin]], [um [$region yMin]]) to ([um [$region xMax]], [um [$region yMax]])"

set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || ![$region intersects [$wire getBBox]]} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] [list $net $wire $special]
}
puts "eco: [dict size $held] nets near the touched nets held"

# ROUTING
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -verbose 1

dict for {name item} $held {
  lassign $item net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}

# CHECKS
if {[file exists $out/route_drc.rpt] && [file size $out/route_drc.rpt] > 0} {
  error "eco: the router left violations, see $out/route_drc.rpt"
}
dict for {name net} $touched {
  if {[load_count $net] > 0 && [$net getWire] eq "NULL"} {
    error "eco: $name has no wire after routing"
  }
  puts "eco: $name: [wire_layers $net]"
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    lappend changed "$name added"
  } elseif {[dict get $start_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name moved or resized"
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $start_places]} {
  error "eco: cells changed: [join [lrange $changed 0 9] {, }]"
}

set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $touched $name]} continue
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}
if {[llength $rerouted]} {
  error "eco: [llength $rerouted] other nets changed: [join [lrange $rerouted 0 9] {, }]"
}
puts "eco: [dict size $touched] nets routed again, no cell moved, added or resized, no other wire changed"

# OUTPUTS
write_db $out/$design.odb
