# CLOCK SLEW REPORT
# A report for tracing, not a check: it reads a final DEF with a SPEF of one corner in one session
# and prints the worst clock slew at the clock pins of registers, of macros and of clock gates, and
# at the inputs of the tree's buffers, with the nets whose register pins read over a threshold.
# Sign-off's clock check holds register and macro clock pins to 60 ps at TT; this report is how
# run 24's misses were traced to their nets (runs, Run 25).
#   SLEW_DEF, SLEW_SPEF, SLEW_CORNER (SS, TT or FF), SLEW_SDC, SLEW_OVER (ps, default 55)
source [file join [file dirname [info script]] config.tcl]
set corner $::env(SLEW_CORNER)
set over [expr {[info exists ::env(SLEW_OVER)] ? $::env(SLEW_OVER) : 55.0}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_def $::env(SLEW_DEF)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

proc driver_of_pin {pin} {
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    return [list [get_full_name $net] none none]
  }
  list [get_full_name $net] [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]
}

set worst {register {0 none} macro {0 none} gate {0 none} tree_buffer {0 none}}
set over_nets {}
set counted 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  set term [get_property $pin lib_pin_name]
  if {[string match ICG* $ref] && $term eq "CLK"} {
    set kind gate
  } elseif {[string match fakeram* $ref] && $term eq "clk"} {
    set kind macro
  } elseif {[regexp {^(SDF|DFF|ASYNC|DHL|DLL)} $ref] && $term eq "CLK"} {
    set kind register
  } elseif {[regexp {^BUF} $ref] && $term eq "A" && [llength [get_property -quiet $pin clocks]]} {
    set kind tree_buffer
  } else {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  incr counted
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  if {$kind eq "register" && $slew > $over} {
    dict lappend over_nets [driver_of_pin $pin] $slew
  }
}
puts [format "clock slew %s corner %s, %d clock pins read" [file tail $::env(SLEW_SDC)] $corner $counted]
dict for {kind figure} $worst {
  lassign $figure slew name
  puts [format "worst %-12s %6.1f ps at %s" $kind $slew $name]
}
dict for {net slews} $over_nets {
  lassign $net net_name driver ref
  puts [format "over %.0f ps: %d register pins up to %.1f ps on %s, driven by %s (%s)" $over [llength $slews] \
    [tcl::mathfunc::max {*}$slews] $net_name $driver $ref]
}
