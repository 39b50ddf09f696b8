source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] units.tcl]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/8_place.odb"}]
read_db $database
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

# FAULTS
# FLOORPLAN_FAULT spoils the database in memory, never on disk, to show that the spare and
# revision checks catch it: group_moved shifts one register-file spare group 40 um east,
# group_removed deletes one FFT-port group, and pair_split moves one revision tie 5 sites off
# its partner.
if {[info exists ::env(FLOORPLAN_FAULT)] && $::env(FLOORPLAN_FAULT) ne ""} {
  set fault $::env(FLOORPLAN_FAULT)
  set pattern [dict get {group_moved {^spare_regs_00_} group_removed {^spare_fft_port_00_} pair_split {gen_bit\\?\[3\\?\]\.u_tie_low$}} $fault]
  set touched 0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    incr touched
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$fault eq "group_removed"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      continue
    }
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + ($fault eq "group_moved" ? 40000 : 5 * round($site_width * 1000))}] $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch $keep
  }
  if {!$touched} {
    error "fault $fault matches no cell"
  }
  puts "fault $fault applied to $touched cells of $database"
}

# On a routed database, such as a metal-only change's, fill and repair cells fill the core and the
# units' areas have grown, so utilization and routing layers are not judged, and each unit must keep
# the groups that the spare step gave it, as its log reports them.
set routed [expr {[info exists ::env(SPARE_LOG)] && $::env(SPARE_LOG) ne ""}]

proc skipped {name detail} {
  puts [format "CHECK %-24s %s  %s" $name skip $detail]
}

proc result {name ok detail} {
  puts [format "CHECK %-24s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc microns {value} {
  expr {$value / 1000.0}
}

proc near {a b} {
  expr {abs($a - $b) < 0.002}
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# SETTINGS
result settings_utilization [expr {$core_utilization == 0.54}] "starting utilization $core_utilization"
result settings_aspect [expr {$aspect_limit <= 1.3}] "aspect limit $aspect_limit"
result settings_gaps [expr {$channel_width >= $least_gap && $input_strip >= $least_gap && $least_gap >= 14 && $stack_gap <= 2 * $macro_halo}] \
  "channels $channel_width um, input strip $input_strip um, least gap $least_gap um, stack gap $stack_gap um"
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
lassign [split $signal_layers -] low_layer high_layer
result settings_layers [expr {$max_signal_layer eq "M7" && $high_layer eq "M7" && [[$tech findLayer $low_layer] getRoutingLevel] >= 1}] \
  "signals on $signal_layers, clocks on $clock_layers"
result settings_chains [expr {$scan_chain_count == 8 && [llength $scan_chain_clocks] == 8}] "$scan_chain_count chains"

# OUTLINE AND UTILIZATION
set aspect [expr {max($core_width / $core_height, $core_height / $core_width)}]
result aspect [expr {$aspect <= $aspect_limit}] [format "core %.3f x %.3f um, %.3f:1" $core_width $core_height $aspect]
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getName] ne $tap_cell} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      lappend spares $inst
    }
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$routed} {
  skipped utilization "not judged on a routed database"
} else {
result utilization [expr {$utilization >= $core_utilization - 0.005 && $utilization <= $core_utilization + 0.06}] \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), %.1f%% without the %d spares (%.1f um2), started at %.0f%%" \
    [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * ($cell_area - $spare_area + $macro_area) / ($core_width * $core_height)}] \
    [llength $spares] $spare_area [expr {100 * $core_utilization}]]
}

# MACROS
set bank_height 42.0
set banks {}
set pilots {}
foreach inst $macros {
  if {[regexp {bank_c(\d)_b(\d)} [$inst getName] -> carrier bank]} {
    dict set banks $carrier $bank $inst
  } elseif {[regexp {pilot_store_c(\d)} [$inst getName] -> carrier]} {
    dict set pilots $carrier $inst
  }
}
result macro_count [expr {[llength $macros] == 20 && [dict size $banks] == 4 && [dict size $pilots] == 4}] \
  "[llength $macros] macros, [dict size $banks] bank rows, [dict size $pilots] pilot stores"

