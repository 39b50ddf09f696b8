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
set_io_pin_constraint -pin_names [ports clk_adc rst_adc_n] -region left:[expr {$array_top + 1}]-[expr {$array_top + 10}]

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

write_db $results/4_pins.odb
