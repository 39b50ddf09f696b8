source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] .. .. flow units.tcl]
set database $::env(CHECK_DB)
if {![file exists $database]} {
  error "$database is missing"
}
read_db $database
set block [ord::get_db_block]
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/backend/checks"}]
file mkdir $out_dir

set failures 0
proc result {name ok detail} {
  puts [format "CHECK %-22s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

# CELL AREAS
# Standard cells exclude macros, fill and taps. Hold buffers are the instances that hold repair
# names hold*.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
set slvt_count 0
set spare_area 0.0
set spare_groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_count
  }
  if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  if {[regexp {^spare_(.+_\d+)_[a-z0-9]+_\d+$} [$inst getName] -> group]} {
    set spare_area [expr {$spare_area + $area}]
    dict lappend spare_groups $group $inst
  }
}
if {!$cell_count} {
  error "$database holds no standard cells"
}

# HOLD BUFFERS AND SLVT
set hold_share [expr {100.0 * $hold_area / $cell_area}]
result hold_buffer_area [expr {$hold_share < 10}] \
  [format "%d hold buffers, %.1f of %.1f um2, %.2f%% of standard-cell area, limit under 10%%" $hold_count $hold_area $cell_area $hold_share]
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
result slvt_share [expr {$slvt_share <= 28}] [format "%d of %d cells SLVT, %.2f%%, limit 28%%" $slvt_count $cell_count $slvt_share]

# SLVT BY CLASS
# Every counted cell falls in one unit and one kind. The unit is the top-level u_* instance in the
# cell's name where synthesis kept it, and otherwise the unit found for it from the netlist. The clock
# tree is every cell that passes a clock from a port of either mode's clocks to the registers and
# macros, found by structure, since a cell without a timing view would stop the timer's clocks.

# An SLVT cell without a view of its own is told by its LVT twin.
set master_kinds {}
proc master_kind {master} {
  if {[dict exists $::master_kinds $master]} {
    return [dict get $::master_kinds $master]
  }
  set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$lib_cell eq ""} {
    set lib_cell [lindex [get_lib_cells -quiet */[regsub {_SL$} $master _L]] 0]
  }
  if {$lib_cell eq ""} {
    error "no timing view for $master"
  }
  if {[get_property $lib_cell is_clock_gate]} {
    set kind gate
  } elseif {[get_property $lib_cell is_sequential]} {
    set kind flop
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict set ::master_kinds $master $kind
  return $kind
}

set_mode func
define_scene func_slow -mode func -liberty $slow_libs
read_sdc $::env(FUNC_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
read_sdc $::env(SHIFT_SDC)
set nets {}
foreach mode {func shift} {
  set_mode $mode
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend nets [$block findNet [get_full_name [get_nets -of_objects $source]]]
    }
  }
}
set_mode func
set clock_cells {}
set visited {}
while {[llength $nets]} {
  set nets [lassign $nets net]
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [master_kind [[$inst getMaster] getName]] eq "flop"} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

set kind_names {buffer "inverters and buffers" logic "other combinational" flop flops clock "clock tree"}
set units [cell_units]
set classes {}
set unclassed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} continue
  set name [string map {\\ ""} [$inst getName]]
  set top [lindex [split $name .] 0]
  if {[string match u_* $top]} {
    set unit $top
  } elseif {[dict exists $units $inst]} {
    set unit [dict get $units $inst]
  } elseif {[string match spare_* $name]} {
    set unit spares
  } else {
    set unit none
    incr unclassed
  }
  set kind [master_kind $master]
  if {$kind ne "flop" && [dict exists $clock_cells [$inst getName]]} {
    set kind clock
  } elseif {$kind eq "gate"} {
    set kind logic
  }
  set slvt [string match *_ASAP7_75t_SL $master]
  foreach key [list [list unit $unit] [list kind $kind] [list cross $unit $kind]] {
    dict incr classes $key
    if {$slvt} {
      dict incr classes [list slvt {*}$key]
    }
  }
}