set problems {}
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set previous_right {}
  for {set bank 0} {$bank < 4} {incr bank} {
    set inst [dict get $banks $carrier $bank]
    set box [$inst getBBox]
    set want [expr {$bank % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} {
      lappend problems "[$inst getName] is [$inst getOrient], not $want"
    }
    if {![near [microns [$box yMin]] [expr {$core_bottom + $carrier * ($bank_height + $stack_gap)}]]} {
      lappend problems "[$inst getName] is not in row $carrier of the array"
    }
    set left [microns [$box xMin]]
    if {$bank == 0} {
      set gap [expr {$left - $core_left}]
      set range [list $input_strip [expr {$input_strip + $site_width}]]
    } else {
      set gap [expr {$left - $previous_right}]
      set range [expr {$bank == 2 ? {0 0} : [list $channel_width [expr {$channel_width + $site_width}]]}]
    }
    if {$gap < [lindex $range 0] - 0.002 || $gap > [lindex $range 1] + 0.002} {
      lappend problems [format "gap west of %s is %.3f um" [$inst getName] $gap]
    }
    set previous_right [microns [$box xMax]]
  }
}
result bank_array [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "4 rows flush south, $stack_gap um apart, banks MY R0 MY R0, channels $channel_width um"}]

set problems {}
set previous_bottom $core_top
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set inst [dict get $pilots $carrier]
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    lappend problems "[$inst getName] is [$inst getOrient]"
  }
  if {![near [microns [$box xMax]] $core_right] || ![near [microns [$box yMax]] $previous_bottom]} {
    lappend problems "[$inst getName] is not stacked flush with the east edge"
  }
  set previous_bottom [expr {[microns [$box yMin]] - $stack_gap}]
}
result pilot_stack [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "4 stacked in the north-east corner, R0 with pins west"}]

# Every gap beside a macro, to another macro or to the core edge, is zero, at least the least gap,
# or narrow enough to lie inside the halos on both sides, so that it holds no row without taps.
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
  set west [expr {$x1 - [$core xMin]}]; set east [expr {[$core xMax] - $x2}]
  set south [expr {$y1 - [$core yMin]}]; set north [expr {[$core yMax] - $y2}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] < $y2 && [$other_box yMax] > $y1} {
      if {[$other_box xMax] <= $x1} { set west [expr {min($west, $x1 - [$other_box xMax])}] }
      if {[$other_box xMin] >= $x2} { set east [expr {min($east, [$other_box xMin] - $x2)}] }
    }
    if {[$other_box xMin] < $x2 && [$other_box xMax] > $x1} {
      if {[$other_box yMax] <= $y1} { set south [expr {min($south, $y1 - [$other_box yMax])}] }
      if {[$other_box yMin] >= $y2} { set north [expr {min($north, [$other_box yMin] - $y2)}] }
    }
  }
  foreach side {west east south north} {
    set gap [microns [set $side]]
    if {$gap > 2 * $macro_halo + 0.002 && $gap < $least_gap - 0.002} {
      lappend problems [format "%s has %.3f um on its %s side" [$inst getName] $gap $side]
    }
  }
}
result macro_gaps [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "every gap is within the halos or at least $least_gap um"}]

# KEEP-OUTS
set halo [expr {round($macro_halo * 1000)}]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMin] < [$macro_box xMax] + $halo && [$box xMax] > [$macro_box xMin] - $halo &&
        [$box yMin] < [$macro_box yMax] + $halo && [$box yMax] > [$macro_box yMin] - $halo} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keep_outs [expr {![llength $intruders]}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 2]"

