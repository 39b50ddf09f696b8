source [file join [file dirname [info script]] .. .. flow corners.tcl]
source [file join [file dirname [info script]] .. .. flow clock_sinks.tcl]
set database $::env(CHECK_DB)
if {![file exists $database]} {
  error "$database is missing"
}
read_db $database
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
read_sdc $::env(SHIFT_SDC)
set_mode func
source [file join [file dirname [info script]] .. .. flow rc.tcl]
set_thread_count 4
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/backend/checks"}]
file mkdir $out_dir
set block [ord::get_db_block]

set failures 0
proc result {name ok detail} {
  puts [format "CHECK %-22s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

# HOLD BUFFERS
# Counted as the cell targets count them: instances that hold repair names hold*, against the
# standard cells without macros, fill and taps.
set cell_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match FILLER* $name] || [string match TAPCELL* $name]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} $name]} {
    dict set buffers [$inst getName] [list $name $area]
  }
}
if {$cell_area == 0} {
  error "$database holds no standard cells"
}

# FUNCTIONAL DOMAINS
set domain {}
foreach clock {clk_core clk_adc clk_reg} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [get_full_name $cell] $clock
  }
}
foreach clock {clk_core clk_adc clk_reg} {
  foreach name [clock_gates $clock] {
    dict set domain $name $clock
  }
}
foreach inst [macro_insts] {
  dict set domain [get_full_name [get_cells [$inst getName]]] clk_core
}

proc domain_of {pin} {
  if {[get_property $pin is_port]} {
    return [get_full_name $pin]
  }
  set name [get_full_name [get_property $pin instance]]
  expr {[dict exists $::domain $name] ? [dict get $::domain $name] : "none"}
}

proc clock_net_of {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name [clock_pin_of [get_full_name [get_property $pin instance]]]]]
  [$iterm getNet] getName
}

# Early rising arrival at a launching clock pin in one scene.
proc launch_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\^\) r ([-0-9.]+):} $text -> early]} {
    return $early
  }
  return ""
}

# BINDING PATHS
# Each buffer is charged to the worst hold path through it over both modes and corners: the path
# that would fail first without it. Below the clock muxes both modes share the tree, so a path
# timed in both shows the same slack twice. Such a tie goes to shift mode for a scan input, the
# only mode in which it is loaded, and to the functional mode for any other pin.
set found {}
foreach {mode scenes} {func {fast slow} shift {shift_fast shift_slow}} {
  set_mode $mode
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  foreach scene $scenes {
    dict for {buffer cell} $buffers {
      set worst ""
      foreach path_end [find_timing_paths -path_delay min -through [get_pins $buffer/Y] -corner $scene -group_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
          set worst $path_end
        }
      }
      if {$worst eq ""} continue

      # Delay of the hold buffers along the path, each from its input pin to its output pin.
      set chain_delay 0.0
      set chain_count 0
      set previous ""
      foreach point [$worst points] {
        set pin_name [get_full_name [$point pin]]
        if {$previous ne "" && [regexp {^(hold[0-9]+)/Y$} $pin_name -> owner] && [dict exists $buffers $owner]} {
          set chain_delay [expr {$chain_delay + ([$point arrival] - $previous) * 1e12}]
          incr chain_count
        }
        set previous [$point arrival]
      }
      set start [$worst startpoint]
      set launch ""
      if {![get_property $start is_port] && ![catch {clock_pin_of [get_full_name [get_property $start instance]]} clock_pin]} {
        set launch [launch_arrival $clock_pin $scene]
      }
      dict set found $buffer $scene [list [expr {[$worst slack] * 1e12}] $start [$worst endpoint] $launch \
        [expr {[$worst target_clk_delay] * 1e12}] [expr {[$worst check_crpr] * 1e12}] $chain_delay $chain_count]
    }
  }
}
set_mode func

