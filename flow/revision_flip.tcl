source [file join [file dirname [info script]] config.tcl]
read_db $::env(FLIP_DB)
source [file join [file dirname [info script]] rc.tcl]
set_thread_count 4
set block [ord::get_db_block]
set out $::env(FLIP_OUT)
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
      set length [expr {max([$shape getDX], [$shape getDY]) - $width}]
      dict incr layers [[$shape getTechLayer] getName] $length
    }
  }
  set text {}
  foreach layer [lsort [dict keys $layers]] {
    lappend text [format "%s %.3f" $layer [expr {[dict get $layers $layer] / 1000.0}]]
  }
  foreach via [lsort [dict keys $vias]] {
    lappend text "$via x[dict get $vias $via]"
  }
  return [format "%s; total %.3f um" [join $text {, }] [expr {[$wire getLength] / 1000.0}]]
}

# Flat instance names keep the escaped brackets of the netlist.
proc find_tie {bit kind} {
  foreach name [list "u_regs.u_file.u_revision.gen_bit\\\[$bit\\\].u_tie_$kind" "u_regs.u_file.u_revision.gen_bit\[$bit\].u_tie_$kind"] {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "revision flip: no tie cell $kind for bit $bit"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "revision flip: [$inst getName] has no output pin"
}

proc load_count {net} {
  if {$net eq "NULL"} {
    return 0
  }
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# PAIRS
# The driving cell of a pair is the one whose net has loads. Its partner's net, if it has one,
# carries no load and no wire, and takes the place of the bit's net on the driving pin, so that
# both cells stay connected as synthesis left them.
set flips {}
foreach bit [split [string trim $::env(FLIP_BITS)] " ,"] {
  if {$bit eq ""} continue
  if {![string is integer -strict $bit] || $bit < 0 || $bit > 7} {
    error "revision flip: bit $bit is not a revision bit"
  }
  set high [output_iterm [find_tie $bit high]]
  set low [output_iterm [find_tie $bit low]]
  set high_loads [load_count [$high getNet]]
  set low_loads [load_count [$low getNet]]
  if {$high_loads > 0 && $low_loads == 0} {
    set driver $high
    set partner $low
    set value 1
  } elseif {$low_loads > 0 && $high_loads == 0} {
    set driver $low
    set partner $high
    set value 0
  } else {
    error "revision flip: bit $bit has $high_loads loads on its high cell and $low_loads on its low cell"
  }
  set net [$driver getNet]
  set spare [$partner getNet]
  if {$spare ne "NULL" && [$spare getWire] ne "NULL"} {
    error "revision flip: [$spare getName] on the unused cell of bit $bit has a wire"
  }
  puts "revision flip: bit $bit, [$net getName] from [[$driver getInst] getName] to [[$partner getInst] getName], $value to [expr {1 - $value}]"
  puts "revision flip: bit $bit old wire: [wire_layers $net]"
  dict set flips $bit [list $net $spare $driver $partner]
}
if {![dict size $flips]} {
  error "revision flip: no bits given"
}

# HELD WIRES
# The router moves wires of other nets aside where the new one needs room. Every other net whose
# wire comes within reach of a flipped net's pins is therefore held as a special net until the
# route ends, and put back as it was afterwards.
set reach 5000
set regions {}
dict for {bit flip} $flips {
  lassign $flip net spare driver partner
  set xs {}
  set ys {}
  foreach iterm [concat [$net getITerms] [list $partner]] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  lappend regions [odb::Rect [expr {[tcl::mathfunc::min {*}$xs] - $reach}] [expr {[tcl::mathfunc::min {*}$ys] - $reach}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $reach}] [expr {[tcl::mathfunc::max {*}$ys] + $reach}]]
}
set flipped_names [lmap flip [dict values $flips] {[lindex $flip 0] getName}]

set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getName] in $flipped_names || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set near 0
  foreach region $regions {
    if {[$region intersects [$wire getBBox]]} {
      set near 1
      break
    }
  }
  if {!$near} continue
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
puts "revision flip: [dict size $held] nets near the flipped nets held"

# RECONNECTION
# The tie cells are dont_touch from the floorplan on, which blocks any change to their pins, so
# the flag is cleared for the change and set again after it.
global_route -start_incremental
dict for {bit flip} $flips {
  lassign $flip net spare driver partner
  set cells [list [$driver getInst] [$partner getInst]]
  set nets [lsearch -all -inline -not [list $net $spare] NULL]
  foreach object [concat $cells $nets] {
    dict set held_flags $object [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  $driver disconnect
  if {$spare ne "NULL"} {
    $partner disconnect
    $driver connect $spare
  }
  $partner connect $net
  odb::dbWire_destroy [$net getWire]
  foreach object [concat $cells $nets] {
    $object setDoNotTouch [dict get $held_flags $object]
  }
}

# ROUTING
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
  error "revision flip: the router left violations, see $out/route_drc.rpt"
}
dict for {bit flip} $flips {
  lassign $flip net
  if {[$net getWire] eq "NULL"} {
    error "revision flip: [$net getName] of bit $bit has no wire after routing"
  }
  puts "revision flip: bit $bit new wire: [wire_layers $net]"
}

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_places $name]} {
    lappend moved "$name added"
  } elseif {[dict get $start_places $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved "$name moved"
  }
}
if {[llength $moved] || [llength [$block getInsts]] != [dict size $start_places]} {
  error "revision flip: cells changed: [join [lrange $moved 0 9] {, }]"
}

set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $flipped_names} continue
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_signature $net]} {
    lappend rerouted $name
  }
}
if {[llength $rerouted]} {
  error "revision flip: [llength $rerouted] other nets changed: [join [lrange $rerouted 0 9] {, }]"
}
puts "revision flip: [dict size $flips] nets routed again, no cell moved or added, no other wire changed"

# OUTPUTS
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/$design.v