# PINS
set array_right 0
foreach bank [dict values [dict get $banks 0]] {
  set array_right [expr {max($array_right, [microns [[$bank getBBox] xMax]])}]
}
set pilot_bottom [microns [[[dict get $pilots 3] getBBox] yMin]]
set die [$block getDieArea]
set problems {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
    lappend problems "$name is on $layer"
  }
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set where ""
  if {[regexp {^adc_data\[(\d+)\]$} $name -> bit] || [regexp {^adc_(?:valid|mark)\[(\d)\]$} $name -> carrier]} {
    if {[info exists bit]} {
      set carrier [expr {$bit / 48}]
      unset bit
    }
    set low [expr {$core_bottom + $carrier * ($bank_height + $stack_gap)}]
    set ok [expr {$side eq "west" && $y >= $low && $y <= $low + $bank_height}]
    set where "west, level with bank row $carrier"
  } elseif {$name in {clk_adc rst_adc_n}} {
    set ok [expr {$side eq "west"}]
    set where west
  } elseif {[string match bin_* $name]} {
    set ok [expr {$side eq "east" && $y < $pilot_bottom}]
    set where "east, below the pilot stores"
    set bin_lowest [expr {[info exists bin_lowest] ? min($bin_lowest, $y) : $y}]
  } elseif {[string match fft_* $name]} {
    set ok [expr {$side eq "east" && $y < $core_bottom + $core_height / 2}]
    set where "east, south half"
    set fft_highest [expr {[info exists fft_highest] ? max($fft_highest, $y) : $y}]
  } elseif {[string match reg_* $name] || [string match rate_* $name] || $name in {clk_reg rst_reg_n}} {
    set ok [expr {$side eq "north"}]
    set where north
  } elseif {$name in {clk_core rst_core_n scan_clk test_mode scan_en} || [string match scan_* $name]} {
    set ok [expr {$side eq "south" && $x > $array_right}]
    set where "south, east of the bank array"
  } else {
    set ok 0
    set where "no side is planned"
  }
  if {!$ok} {
    lappend problems [format "%s at (%.2f, %.2f) %s, wanted %s" $name $x $y $side $where]
  }
  incr pin_count
}
if {[info exists bin_lowest] && [info exists fft_highest] && $fft_highest >= $bin_lowest} {
  lappend problems "fft_ pins reach above the bin_ pins"
}
result pin_sides [expr {![llength $problems]}] [expr {[llength $problems] ? "[llength $problems] misplaced: [join [lrange $problems 0 4] {; }]" : "$pin_count pins on their planned edges"}]

# ROUTING LAYERS
set problems {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] on [$layer getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend problems "[$net getName] is routed before its step"
  }
}
if {$routed} {
  skipped routing_layers "not judged on a routed database"
} else {
result routing_layers [expr {![llength [lsort -unique $problems]]}] \
  [expr {[llength $problems] ? [join [lrange [lsort -unique $problems] 0 4] "; "] : "supply and pins within M1 to $max_signal_layer"}]
}