set paths {}
dict for {buffer scenes} $found {
  set least [tcl::mathfunc::min {*}[lmap data [dict values $scenes] {lindex $data 0}]]
  set end [lindex [dict values $scenes] 0 2]
  if {![get_property $end is_port] && [get_property $end lib_pin_name] eq "SI"} {
    set order {shift_fast shift_slow fast slow}
  } else {
    set order {fast slow shift_fast shift_slow}
  }
  foreach scene $order {
    if {[dict exists $scenes $scene] && [lindex [dict get $scenes $scene] 0] < $least + 0.05} {
      dict set paths $buffer [list $scene {*}[dict get $scenes $scene]]
      break
    }
  }
}

# CAUSES
# An SRAM input, a scan link (SI, loaded only in shift), a path between functional clock domains or
# from a reset pin (timed only in shift mode, where scan_clk drives every domain), or the rest.
set asynchronous {rst_core_n rst_adc_n rst_reg_n}
set causes {sram_input scan_link crossing rest none}
set tsv [open $out_dir/hold_buffers.tsv w]
puts $tsv "buffer\tcell\tarea_um2\tcause\tdetail\tscene\tslack_ps\tstartpoint\tendpoint\tlaunch_clock_ps\tcapture_clock_ps\tcrpr_ps\tclock_net\tpath_hold_buffers\tpath_hold_delay_ps"
set totals {}
set groups {}
set group_counts {}
foreach cause $causes {
  dict set totals $cause [list 0 0.0 {} 0 0]
}
dict for {buffer cell} $buffers {
  lassign $cell master area
  if {![dict exists $paths $buffer]} {
    set cause none
    set row [list $buffer $master [format %.4f $area] none "no hold path" - - - - - - - - - -]
    set endpoint ""
    set scene ""
  } else {
    lassign [dict get $paths $buffer] scene slack start_pin end_pin_object launch capture crpr chain_delay chain_count
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin_object]
    set start_domain [domain_of $start_pin]
    set end_domain [domain_of $end_pin_object]
    set end_is_port [get_property $end_pin_object is_port]
    set end_pin [expr {$end_is_port ? "" : [get_property $end_pin_object lib_pin_name]}]
    set endpoint $end
    set clock_net -
    if {!$end_is_port && [is_macro [get_full_name [get_property $end_pin_object instance]]]} {
      set cause sram_input
      set detail "SRAM pin $end_pin"
    } elseif {$end_pin eq "SI"} {
      set cause scan_link
      set detail [expr {[string match scan_in* $start] ? "from scan_in" : "$end_domain chain"}]
    } elseif {$start in $asynchronous} {
      set cause crossing
      set detail "$start to $end_domain"
    } elseif {$start_domain ne $end_domain && "none" ni [list $start_domain $end_domain] && !$end_is_port
        && ![get_property $start_pin is_port]} {
      set cause crossing
      set detail "$start_domain to $end_domain"
    } else {
      set cause rest
      if {[get_property $start_pin is_port]} {
        regsub {\[.*} $start "" port
        set detail "from port $port"
      } elseif {$end_is_port} {
        regsub {\[.*} $end "" port
        set detail "to port $port"
      } elseif {$end_pin eq "ENA"} {
        set detail "$start_domain register to clock gate"
      } else {
        set detail "$start_domain register to register"
      }
    }
    if {$launch ne "" && !$end_is_port && ![get_property $start_pin is_port]} {
      set clock_net [expr {[clock_net_of $start_pin] eq [clock_net_of $end_pin_object] ? "shared" : "separate"}]
    }
    set row [list $buffer $master [format %.4f $area] $cause $detail $scene [format %.1f $slack] $start $end \
      [expr {$launch eq "" ? "-" : [format %.1f $launch]}] [format %.1f $capture] [format %.1f $crpr] $clock_net $chain_count [format %.1f $chain_delay]]
  }
  puts $tsv [join $row \t]
  regsub -all {\[[0-9]+\]} [lindex $row 4] "" group
  dict set groups [list $cause $group] [expr {[dict exists $groups [list $cause $group]] ? [dict get $groups [list $cause $group]] + $area : $area}]
  dict lappend group_counts [list $cause $group] $endpoint
  lassign [dict get $totals $cause] count cause_area endpoints shift_count slow_count
  if {$endpoint ne ""} {
    dict set endpoints $endpoint 1
  }
  dict set totals $cause [list [incr count] [expr {$cause_area + $area}] $endpoints \
    [expr {$shift_count + [string match shift* $scene]}] [expr {$slow_count + [string match *slow $scene]}]]
}
close $tsv

# SUMMARY
set hold_area [tcl::mathop::+ 0.0 {*}[lmap {buffer cell} $buffers {lindex $cell 1}]]
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set summary [open $out_dir/hold_buffers_summary.txt w]
puts $summary [format "hold buffers of %s, each charged to the worst hold path through it" $database]
puts $summary ""
puts $summary [format "%-11s %6s  %8s  %7s  %9s  %12s  %8s  %s" cause count area_um2 "share" endpoints per_endpoint in_shift at_SS]
set parts {}
foreach cause $causes {
  lassign [dict get $totals $cause] count cause_area endpoints shift_count slow_count
  set endpoint_count [dict size $endpoints]
  puts $summary [format "%-11s %6d  %8.1f  %6.2f%%  %9d  %12s  %8d  %d" $cause $count $cause_area [expr {100.0 * $cause_area / $cell_area}] \
    $endpoint_count [expr {$endpoint_count ? [format %.1f [expr {double($count) / $endpoint_count}]] : "-"}] $shift_count $slow_count]
  lappend parts "$cause $count"
}
puts $summary [format "%-11s %6d  %8.1f  %6.2f%%  of %.1f um2 of standard cells, limit under 10%%" total [dict size $buffers] $hold_area $hold_share $cell_area]
puts $summary ""
puts $summary [format "%-11s %-36s %6s  %8s  %9s" cause detail count area_um2 endpoints]
set ranked [lsort -index 0 [lsort -real -decreasing -index 2 [lmap {key area} $groups {list {*}$key $area}]]]
foreach entry $ranked {
  lassign $entry cause group area
  set ends [dict get $group_counts [list $cause $group]]
  puts $summary [format "%-11s %-36s %6d  %8.1f  %9d" $cause $group [llength $ends] $area [llength [lsearch -all -inline -not -exact [lsort -unique $ends] ""]]]
}

# SCAN LINKS
# Links by clock domain, and those whose two flops hang on different clock nets.
set links {}
set leaves {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
  set name [get_full_name [get_cells [$inst getName]]]
  set clock [expr {[dict exists $domain $name] ? [dict get $domain $name] : "none"}]
  set clock_net [[[$inst findITerm CLK] getNet] getName]
  dict set leaves $clock $clock_net 1
  set net [$scan_input getNet]
  set source ""
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set driver_inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$driver_inst getMaster] getName]]} {
      set source $driver_inst
      break
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  set kind port
  if {$source ne "" && [$source findITerm CLK] ne "NULL"} {
    set kind [expr {[[[$source findITerm CLK] getNet] getName] eq $clock_net ? "within" : "across"}]
  }
  dict set links $clock $kind [expr {[dict exists $links $clock $kind] ? [dict get $links $clock $kind] + 1 : 1}]
}
puts $summary ""
puts $summary [format "%-11s %6s  %13s  %6s" "scan links" links across_leaves leaves]
dict for {clock kinds} $links {
  set total [tcl::mathop::+ {*}[dict values $kinds]]
  puts $summary [format "%-11s %6d  %13d  %6d" $clock $total [expr {[dict exists $kinds across] ? [dict get $kinds across] : 0}] [dict size [dict get $leaves $clock]]]
}
close $summary

set unbound [lindex [dict get $totals none] 0]
result hold_buffer_causes [expr {$hold_share < 10 && !$unbound}] \
  [format "%d hold buffers, %.1f um2, %.2f%% of standard-cell area (limit under 10%%): %s, %s" [dict size $buffers] $hold_area $hold_share \
  [join $parts ", "] $out_dir/hold_buffers.tsv]

if {$failures} {
  error "hold-buffer breakdown failed on $database"
}
puts "CHECK hold buffers broken down by cause on $database"
