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

proc load_count {net} {
  if {$net eq "NULL"} {
    return 0
  }
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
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

# REGISTERS AND GATES OF THE CHANGE
# Registers are found by their RTL names, and the two gates that change by the registers that they
# feed and read.
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_pilot\.(.*)\$_DFFE?_[A-Z]+_$} $name -> register]} {
    dict set registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register u_pilot.$name"
  }
  dict get $::registers $name
}

proc register_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: u_pilot.$name has no output net"
  }
  return $net
}

proc register_input {name} {
  [[register $name] findITerm D] getNet
}

set drift_first_gate [[driver_of [register_input drift_first]] getInst]
set drift_sum_enable [[[[$block findInst u_pilot.u_drift_sum_gate.u_icg] findITerm ENA] getNet] getName]
set drift_sum_gate [[driver_of [$block findNet $drift_sum_enable]] getInst]
foreach {gate master} [list $drift_first_gate NOR2x1 $drift_sum_gate AO21x1] {
  if {![string match ${master}* [[$gate getMaster] getName]]} {
    error "eco: [$gate getName] is [[$gate getMaster] getName], not $master"
  }
}
if {[[$drift_first_gate findITerm A] getNet] ne [register_output smoothed_first]} {
  error "eco: the drift_first gate does not read smoothed_first on A"
}
if {[[$drift_sum_gate findITerm A1] getNet] ne [register_output term_wrap]} {
  error "eco: the drift sum gate's enable does not read term_wrap on A1"
}

# NEW GATES
# name, master, anchor (registers, or inst:NAME), inputs (pin and source), with sources
#   q:REGISTER    the register's output, which is its inverted state (the flops have QN only)
#   d:REGISTER    the net at the register's D input before the change
#   new:NAME      the output of another new gate
# Functions in the RTL's terms, with ~ for not:
#   ending_measured[i] D = old D & ~correlation_valid, i = 5 to 7
#   drift_first D = smoothed_first: its NOR2 takes the inverted smoothed_first on both inputs
#   the drift sum gate's ~term_wrap becomes ~term_wrap | term_first
set gates {
  valid_pilot       INVx1   {ending_measured[6]} {A q:correlation_valid}
  measured_5_n      INVx1   {ending_measured[5]} {A d:ending_measured[5]}
  measured_5        NOR2x1  {ending_measured[5]} {A new:measured_5_n B new:valid_pilot}
  measured_6_n      INVx1   {ending_measured[6]} {A d:ending_measured[6]}
  measured_6        NOR2x1  {ending_measured[6]} {A new:measured_6_n B new:valid_pilot}
  measured_7_n      INVx1   {ending_measured[7]} {A d:ending_measured[7]}
  measured_7        NOR2x1  {ending_measured[7]} {A new:measured_7_n B new:valid_pilot}
  term_wrap         INVx1   term_wrap            {A q:term_wrap}
  wrap_unless_first NAND2x1 term_wrap            {A new:term_wrap B q:term_first}
}

# SPARES
# A spare is free while every input is on its group's tie net. Each new gate takes the nearest
# free spare of its master to its anchor, in the order of the table.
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
  if {[string match spare_* [$inst getName]] && ![string match *_flop_* [$inst getName]] && [free_spare $inst]} {
    lappend spares $inst
  }
}

