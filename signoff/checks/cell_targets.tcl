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

# OUTLINE
# The core starts at 54% and the tree and repairs add to it, up to 70% where routing still closes.
set core [$block getCoreArea]
set width [expr {[$core dx] / 1000.0}]
set height [expr {[$core dy] / 1000.0}]
set aspect [expr {max($width / $height, $height / $width)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
result aspect_ratio [expr {$aspect <= 1.3}] [format "core %.3f x %.3f um, %.3f:1, limit 1.3:1" $width $height $aspect]
result utilization [expr {$utilization >= 54 && $utilization <= 70}] \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2), 54 to 70%%" $utilization $cell_area $macro_area]

if {$failures} {
  error "$failures cell or outline targets missed on $database"
}
puts "CHECK all cell and outline targets met on $database"