# SCAN
# Chains are traced from each scan_in through buffers and inverters only.
proc buffer_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[buffer_loads [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] {}
  }
}
set chained {}
set problems {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set clock [lindex $scan_chain_clocks $chain]
  set domain {}
  foreach inst [domain_flops $clock] {
    dict set domain [$inst getName] 1
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next {}
    set reached_out 0
    foreach load [buffer_loads $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set reached_out 1
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend next [$load getInst]
      }
    }
    if {[llength $next] > 1} {
      lappend problems "chain $chain forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    if {![llength $next]} {
      if {!$reached_out} {
        lappend problems "chain $chain stops after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      }
      break
    }
    set last [lindex $next 0]
    set name [$last getName]
    if {[dict exists $chained $name]} {
      lappend problems "$name is on two chains"
      break
    }
    dict set chained $name $chain
    if {![dict exists $domain $name]} {
      lappend problems "$name on chain $chain is not clocked by $clock"
    }
    incr length
    set net [[$last findITerm QN] getNet]
  }
  if {$last ne "" && [first_stage [$last getName] $clock]} {
    lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
set missing [expr {[dict size $scan_flops] - [dict size $chained]}]
if {$missing} {
  lappend problems "$missing scan flops are on no chain"
}
result scan_chains [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[dict size $chained] flops in chains of [join $lengths {, }]"}]

# Every scan enable comes from scan_en, through buffers only.
set scan_enable_loads {}
foreach load [buffer_loads [[$block findBTerm scan_en] getNet]] {
  if {![string match *dbBTerm* $load] && [[$load getMTerm] getName] eq "SE"} {
    dict set scan_enable_loads [[$load getInst] getName] 1
  }
}
set open 0
dict for {name unused} $scan_flops {
  if {![dict exists $scan_enable_loads $name]} {
    incr open
  }
}
result scan_enable [expr {!$open}] "$open scan flops without scan_en on SE; [dict size $scan_enable_loads] SE pins reached"
result test_ports [expr {[$block findBTerm test_mode] ne "NULL" && [$block findBTerm scan_en] ne "NULL" && [$block findBTerm scan_clk] ne "NULL"}] \
  "scan_en, test_mode, scan_clk, scan_in and scan_out present"

# SPARE CELLS
# Every group holds each kind below, told by its master, and the input strip's groups hold no
# flops. A unit's group count may lie one group off its share of the cell area, and each group
# must stand in its unit's region, where the unit holds at least a quarter of the cell area
# within ten microns each way.
set spare_kinds {
  inverter {^INVx}
  nand2    {^NAND2x}
  nor2     {^NOR2x}
  aoi      {^AOI\d+x}
  oai      {^OAI\d+x}
  xor      {^X(N)?OR2x}
  buffer   {^BUFx}
  flop     {^SDFHx}
  tie      {^TIE(LO|HI)x}
}
set spare_tolerance 1
set spare_region_share 0.25
set spare_span 10000                 ;# largest width and height of one group

set strip_right [expr {[$core xMin] + round($input_strip * 1000)}]
set groups {}
set problems {}
foreach inst $spares {
  if {![regexp {^spare_(.+)_(\d+)_[a-z0-9]+_\d+$} [$inst getName] -> short number] || "u_$short" ni $unit_names} {
    lappend problems "[$inst getName] names no unit and group"
    continue
  }
  dict lappend groups [list u_$short $number] $inst
}

# Row segments by bottom edge, and every cell on each row, to find overlaps.
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_cells {}
foreach inst $cells {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
foreach bottom [dict keys $row_cells] {
  dict set row_cells $bottom [lsort -integer -index 0 [dict get $row_cells $bottom]]
}

proc legal_problem {inst} {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    return "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  set on_row 0
  if {[dict exists $::row_segments [$box yMin]]} {
    foreach segment [dict get $::row_segments [$box yMin]] {
      lassign $segment low high orient step
      if {[$box xMin] >= $low && [$box xMax] <= $high && ([$box xMin] - $low) % $step == 0 && [$inst getOrient] eq $orient} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    return "[$inst getName] is off the rows' sites"
  }
  foreach entry [dict get $::row_cells [$box yMin]] {
    lassign $entry left right other
    if {$left >= [$box xMax]} break
    if {$other ne $inst && $right > [$box xMin]} {
      return "[$inst getName] overlaps [$other getName]"
    }
  }
  return ""
}

set units [cell_units]
lassign [bin_areas $units] bin_totals unit_bins
set unit_area {}
foreach unit $unit_names {
  dict set unit_area $unit 0.0
}
dict for {inst unit} $units {
  dict set unit_area $unit [expr {[dict get $unit_area $unit] + [cell_area $inst]}]
}
set logic_area [tcl::mathop::+ {*}[dict values $unit_area]]
set core_flops {}
foreach inst [domain_flops clk_core] {
  dict set core_flops $inst 1
}

# A metal-only change names the spares that it connects in a list, and only those may leave
# their tie net and drive loads.
set spares_used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set list_file [open $::env(SPARES_USED)]
  foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      dict set spares_used $line 0
    }
  }
  close $list_file
}

set kind_problems {}
set tie_problems {}
set place_problems {}
set unit_groups {}
dict for {key insts} $groups {
  lassign $key unit number
  dict incr unit_groups $unit
  set label "$unit group $number"

  set masters [lmap inst $insts {[$inst getMaster] getName}]
  foreach {kind pattern} $spare_kinds {
    set present [llength [lsearch -all -regexp $masters $pattern]]
    if {$kind eq "flop" && $unit eq "u_input"} {
      if {$present} {
        lappend kind_problems "$label holds flops in the clk_adc strip"
      }
    } elseif {!$present} {
      lappend kind_problems "$label has no $kind"
    }
  }

  set ties {}
  foreach inst $insts {
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          dict set ties [[$iterm getNet] getName] 1
        }
      }
    }
  }
  foreach inst $insts {
    set name [$inst getName]
    set flop [regexp {^SDFH} [[$inst getMaster] getName]]
    if {$flop == [$inst isDoNotTouch]} {
      lappend tie_problems "$name [expr {$flop ? {is a dont_touch flop} : {is not dont_touch}}]"
    }
    if {$flop && ![dict exists $core_flops $inst]} {
      lappend tie_problems "$name is not clocked by clk_core"
    }
    if {[dict exists $spares_used $name]} {
      dict set spares_used $name 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $ties [[$iterm getNet] getName]]} {
          lappend tie_problems "$name is listed as used, but [[$iterm getMTerm] getName] is still tied"
        }
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$flop && $pin in {CLK SE SI}} continue
        if {$net eq "NULL" || ![dict exists $ties [$net getName]]} {
          lappend tie_problems "$name/$pin is not tied by its group"
        }
      } elseif {$net ne "NULL"} {
        foreach load [buffer_loads $net] {
          if {[string match *dbBTerm* $load]} {
            if {!$flop || ![string match scan_out* [$load getName]]} {
              lappend tie_problems "$name/$pin drives the port [$load getName]"
            }
          } elseif {!$flop && ![dict exists $ties [$net getName]] || $flop && [[$load getMTerm] getName] ne "SI"} {
            lappend tie_problems "$name/$pin drives [[$load getInst] getName]"
          }
        }
      }
    }
  }
  foreach tie [dict keys $ties] {
    foreach iterm [[$block findNet $tie] getITerms] {
      if {[lsearch -exact $insts [$iterm getInst]] < 0} {
        lappend tie_problems "tie net $tie reaches [[$iterm getInst] getName]"
      }
    }
  }

  set xs {}
  set ys {}
  foreach inst $insts {
    set problem [legal_problem $inst]
    if {$problem ne ""} {
      lappend place_problems $problem
    }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    if {($unit eq "u_input") != ([$box xMax] <= $strip_right)} {
      lappend place_problems "[$inst getName] is on the wrong side of the input strip's edge"
    }
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  if {$right - $left > $spare_span || $top - $bottom > $spare_span} {
    lappend place_problems [format "%s spreads over %.1f by %.1f um" $label [microns [expr {$right - $left}]] [microns [expr {$top - $bottom}]]]
  }
  set share [unit_share $unit [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] $bin_totals $unit_bins]
  set least_share [expr {[info exists least_share] ? min($least_share, $share) : $share}]
  if {$share < $spare_region_share} {
    lappend place_problems [format "%s at (%.1f, %.1f) is outside its region, %.0f%% of the cells around it" $label \
      [microns [expr {($left + $right) / 2}]] [microns [expr {($bottom + $top) / 2}]] [expr {100 * $share}]]
  }
}

