source [file join [file dirname [info script]] setup.tcl]
read_db $results/2_scan_swap.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_right [expr {[$core xMax] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc on_sites {x} {
  expr {ceil($x / $::site_width - 1e-6) * $::site_width}
}

# BANK ARRAY
# One row per carrier, flush with the south edge. Banks 0 and 1 face channel A and banks 2 and 3
# face channel B, so 0 and 2 are mirrored to bring their pins to the east side. Stacked macros
# stand a small gap apart, because the router's access to an upper macro's lowest pin breaks
# M4 spacing to the obstruction of a macro abutting below. The gap lies inside both halos, so it
# holds no row.
set bank_width 16.72
set bank_height 42.0
set column_left [list [on_sites [expr {$core_left + $input_strip}]]]
lappend column_left [on_sites [expr {[lindex $column_left 0] + $bank_width + $channel_width}]]
lappend column_left [expr {[lindex $column_left 1] + $bank_width}]
lappend column_left [on_sites [expr {[lindex $column_left 2] + $bank_width + $channel_width}]]
set column_orient {MY R0 MY R0}
for {set carrier 0} {$carrier < 4} {incr carrier} {
  for {set bank 0} {$bank < 4} {incr bank} {
    set inst [find_macro "*bank_c${carrier}_b${bank}*"]
    place_macro -macro_name [$inst getName] \
      -location [list [lindex $column_left $bank] [expr {$core_bottom + $carrier * ($bank_height + $stack_gap)}]] \
      -orientation [lindex $column_orient $bank]
  }
}

# PILOT STORES
# Stacked in the north-east corner, flush with the east edge, pins facing west to the pilot logic.
set pilot_width 16.72
set pilot_height 21.6
for {set carrier 0} {$carrier < 4} {incr carrier} {
  set inst [find_macro "*pilot_store_c${carrier}*"]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {$core_right - $pilot_width}] [expr {$core_top - ($carrier + 1) * $pilot_height - $carrier * $stack_gap}]] \
    -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# TAPS
# Rows stop a halo short of each macro, which keeps cells off its pins.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results/3_macros.odb
