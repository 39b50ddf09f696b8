# CLOCK SINK GROUPS
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Registers that launch fft_ outputs or capture fft_ready and bin_ inputs, one logic level from the port
# at most, so that the whole east interface can share one balanced branch.
proc east_port_registers {} {
  set names {}
  foreach port [get_ports {fft_data[*] fft_carrier[*] fft_start fft_valid}] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      if {![get_property $start is_port]} {
        lappend names [get_full_name [get_property $start instance]]
      }
    }
  }
  foreach port [get_ports {fft_ready bin_data[*] bin_index[*] bin_carrier[*] bin_valid}] {
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      if {![get_property $end is_port]} {
        lappend names [get_full_name [get_property $end instance]]
      }
    }
  }
  return [lsort -unique $names]
}

proc is_macro {name} {
  [[[ord::get_db_block] findInst $name] getMaster] isBlock
}

proc clock_pin_of {name} {
  if {[is_macro $name]} {
    return [get_pins $name/clk]
  }
  foreach term {CLK clk} {
    set pins [get_pins -quiet $name/$term]
    if {[llength $pins]} {
      return $pins
    }
  }
  error "$name has no clock pin"
}

# Flops of a clock, without clock gates and macros.
proc clock_flops {clock} {
  set names {}
  foreach cell [all_registers -clock $clock -cells] {
    set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend names [get_full_name $cell]
    }
  }
  return $names
}

# Rising arrival at a clock pin: late and early, with the derates of the SDC.
proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc early_arrival {pin} {
  get_property $pin arrival_min_rise
}

# Mean late arrival at the registers that a macro exchanges data with.
proc macro_neighbour_mean {inst} {
  set name [$inst getName]
  set registers {}
  foreach pin [get_pins $name/*] {
    set direction [get_property $pin direction]
    if {[get_full_name $pin] eq "$name/clk"} continue
    if {$direction eq "input"} {
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {![get_property $start is_port]} {
          set register [get_full_name [get_property $start instance]]
          if {![is_macro $register] && ![catch {clock_pin_of $register} clock_pin]} {
            dict set registers [get_full_name $clock_pin] 1
          }
        }
      }
    } elseif {$direction eq "output"} {
      foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {![get_property $end is_port]} {
          set register [get_full_name [get_property $end instance]]
          if {![is_macro $register] && ![catch {clock_pin_of $register} clock_pin]} {
            dict set registers [get_full_name $clock_pin] 1
          }
        }
      }
    }
  }
  set total 0.0
  set count 0
  foreach clock_pin [dict keys $registers] {
    set arrival [late_arrival [get_pins $clock_pin]]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "no register exchanges data with $name"
  }
  expr {$total / $count}
}

# SKEW SCHEDULE
# One line for each clk_core sink: kind, late and early arrival, and for a macro its neighbours' mean.
proc write_sink_arrivals {file_name} {
  set east {}
  foreach name [east_port_registers] {
    dict set east $name 1
  }
  set out [open $file_name w]
  puts $out "sink\tkind\tlate_ps\tearly_ps\tneighbour_mean_ps"
  foreach inst [macro_insts] {
    set pin [get_pins [$inst getName]/clk]
    puts $out [format "%s\tmacro\t%.1f\t%.1f\t%.1f" [get_full_name $pin] [late_arrival $pin] [early_arrival $pin] [macro_neighbour_mean $inst]]
  }
  foreach name [clock_flops clk_core] {
    set pin [clock_pin_of $name]
    set kind [expr {[dict exists $east $name] ? "east_port" : "flop"}]
    puts $out [format "%s\t%s\t%.1f\t%.1f\t" [get_full_name $pin] $kind [late_arrival $pin] [early_arrival $pin]]
  }
  close $out
}

# CLOCK GATES
# Clock gates whose clock pin a clock reaches.
proc clock_gates {clock} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    if {$clock in [lmap found [get_property $pin clocks] {get_name $found}]} {
      lappend names [get_full_name [get_property $pin instance]]
    }
  }
  return $names
}

# Clock pins that a gate drives, through the buffers and inverters of its branch.
proc gated_clock_pins {name} {
  set pins {}
  set nets [list [[[[ord::get_db_block] findInst $name] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# REPORT READING
# Worst slack of a path report, the first path being the worst of its group.
proc worst_in {file_name} {
  set file [open $file_name]
  set worst ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  close $file
  return $worst
}