dict for {name found} $spares_used {
  if {!$found} {
    lappend tie_problems "$name is listed as used, but no spare has that name"
  }
}

set given_groups {}
if {$routed} {
  set log [open $::env(SPARE_LOG)]
  foreach line [split [read $log] \n] {
    if {[regexp {^spares (u_\w+)\s+(\d+) groups} $line -> unit count]} {
      dict set given_groups $unit $count
    }
  }
  close $log
  if {![dict size $given_groups]} {
    lappend tie_problems "no group counts in $::env(SPARE_LOG)"
  }
}

set group_total [dict size $groups]
set counts {}
set count_problems {}
foreach unit $unit_names {
  set count [expr {[dict exists $unit_groups $unit] ? [dict get $unit_groups $unit] : 0}]
  for {set number 0} {$number < $count} {incr number} {
    if {![dict exists $groups [list $unit [format %02d $number]]]} {
      lappend count_problems "$unit lacks group [format %02d $number] of $count"
    }
  }
  set share [expr {$group_total * [dict get $unit_area $unit] / $logic_area}]
  lappend counts [format "%s %d (%.1f)" [string range $unit 2 end] $count $share]
  if {$routed} {
    if {![dict exists $given_groups $unit] || $count != [dict get $given_groups $unit]} {
      lappend count_problems "$unit has $count groups, the spare step gave it [expr {[dict exists $given_groups $unit] ? [dict get $given_groups $unit] : 0}]"
    }
  } elseif {!$count || abs($count - $share) > $spare_tolerance} {
    lappend count_problems [format "%s has %d groups for a share of %.1f" $unit $count $share]
  }
}
set spare_percent [expr {100 * $spare_area / $logic_area}]
if {$spare_percent < 1 || $spare_percent > 2} {
  lappend count_problems [format "spares are %.2f%% of the cell area" $spare_percent]
}
result spare_groups [expr {![llength $count_problems] && ![llength $problems]}] \
  [expr {[llength $count_problems] || [llength $problems] ? [join [lrange [concat $problems $count_problems] 0 4] "; "] :
    [format "%d groups, %d cells, %.1f um2, %.2f%% of %.0f um2; groups (share) %s" $group_total [llength $spares] $spare_area $spare_percent $logic_area [join $counts {, }]]}]
