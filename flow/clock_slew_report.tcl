# CLOCK SLEW CHECK
# One scene a session: the final DEF, the flow's extraction of one corner and one mode's SDC.
source [file join [file dirname [info script]] config.tcl]
set corner $::env(SLEW_CORNER)
set scene [expr {[info exists ::env(SLEW_SCENE)] ? $::env(SLEW_SCENE) : "[file rootname [file tail $::env(SLEW_SDC)]]_$corner"}]
set limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 170.0}]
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

proc net_of_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  expr {$net eq "" ? "none" : [get_full_name $net]}
}

proc driver_of_pin {pin} {
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    return [list [get_full_name $net] none none]
  }
  list [get_full_name $net] [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]
}

proc cell_role {pin} {
  set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {[get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
    return macro
  } elseif {[get_property $lib_cell is_clock_gate]} {
    return gate
  } elseif {[get_property $lib_cell is_sequential]} {
    return register
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    return buffer
  }
  return logic
}

# TREE BY STRUCTURE
# From each clock's source port through every cell that passes a clock, up to the register and
# macro clock pins. A buffer met before any mux or gate is a repeater, and any other logic cell on
# the tree counts as a mux.
set walked {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -quiet -of_objects $source]
    if {$net ne ""} {
      lappend nets [list [get_full_name $net] 0]
    }
  }
}
set visited {}
while {[llength $nets]} {
  set nets [lassign $nets item]
  lassign $item net past_mux
  if {[dict exists $visited $net]} continue
  dict set visited $net 1
  foreach pin [get_pins -of_objects [get_nets $net]] {
    set name [get_full_name $pin]
    if {![dict exists $walked $name]} {
      dict set walked $name $past_mux
    }
    if {[get_property $pin direction] ne "input"} continue
    set role [cell_role $pin]
    if {$role in {macro register}} continue
    set next_past [expr {$past_mux || $role ne "buffer"}]
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      dict set walked [get_full_name $output] $next_past
      set output_net [get_nets -quiet -of_objects $output]
      if {$output_net ne ""} {
        lappend nets [list [get_full_name $output_net] $next_past]
      }
    }
  }
}

# TREE BY THE TIMER
# Every pin that the timer propagates a clock through joins the structural set. A pin of that set
# that carries no clock or reads no slew, and a register, gate or macro clock pin on no tree, is
# reported as unread and fails the scene.
set tree $walked
set clocked {}
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  set name [get_full_name $pin]
  if {[llength [get_property $pin clocks]]} {
    dict set clocked $name 1
    if {![dict exists $tree $name]} {
      dict set tree $name 1
    }
  }
  if {[get_property $pin direction] eq "input"} {
    set port [get_property $pin liberty_port]
    if {$port ne "" && [get_property $port is_clock]} {
      dict set clock_pins $name 1
    }
  }
}
set problems {}
dict for {name past_mux} $walked {
  if {![dict exists $clocked $name]} {
    lappend problems "$name is on a tree but carries no clock"
  }
}
dict for {name unused} $clock_pins {
  if {![dict exists $tree $name]} {
    lappend problems "clock pin $name is on no tree"
  }
}

# SLEW BY KIND
set kinds {register macro gate mux tree_buffer repeater}
set required {register macro gate mux tree_buffer}
if {[llength [get_clocks -quiet scan_clk]]} {
  lappend required repeater
}
set counts [dict create {*}[concat {*}[lmap kind $kinds {list $kind 0}]]]
set worst [dict create {*}[concat {*}[lmap kind $kinds {list $kind {0 none}}]]]
set worst_pin {0 none none none}
set over_limit {}
set over_nets {}
dict for {name past_mux} $tree {
  set pin [get_pins $name]
  switch [cell_role $pin] {
    macro { set kind macro }
    gate { set kind gate }
    register { set kind register }
    buffer { set kind [expr {$past_mux eq "0" ? "repeater" : "tree_buffer"}] }
    default { set kind mux }
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0} {
    lappend problems "$name ($kind) reads no slew"
    continue
  }
  dict incr counts $kind
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew $name]
  }
  if {$slew > [lindex $worst_pin 0]} {
    set worst_pin [list $slew $name $kind [net_of_pin $pin]]
  }
  if {$slew > $limit} {
    lappend over_limit [list $slew $name $kind [net_of_pin $pin]]
  }
  # Register pins above SLEW_OVER are grouped by net for tracing, since sign-off holds them to 60 ps at TT.
  if {$kind eq "register" && $slew > $over} {
    dict lappend over_nets [driver_of_pin $pin] $slew
  }
}
foreach kind $required {
  if {![dict get $counts $kind]} {
    lappend problems "no $kind pins read"
  }
}

# REPORT
puts [format "clock slew %s corner %s, %d clock tree pins read, %d register, gate and macro clock pins among them, limit %.0f ps" \
  [file tail $::env(SLEW_SDC)] $corner [tcl::mathop::+ {*}[dict values $counts]] [dict size $clock_pins] $limit]
puts "pins [join [lmap kind $kinds {format "%s %d" $kind [dict get $counts $kind]}] {, }]"
dict for {kind figure} $worst {
  lassign $figure slew name
  puts [format "worst %-12s %6.1f ps at %s" $kind $slew $name]
}
dict for {net slews} $over_nets {
  lassign $net net_name driver ref
  puts [format "over %.0f ps: %d register pins up to %.1f ps on %s, driven by %s (%s)" $over [llength $slews] \
    [tcl::mathfunc::max {*}$slews] $net_name $driver $ref]
}
foreach item [lsort -real -decreasing -index 0 $over_limit] {
  lassign $item slew name kind net
  puts [format "over limit %.0f ps: %.1f ps at %s (%s) on net %s" $limit $slew $name $kind $net]
}
foreach problem $problems {
  puts "unread: $problem"
}
lassign $worst_pin slew name kind net
set summary [format "worst %.1f ps at %s (%s) on net %s" $slew $name $kind $net]
if {[llength $over_limit] || [llength $problems]} {
  puts [format "FAIL clock-slew %s: %d pins over %.0f ps, %d unread, %s" $scene [llength $over_limit] $limit [llength $problems] $summary]
  exit 1
}
puts [format "PASS clock-slew %s: %d pins within %.0f ps, %s" $scene [tcl::mathop::+ {*}[dict values $counts]] $limit $summary]
