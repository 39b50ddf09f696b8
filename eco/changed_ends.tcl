source [file join [file dirname [info script]] .. flow timing_scene.tcl]

# CHANGED ENDS
# The three loop_enable D inputs, and every path through the core reset net that feeds the old
# next-state gates. On the ECO's database the D input is reached back through the NOR2 and the
# inverter to the same gate.
proc driver_cell {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  get_cells -of_objects $driver
}

set registers {}
foreach cell [get_cells u_regs.u_file.loop_enable*] {
  if {[regexp {^u_regs\.u_file\.loop_enable\\?\[(\d)\\?\]} [get_full_name $cell] -> bit]} {
    dict lappend registers $bit $cell
  }
}

set reset_nets {}
foreach bit {0 1 2} {
  if {![dict exists $registers $bit] || [llength [dict get $registers $bit]] != 1} {
    error "changed ends: no single register for loop_enable bit $bit"
  }
  set data [get_pins -of_objects [dict get $registers $bit] -filter "lib_pin_name == D"]
  set setup [get_property [lindex [find_timing_paths -to $data -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $data -path_delay min] 0] slack]
  puts [format "changed end %s %s loop_enable\[%d\] setup %.1f hold %.1f" $mode $corner $bit $setup $hold]

  set cell [driver_cell $data]
  while {![string match AO221* [get_property $cell ref_name]]} {
    if {[string match NOR2* [get_property $cell ref_name]]} {
      set input [get_pins -of_objects $cell -filter "lib_pin_name == B"]
    } else {
      set input [get_pins -of_objects $cell -filter "lib_pin_name == A"]
    }
    set cell [driver_cell $input]
  }
  lappend reset_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == C"]]]
}

set reset_net [lsort -unique $reset_nets]
if {[llength $reset_net] != 1} {
  error "changed ends: the three registers read different reset nets: $reset_net"
}
# Shift mode holds test_mode high, which holds the reset net constant, so no path runs through it.
# A search frees the paths of the one before, so each slack is read at once.
set through [get_nets $reset_net]
set pins [llength [get_pins -of_objects $through]]
set slacks {}
foreach delay {max min} {
  set path [lindex [find_timing_paths -through $through -path_delay $delay] 0]
  if {$path ne ""} {
    lappend slacks [format %.1f [get_property $path slack]]
  }
}
if {[llength $slacks] != 2} {
  puts [format "changed end %s %s through %s (%d pins) setup none hold none" $mode $corner $reset_net $pins]
} else {
  puts [format "changed end %s %s through %s (%d pins) setup %s hold %s" $mode $corner $reset_net $pins {*}$slacks]
}