result spare_kinds [expr {$group_total && ![llength $kind_problems]}] \
  [expr {[llength $kind_problems] ? [join [lrange $kind_problems 0 4] "; "] : "every group holds [join [dict keys $spare_kinds] {, }], the input strip's no flops"}]
result spare_ties [expr {$group_total && ![llength $tie_problems]}] \
  [expr {[llength $tie_problems] ? [join [lrange $tie_problems 0 4] "; "] : "inputs tied within each group, outputs free, dont_touch on all but the flops, flops on clk_core[expr {[dict size $spares_used] ? ", [dict size $spares_used] listed spares in use" : ""}]"}]
result spare_places [expr {$group_total && ![llength $place_problems]}] \
  [expr {[llength $place_problems] ? "[llength $place_problems] problems: [join [lrange $place_problems 0 4] {; }]" :
    [format "fixed on free sites, each group within %.0f um in its unit's region, least share %.0f%%" [microns $spare_span] [expr {100 * $least_share}]]}]

# REVISION FIELD
# Both tie cells of each of the eight bits stay, abut in one row, and lie near the cells that
# read the one that is used.
set revision_reach 20000
set pairs {}
set problems {}
set revision_count 0
foreach inst $cells {
  if {![string match *u_revision* [$inst getName]]} continue
  incr revision_count
  if {![regexp {u_revision\.gen_bit\\?\[(\d)\\?\]\.u_tie_(high|low)$} [$inst getName] -> bit level]} {
    lappend problems "[$inst getName] is not a revision tie"
    continue
  }
  set want [expr {$level eq "high" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
  if {[[$inst getMaster] getName] ne $want} {
    lappend problems "[$inst getName] is [[$inst getMaster] getName]"
  }
  dict set pairs $bit $level $inst
}
if {$revision_count != 16} {
  lappend problems "$revision_count revision cells, 16 expected"
}
for {set bit 0} {$bit < 8} {incr bit} {
  if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} {
    lappend problems "bit $bit lacks a tie"
    continue
  }
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]
  set high_box [$high getBBox]
  set low_box [$low getBBox]
  if {[$high_box yMin] != [$low_box yMin] || ([$high_box xMax] != [$low_box xMin] && [$low_box xMax] != [$high_box xMin])} {
    lappend problems "bit $bit pair does not abut"
  }
  set readers {}
  foreach inst [list $high $low] {
    if {![$inst isDoNotTouch]} {
      lappend problems "[$inst getName] is not dont_touch"
    }
    set problem [legal_problem $inst]
    if {$problem ne ""} {
      lappend problems $problem
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend readers {*}[lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
      }
    }
  }
  # synthesis may tie two inputs of one cell to the same bit
  set readers [lsort -unique $readers]
  if {[llength $readers] != 1} {
    lappend problems "bit $bit pair drives [llength $readers] cells"
  }
  lassign [middle_of_cell $high] x y
  foreach reader $readers {
    lassign [middle_of_cell $reader] reader_x reader_y
    set reach [expr {abs($reader_x - $x) + abs($reader_y - $y)}]
    set farthest [expr {[info exists farthest] ? max($farthest, $reach) : $reach}]
    if {$reach > $revision_reach} {
      lappend problems [format "bit %d pair is %.1f um from %s" $bit [microns $reach] [$reader getName]]
    }
  }
}
result revision_pairs [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : [format "16 tie cells, 8 abutting fixed dont_touch pairs, readers at most %.1f um away, limit %.0f um" [microns $farthest] [microns $revision_reach]]}]

