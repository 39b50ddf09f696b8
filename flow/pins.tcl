source [file join [file dirname [info script]] setup.tcl]
read_db $results/3_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

proc ports {args} {
  set names {}
  foreach pattern $args {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $args"
  }
  return $names
}

# Macro edges, found by query, bound the pin regions.
set array_right $core_left
set array_top $core_bottom
set pilot_bottom $core_top
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[string match *bank_c* [$inst getName]]} {
    set array_right [expr {max($array_right, [$box xMax] / 1000.0)}]
    set array_top [expr {max($array_top, [$box yMax] / 1000.0)}]
  } else {
    set pilot_bottom [expr {min($pilot_bottom, [$box yMin] / 1000.0)}]
  }
}
set row_pitch [expr {($array_top - $core_bottom + $stack_gap) / 4}]

# WEST: SAMPLES IN
# Each carrier's samples stand level with its bank row.
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set low [expr {$core_bottom + $carrier * $row_pitch + 1}]
  set high [expr {$core_bottom + ($carrier + 1) * $row_pitch - $stack_gap - 1}]
  set names {}
  for {set bit [expr {48 * $carrier}]} {$bit < 48 * ($carrier + 1)} {incr bit} {
    lappend names "adc_data\[$bit\]"
  }
  lappend names "adc_valid\[$carrier\]" "adc_mark\[$carrier\]"
  set_io_pin_constraint -pin_names $names -region left:$low-$high
}
# clk_adc enters midway up the strip, between the pins of carriers 1 and 2, so that the capture
# branch reaches every carrier's row in half the strip's height.
set adc_clock_y [expr {$core_bottom + 2 * $row_pitch - $stack_gap / 2}]
set_io_pin_constraint -pin_names [ports clk_adc] -region left:[expr {$adc_clock_y - 0.8}]-[expr {$adc_clock_y + 0.8}]
set_io_pin_constraint -pin_names [ports rst_adc_n] -region left:[expr {$array_top + 1}]-[expr {$array_top + 10}]

# EAST: BINS BACK AND SAMPLES TO THE FFT
set_io_pin_constraint -pin_names [ports bin_*] -region right:[expr {$pilot_bottom - 50}]-[expr {$pilot_bottom - 1}]
set_io_pin_constraint -pin_names [ports fft_*] -region right:[expr {$core_bottom + 1}]-[expr {$core_bottom + 50}]

# NORTH: REGISTER PORT AND SAMPLING RATE
set_io_pin_constraint -pin_names [ports reg_* clk_reg rst_reg_n] -region top:[expr {$core_left + 1}]-[expr {$array_right}]
set_io_pin_constraint -pin_names [ports rate_*] -region top:[expr {$array_right + 1}]-[expr {$core_right - 20}]

# SOUTH: CORE CLOCK, RESET AND TEST
set_io_pin_constraint -pin_names [ports clk_core rst_core_n scan_clk test_mode scan_en scan_in* scan_out*] \
  -region bottom:[expr {$array_right + 2}]-[expr {$core_right - 2}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# INPUT CAPTURE
# The adc_ budget counts from the clk_adc pin, so every picosecond of clk_adc insertion at a capture
# register costs hold padding on its input. The clock mux stands at the clk_adc pin and each capture
# register beside its own pin, level with its carrier's row, fixed before placement.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_step [expr {round($site_width * 1000)}]
set strip_right [expr {[$core xMin] + round(($input_strip + 1.0) * 1000)}]

# Boxes of the cells that stand in the input strip so far: taps, and what this step places.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getBBox] xMin] < $strip_right} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc pin_point {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc free_at {x1 y1 x2 y2} {
  foreach box $::taken {
    lassign $box left bottom right top
    if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1} {
      return 0
    }
  }
  return 1
}

# Places a cell in the free site nearest to (x, y): rows nearest to y first, then sites from x on.
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set x [expr {[$::core xMin] + int(ceil(($x - [$::core xMin]) / double($::site_step))) * $::site_step}]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance < 10 * $::row_height && [$box xMin] <= $x} {
      lappend rows [list $distance $row]
    }
  }
  foreach entry [lsort -real -index 0 $rows] {
    set row [lindex $entry 1]
    set bottom [[$row getBBox] yMin]
    for {set step 0} {$step < 40} {incr step} {
      set left [expr {$x + $step * $::site_step}]
      if {[free_at $left $bottom [expr {$left + $width}] [expr {$bottom + $::row_height}]]} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        lappend ::taken [list $left $bottom [expr {$left + $width}] [expr {$bottom + $::row_height}]]
        return
      }
    }
  }
  error "no free site near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for [$inst getName]"
}

# The register that an adc_ port feeds, directly or through one gate.
proc capture_register {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
          return [$load getInst]
        }
      }
    }
  }
  error "no capture register behind $port"
}

set capture_x [expr {[$core xMin] + 1000}]
lassign [pin_point clk_adc] pin_x pin_y
set adc_mux [[lindex [lmap iterm [[[$block findBTerm clk_adc] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getInst]
place_near $adc_mux $capture_x $pin_y
set select_inverter [[[[$adc_mux findITerm A2] getNet] getFirstOutput] getInst]
place_near $select_inverter [expr {$capture_x + 2000}] $pin_y

set captured 0
foreach bterm [$block getBTerms] {
  if {![regexp {^adc_(data|valid|mark)\[} [$bterm getName]]} continue
  lassign [pin_point [$bterm getName]] pin_x pin_y
  place_near [capture_register [$bterm getName]] $capture_x $pin_y
  incr captured
}
lassign [$adc_mux getLocation] mux_x mux_y
puts [format "capture registers beside their pins: %d, clk_adc mux at (%.2f, %.2f)" $captured [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0}]]

write_db $results/4_pins.odb