proc anchor_point {anchor} {
  set xs {}
  set ys {}
  foreach item $anchor {
    if {[string match inst:* $item]} {
      set inst [$::block findInst [string range $item 5 end]]
      if {$inst eq "NULL"} {
        error "eco: no cell [string range $item 5 end]"
      }
    } else {
      set inst [register $item]
    }
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
       [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set used {}
proc nearest {point master} {
  lassign $point px py
  set best {}
  set best_distance {}
  foreach inst $::spares {
    if {[[$inst getMaster] getName] ne "${master}_ASAP7_75t_R" || [dict exists $::used $inst]} continue
    lassign [centre $inst] x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no free $master spare left"
  }
  dict set ::used $best 1
  return [list $best $best_distance]
}

set choice {}
foreach {name master anchor inputs} $gates {
  lassign [nearest [anchor_point $anchor] $master] spare reach
  dict set choice $name [list $spare $master $inputs]
  puts "eco: $name ($master) takes [$spare getName], [um $reach] um from its anchor"
}

# The choice is kept in the repository, so that the floorplan check knows which spares are used.
set chosen [lsort [lmap {name item} $choice {[lindex $item 0] getName}]]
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
  puts "eco: spares chosen:\n[join $chosen \n]"
  error "eco: the spares chosen are not those in $::env(ECO_SPARES)"
}

# REVISION PAIRS
# Revision 0x03 becomes 0x04: bits 0 and 1 move to their low cells, bit 2 to its high cell.
proc find_tie {bit kind} {
  foreach name [list "u_regs.u_file.u_revision.gen_bit\\\[$bit\\\].u_tie_$kind" "u_regs.u_file.u_revision.gen_bit\[$bit\].u_tie_$kind"] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no tie cell $kind for revision bit $bit"
}

set revision_moves {}
foreach {bit from to} {0 high low 1 high low 2 low high} {
  set driving [output_iterm [find_tie $bit $from]]
  set idle [output_iterm [find_tie $bit $to]]
  if {[load_count [$driving getNet]] == 0 || [load_count [$idle getNet]] != 0} {
    error "eco: revision bit $bit is not driven by its $from cell alone"
  }
  lappend revision_moves [list $bit $driving $idle]
  puts "eco: revision bit $bit, [[$driving getNet] getName] from [[$driving getInst] getName] to [[$idle getInst] getName]"
}

# RECONNECTION
# Spares, their tie nets and the revision cells are dont_touch from placement on, which blocks
# any change to their pins, so the flag is cleared for the change and set again after it.
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Nets that lose a pin are routed anew. A net that only gains pins keeps its wire, which the
# router extends.
set opened {}
proc open_net {net} {
  if {$net ne "NULL"} {
    dict set ::opened [$net getName] 1
  }
}

set held_flags {}
proc release {objects} {
  foreach object $objects {
    if {$object eq "NULL" || [dict exists $::held_flags $object]} continue
    dict set ::held_flags $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
}

proc source_net {source} {
  switch -glob -- $source {
    q:*   { return [register_output [string range $source 2 end]] }
    d:*   { return [dict get $::old_inputs [string range $source 2 end]] }
    net:* { return [$::block findNet [string range $source 4 end]] }
    new:* { return [dict get $::new_nets [string range $source 4 end]] }
  }
  error "eco: unknown source $source"
}

proc reconnect {iterm net} {
  release [list [$iterm getInst] [$iterm getNet] $net]
  touch [$iterm getNet]
  open_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# The D nets that the table reads are taken before any register moves to its new input.
set old_inputs {}
foreach register {ending_measured[5] ending_measured[6] ending_measured[7]} {
  dict set old_inputs $register [register_input $register]
}

global_route -start_incremental

set new_nets {}
dict for {name item} $choice {
  lassign $item spare master inputs
  release [list $spare]
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      release [list [$iterm getNet]]
      touch [$iterm getNet]
      open_net [$iterm getNet]
      $iterm disconnect
    }
  }
  set net [odb::dbNet_create $block "eco_$name"]
  [output_iterm $spare] connect $net
  dict set new_nets $name $net
  touch $net
}
dict for {name item} $choice {
  lassign $item spare master inputs
  foreach {pin source} $inputs {
    set net [source_net $source]
    release [list $net]
    [$spare findITerm $pin] connect $net
    touch $net
  }
}

foreach i {5 6 7} {
  reconnect [[register ending_measured\[$i\]] findITerm D] [dict get $new_nets measured_$i]
}
reconnect [$drift_sum_gate findITerm A1] [dict get $new_nets wrap_unless_first]
reconnect [$drift_first_gate findITerm B] [register_output smoothed_first]
foreach move $revision_moves {
  lassign $move bit driving idle
  set net [$driving getNet]
  set spare_net [$idle getNet]
  release [list [$driving getInst] [$idle getInst] $net $spare_net]
  $driving disconnect
  if {$spare_net ne "NULL"} {
    $idle disconnect
    $driving connect $spare_net
  }
  $idle connect $net
  touch $net
  open_net $net
}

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
  set box [$wire getBBox]
  set wire_box [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $wire detach
  $net setSpecial
  dict set held [$net getName] [list $net $wire $special $wire_box]
}
puts "eco: [dict size $held] nets near the touched nets held"

# ROUTING
# Where the held wires leave a new wire no way through, the router reports shorts with them. The
# held nets that a marker names are then let go, with their wires, and the router goes on, for up
# to twelve more rounds.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && [dict exists $opened $name]} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/route_drc_0.rpt -verbose 1

# Held nets that the markers name. Where a few markers are left that name none, as where the router
# found more nets than tracks, held nets with a wire on the marker's layer within a fifth of a micron
# of it are added.
proc marked_nets {report held} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set unnamed {}
  set layer ""
  set named_held 0
  foreach line $lines {
    if {[regexp {^violation type} $line]} {
      set named_held 0
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set names $name 1
      if {[dict exists $held $name]} {
        set named_held 1
      }
    }
    if {!$named_held && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend unnamed [list $layer [odb::Rect [expr {round($x0 * 1000) - 200}] [expr {round($y0 * 1000) - 200}] \
        [expr {round($x1 * 1000) + 200}] [expr {round($y1 * 1000) + 200}]]]
    }
  }
  if {[llength $unnamed] > 20} {
    return [dict keys $names]
  }
  dict for {name item} $held {
    lassign $item net wire special wire_box
    foreach marker $unnamed {
      lassign $marker layer box
      if {![$box intersects $wire_box]} continue
      foreach sbox [$special getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer
            && [$box intersects [odb::Rect [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]} {
          dict set names $name 1
          break
        }
      }
    }
  }
  dict keys $names
}

proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all {violation type} [read $file]]
  close $file
  return $count
}

set freed {}
set round 0
set report $out/route_drc_0.rpt
while {[violation_count $report] && $round < 12} {
  incr round
  global_route -start_incremental
  set let_go 0
  foreach name [marked_nets $report $held] {
    if {![dict exists $held $name]} continue
    lassign [dict get $held $name] net wire special wire_box
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
    dict unset held $name
    dict set freed $name $net
    incr let_go
  }
  puts "eco: round $round, [violation_count $report] violations, $let_go held nets let go ([dict size $freed] in all)"
  global_route -end_incremental
  set report $out/route_drc_$round.rpt
  detailed_route -output_drc $report -verbose 1
}
file copy -force $report $out/route_drc.rpt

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
  if {[dict exists $touched $name] || [dict exists $freed $name]} continue
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}
if {[llength $rerouted]} {
  error "eco: [llength $rerouted] other nets changed: [join [lrange $rerouted 0 9] {, }]"
}
set listing [open $out/rerouted.txt w]
foreach name [lsort [concat [dict keys $touched] [dict keys $freed]]] {
  puts $listing $name
}
close $listing
puts "eco: [dict size $touched] nets of the change and [dict size $freed] neighbours routed again, no cell moved, added or resized, no other wire changed"

# OUTPUTS
write_db $out/$design.odb