# SYNCHRONIZERS
# The design has 40 two-stage synchronizers: eight single-bit ones and the 32 Gray pointer bits of
# the four FIFOs. A pair is found in the netlist as a first stage whose data comes from another
# clock or an asynchronous port and whose only load, past its reset gate, is the data pin of its
# second stage. Scan inputs are left out, because the chains run through both stages. Each pair
# must also carry synthesis's names (stage1 and stage2, with the same bit index if any).
# The stages are held to 5 um, centre to centre along x plus y, so that the wire between them takes
# no resolution time. The tree stage sets the clk_core first stages on their second stages once the
# tree stands, so on a placed database a clk_core pair whose second stage still hangs on the clock
# mux is only listed with its distance.
set synchronizer_reach 5000
set synchronizer_count 40
set register_clocks {}
foreach clock [lsort -unique $scan_chain_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set register_clocks [get_full_name $cell] $clock
  }
}
set pairs {}
foreach cell [all_registers -cells] {
  set lib_cell [get_lib_cells -of_objects $cell]
  if {[get_property $lib_cell is_clock_gate] || [get_property $lib_cell is_memory]} continue
  set name [get_full_name $cell]
  if {![dict exists $register_clocks $name]} continue
  set loads {}
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach end [get_fanout -from $output -endpoints_only -flat] {
      if {[get_property $end is_port] || [get_property $end lib_pin_name] ne "SI"} {
        lappend loads $end
      }
    }
  }
  if {[llength $loads] != 1 || [get_property [lindex $loads 0] is_port]} continue
  set clock [dict get $register_clocks $name]
  if {![first_stage $name $clock]} continue
  dict set pairs $name [list [get_full_name [get_property [lindex $loads 0] instance]] $clock]
}

set problems {}
dict for {first pair} $pairs {
  lassign $pair second clock
  if {![regexp {^(.*)\.stage1(\[\d+\])?\$_DFF_P_$} $first -> base bit] || $second ne "$base.stage2$bit\$_DFF_P_"} {
    lappend problems "$first and $second form a pair but are not named as one"
  }
}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp {^.*\.stage1(\[\d+\])?\$_DFF_P_$} $name] && ![dict exists $pairs $name]} {
    lappend problems "$name is named a first stage but is not one"
  }
}

set unheld {}
set farthest_pair 0
set held 0
dict for {first pair} $pairs {
  lassign $pair second clock
  set first_inst [sta::sta_to_db_inst [get_cells $first]]
  set second_inst [sta::sta_to_db_inst [get_cells $second]]
  lassign [middle_of_cell $first_inst] x1 y1
  lassign [middle_of_cell $second_inst] x2 y2
  set reach [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  set clock_driver [[[$second_inst findITerm CLK] getNet] getFirstOutput]
  set on_tree [expr {$clock_driver ne "NULL" && [string match BUF* [[[$clock_driver getInst] getMaster] getName]]}]
  if {$clock eq "clk_core" && !$on_tree} {
    lappend unheld [list $first [microns $reach]]
    puts [format "synchronizer %s %s %.2f um, before the tree, not held" $first $clock [microns $reach]]
    continue
  }
  puts [format "synchronizer %s %s %.2f um" $first $clock [microns $reach]]
  incr held
  set farthest_pair [expr {max($farthest_pair, $reach)}]
  if {$reach > $synchronizer_reach} {
    lappend problems [format "%s stages %.1f um apart" $first [microns $reach]]
  }
}
if {[dict size $pairs] != $synchronizer_count} {
  lappend problems "[dict size $pairs] pairs found, $synchronizer_count expected"
}
set unheld_note ""
if {[llength $unheld]} {
  set farthest_unheld [lindex [lsort -real -decreasing -index 1 $unheld] 0]
  set unheld_note [format "; %d clk_core pairs before the tree not held, up to %.1f um (%s)" [llength $unheld] \
    [lindex $farthest_unheld 1] [lindex $farthest_unheld 0]]
}
result synchronizers [expr {![llength $problems]}] \
  [expr {[llength $problems] ? "[dict size $pairs] pairs found: [join [lrange $problems 0 4] {; }]$unheld_note" :
    [format "%d pairs found, %d held, stages at most %.1f um apart, limit %.0f um%s" [dict size $pairs] $held \
      [microns $farthest_pair] [microns $synchronizer_reach] $unheld_note]}]

if {$failures} {
  error "$failures floorplan or scan checks failed on $database"
}
puts "CHECK all passed on $database"