proc class_share {key} {
  set cells [expr {[dict exists $::classes $key] ? [dict get $::classes $key] : 0}]
  set slvt [expr {[dict exists $::classes [list slvt {*}$key]] ? [dict get $::classes [list slvt {*}$key]] : 0}]
  list $cells $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

set unit_list [lsort [lmap key [dict keys $classes] {expr {[lindex $key 0] eq "unit" ? [lindex $key 1] : [continue]}}]]
set table [open $out_dir/slvt_classes.txt w]
puts $table [format "SLVT share of %s by class, %d of %d cells (fill, decap and taps left out), limit 28%% overall" \
  $database $slvt_count $cell_count]
puts $table ""
set header [format "%-24s %7s %7s %7s" unit cells slvt share]
foreach kind [dict keys $kind_names] {
  append header [format "  %22s" [dict get $kind_names $kind]]
}
puts $table $header
foreach unit $unit_list {
  lassign [class_share [list unit $unit]] cells slvt share
  set line [format "%-24s %7d %7d %6.2f%%" $unit $cells $slvt $share]
  foreach kind [dict keys $kind_names] {
    lassign [class_share [list cross $unit $kind]] kind_cells kind_slvt kind_share
    append line [format "  %22s" [expr {$kind_cells ? [format "%d/%d %.1f%%" $kind_slvt $kind_cells $kind_share] : "-"}]]
  }
  puts $table $line
}
set line [format "%-24s %7d %7d %6.2f%%" all $cell_count $slvt_count $slvt_share]
foreach kind [dict keys $kind_names] {
  lassign [class_share [list kind $kind]] kind_cells kind_slvt kind_share
  append line [format "  %22s" [format "%d/%d %.1f%%" $kind_slvt $kind_cells $kind_share]]
}
puts $table $line
close $table

set most_unit [lindex [lsort -integer -decreasing -index 2 [lmap unit $unit_list {list $unit {*}[class_share [list unit $unit]]}]] 0]
set kind_shares [lmap kind [dict keys $kind_names] {format "%s %.1f%%" [dict get $kind_names $kind] [lindex [class_share [list kind $kind]] 2]}]
set unclassed_note [expr {$unclassed ? "; $unclassed cells in no unit" : ""}]
if {$slvt_count} {
  puts [format "CHECK %-22s info  most in %s (%d of %d cells, %.1f%%); %s%s; %s" slvt_classes \
    [lindex $most_unit 0] [lindex $most_unit 2] [lindex $most_unit 1] [lindex $most_unit 3] [join $kind_shares {, }] \
    $unclassed_note $out_dir/slvt_classes.txt]
} else {
  puts [format "CHECK %-22s info  no SLVT cell in any class%s; %s" slvt_classes $unclassed_note $out_dir/slvt_classes.txt]
}

# SPARES
# Each group keeps its 13 cells, or 11 in the input strip without flops, at the masters and
# fixed places that the spare step gave them, and the spares stay within 1 to 2% of the other
# standard cells.
set spare_masters {inv ^INVx1_ nand2 ^NAND2x1_ nor2 ^NOR2x1_ aoi22 ^AOI22x1_ oai22 ^OAI22x1_ xor2 ^XOR2x2_ buf ^BUFx2_ flop ^SDFHx1_ tie ^TIELOx1_}
set spare_count [tcl::mathop::+ 0 {*}[lmap insts [dict values $spare_groups] {llength $insts}]]
set problems {}
dict for {group insts} $spare_groups {
  set want [expr {[string match input_* $group] ? 11 : 13}]
  if {[llength $insts] != $want} {
    lappend problems "group $group has [llength $insts] cells"
  }
  foreach inst $insts {
    set kind [lindex [split [$inst getName] _] end-1]
    set pattern [expr {[dict exists $spare_masters $kind] ? [dict get $spare_masters $kind] : "^$"}]
    if {![regexp $pattern [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "FIRM"} {
      lappend problems "[$inst getName] is [[$inst getMaster] getName], [$inst getPlacementStatus]"
    }
  }
}
set spare_share [expr {100.0 * $spare_area / ($cell_area - $spare_area)}]
result spare_cells [expr {[dict size $spare_groups] && ![llength $problems] && $spare_share >= 1 && $spare_share <= 2}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] :
    [format "%d spares in %d groups, %.1f um2, %.2f%% of the other %d cells (%.1f um2), 1 to 2%%" $spare_count [dict size $spare_groups] \
      $spare_area $spare_share [expr {$cell_count - $spare_count}] [expr {$cell_area - $spare_area}]]}]

# OUTLINE
# The core starts at 54% and the tree and repairs add to it, up to 70% where routing still closes.
set core [$block getCoreArea]
set width [expr {[$core dx] / 1000.0}]
set height [expr {[$core dy] / 1000.0}]
set aspect [expr {max($width / $height, $height / $width)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
result aspect_ratio [expr {$aspect <= 1.3}] [format "core %.3f x %.3f um, %.3f:1, limit 1.3:1" $width $height $aspect]
result utilization [expr {$utilization >= 54 && $utilization <= 70}] \
  [format "%.1f%% of the core (%d cells, %.0f um2, macros %.0f um2), %.1f%% without the spares, 54 to 70%%" $utilization $cell_count $cell_area \
    $macro_area [expr {100.0 * ($cell_area - $spare_area + $macro_area) / ($width * $height)}]]

if {$failures} {
  error "$failures cell or outline targets missed on $database"
}
puts "CHECK all cell and outline targets met on $database"
