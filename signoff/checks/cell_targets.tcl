source [file join [file dirname [info script]] .. .. flow setup.tcl]
set database $::env(CHECK_DB)
if {![file exists $database]} {
  error "$database is missing"
}
read_db $database
set block [ord::get_db_block]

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
  if {[string match FILLER* $name] || [string match TAPCELL* $name]} continue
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
