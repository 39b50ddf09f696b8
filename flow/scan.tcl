# The scan flops that a clock reaches in functional mode.
proc domain_flops {clock} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# A flop whose data comes from a register of another clock or from an asynchronous pin.
proc first_stage {name clock} {
  if {![info exists ::register_clock]} {
    set ::register_clock {}
    foreach other [lsort -unique $::scan_chain_clocks] {
      foreach cell [all_registers -clock $other -cells] {
        dict set ::register_clock [get_full_name $cell] $other
      }
    }
  }
  foreach start [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
    set start_name [get_full_name $start]
    set slash [string last / $start_name]
    if {$slash < 0} {
      if {$start_name in $::asynchronous_ports} {
        return 1
      }
      continue
    }
    set cell [string range $start_name 0 [expr {$slash - 1}]]
    if {[dict exists $::register_clock $cell] && [dict get $::register_clock $cell] ne $clock} {
      return 1
    }
  }
  return 0
}
