source [file join [file dirname [info script]] .. .. flow setup.tcl]
source [file join [file dirname [info script]] .. .. flow clock_sinks.tcl]
set database $::env(CHECK_DB)
if {![file exists $database]} {
  error "$database is missing"
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source [file join [file dirname [info script]] .. .. flow rc.tcl]
set_thread_count 4
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/backend/checks"}]
file mkdir $out_dir

# PARASITICS
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

set failures 0
proc result {name ok detail} {
  puts [format "CHECK %-22s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
  if {!$ok} {
    incr ::failures
  }
}

# ARRIVALS AT SS
# Late and early arrivals carry the SDC's derates. The nominal arrival is read again with the
# derates set to one.
set sinks {}
foreach inst [macro_insts] {
  dict set sinks [$inst getName] macro
}
foreach name [clock_flops clk_core] {
  dict set sinks $name flop
}
foreach name [east_port_registers] {
  dict set sinks $name east_port
}
# The window binds the flops and macros. A clock gate sits inside the tree, one or more levels
# ahead of its flops, so it is held to the window of the flops that it drives.
set gates {}
foreach name [clock_gates clk_core] {
  dict set gates $name [lmap pin [gated_clock_pins $name] {get_full_name [get_property $pin instance]}]
}
# The clk_adc and clk_reg sinks join the schedule with bounds of their own, since the insertion
# window and the unscheduled skew belong to clk_core alone.
set other_sinks {}
foreach name [clock_flops clk_adc] {
  set plain [string map {\\ ""} $name]
  if {[string match u_input.capture_* $plain]} {
    dict set other_sinks $name adc_capture
  } elseif {[string match *gen_entry* $plain]} {
    dict set other_sinks $name adc_entry
  } else {
    dict set other_sinks $name adc_write_side
  }
}
foreach name [clock_gates clk_adc] {
  dict set other_sinks $name adc_gate
  dict set gates $name [lmap pin [gated_clock_pins $name] {get_full_name [get_property $pin instance]}]
}
foreach name [clock_flops clk_reg] {
  dict set other_sinks $name reg_flop
}
foreach name [clock_gates clk_reg] {
  dict set other_sinks $name reg_gate
  dict set gates $name [lmap pin [gated_clock_pins $name] {get_full_name [get_property $pin instance]}]
}
set late {}
set early {}
dict for {name kind} $other_sinks {
  set pin [clock_pin_of $name]
  dict set late $name [late_arrival $pin]
  dict set early $name [early_arrival $pin]
}
dict for {name kind} $sinks {
  set pin [clock_pin_of $name]
  dict set late $name [late_arrival $pin]
  dict set early $name [early_arrival $pin]
}
foreach name [dict keys $gates] {
  set pin [get_pins $name/CLK]
  dict set late $name [late_arrival $pin]
  dict set early $name [early_arrival $pin]
}
set macro_means {}
foreach inst [macro_insts] {
  dict set macro_means [$inst getName] [macro_neighbour_mean $inst]
}

# RATE OUTPUT REGISTERS
# The registers that launch the rate_ outputs, and the reference pin of their port budget, chosen
# again here on the extracted layout as the SDC chooses it.
set reference [at_mean_arrival clk_core]
set at [lsearch -exact $reference -reference_pin]
if {$at < 0} {
  error "clk_core has no reference pin on $database"
}
set reference_pin [lindex $reference $at+1]
set rate_registers {}
foreach port [get_ports rate_*] {
  if {[get_property $port direction] ne "output"} continue
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $start is_port]} {
      dict lappend rate_registers [get_full_name [get_property $start instance]] [get_full_name $port]
    }
  }
}
if {![dict size $rate_registers]} {
  error "no register drives a rate_ output on $database"
}
set reference_late [late_arrival $reference_pin]

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeram*]
set nominal {}
dict for {name kind} [dict merge $sinks $other_sinks] {
  dict set nominal $name [late_arrival [clock_pin_of $name]]
}
foreach name [dict keys $gates] {
  dict set nominal $name [late_arrival [get_pins $name/CLK]]
}
set reference_nominal [late_arrival $reference_pin]

# INSERTION DELAY
# Every flop and macro: the earliest early arrival at least 200 ps, the latest late one at most 350.
set low_name [lindex [dict keys $sinks] 0]
set high_name $low_name
dict for {name kind} $sinks {
  if {[dict get $early $name] < [dict get $early $low_name]} { set low_name $name }
  if {[dict get $late $name] > [dict get $late $high_name]} { set high_name $name }
}
set low [dict get $early $low_name]
set high [dict get $late $high_name]
set outside 0
dict for {name kind} $sinks {
  if {[dict get $early $name] < 200 || [dict get $late $name] > 350} {
    incr outside
  }
}
result insertion_window [expr {!$outside}] \
  [format "%d sinks, early %.1f ps (%s), late %.1f ps (%s), %d outside 200 to 350" [dict size $sinks] $low $low_name $high $high_name $outside]

# EAST PORT BRANCH
# The east port registers must sit between 280 and 320 ps, within 10 ps of each other. The
# window is read on nominal arrivals, because the SDC's derates alone pull late and early arrivals
# of one pin 15% apart, more than the window's own 14%.
set east [dict filter $sinks value east_port]
set values [lmap name [dict keys $east] {dict get $nominal $name}]
set east_low [tcl::mathfunc::min {*}$values]
set east_high [tcl::mathfunc::max {*}$values]
set east_late [tcl::mathfunc::max {*}[lmap name [dict keys $east] {dict get $late $name}]]
set east_early [tcl::mathfunc::min {*}[lmap name [dict keys $east] {dict get $early $name}]]
result east_port_window [expr {$east_low >= 280 && $east_high <= 320}] \
  [format "%d registers, nominal %.1f to %.1f ps (late up to %.1f, early from %.1f with derates)" [dict size $east] $east_low $east_high $east_late $east_early]
result east_port_spread [expr {$east_high - $east_low <= 10}] [format "spread %.1f ps" [expr {$east_high - $east_low}]]

# UNSCHEDULED SKEW
# Between flops outside the east branch: latest late arrival less earliest early arrival.
set flops [dict keys [dict filter $sinks value flop]]
set skew [expr {[tcl::mathfunc::max {*}[lmap name $flops {dict get $late $name}]] - [tcl::mathfunc::min {*}[lmap name $flops {dict get $early $name}]]}]
set nominal_skew [expr {[tcl::mathfunc::max {*}[lmap name $flops {dict get $nominal $name}]] - [tcl::mathfunc::min {*}[lmap name $flops {dict get $nominal $name}]]}]
result unscheduled_skew [expr {$skew <= 80}] [format "%.1f ps with derates (%.1f nominal) over %d flops, limit 80" $skew $nominal_skew [llength $flops]]

# SKEW SCHEDULE
# Each sink's offset from the flop mean; each macro's lead on its own flops, 30 to 40 ps.
set flop_mean [expr {[tcl::mathop::+ {*}[lmap name $flops {dict get $nominal $name}]] / [llength $flops]}]
set flop_mean_limit 295.0
result flop_mean [expr {$flop_mean <= $flop_mean_limit}] \
  [format "clk_core flop mean %.1f ps nominal at SS over %d flops, limit %.0f" $flop_mean [llength $flops] $flop_mean_limit]
set schedule [open $out_dir/skew_schedule.tsv w]
puts $schedule "sink\tkind\tnominal_ps\tlate_ps\tearly_ps\toffset_ps\twindow\tresult"
set misses 0
set rows {}
dict for {name kind} $sinks {
  set offset [expr {[dict get $nominal $name] - $flop_mean}]
  switch $kind {
    macro {
      set lead [expr {[dict get $macro_means $name] - [dict get $late $name]}]
      set ok [expr {$lead >= 30 && $lead <= 40 && [dict get $early $name] >= 200 && [dict get $late $name] <= 350}]
      set window [format "lead %.1f of 30 to 40" $lead]
    }
    east_port {
      set ok [expr {[dict get $nominal $name] >= 280 && [dict get $nominal $name] <= 320}]
      set window "280 to 320 nominal"
    }
    default {
      set ok [expr {[dict get $early $name] >= 200 && [dict get $late $name] <= 350}]
      set window "200 to 350"
    }
  }
  if {!$ok} {
    incr misses
  }
  puts $schedule [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%+.1f\t%s\t%s" $name $kind [dict get $nominal $name] \
    [dict get $late $name] [dict get $early $name] $offset $window [expr {$ok ? "pass" : "FAIL"}]]
  dict set rows $name [list $kind $offset $window $ok]
}
dict for {name driven} $gates {
  if {[dict exists $other_sinks $name]} continue
  set offset [expr {[dict get $nominal $name] - $flop_mean}]
  set outside 0
  foreach sink $driven {
    if {![dict exists $sinks $sink] || [dict get $early $sink] < 200 || [dict get $late $sink] > 350} {
      incr outside
    }
  }
  set ok [expr {[llength $driven] && !$outside}]
  set window [format "%d flops behind it, %d outside 200 to 350" [llength $driven] $outside]
  if {!$ok} {
    incr misses
  }
  puts $schedule [format "%s\tclock_gate\t%.1f\t%.1f\t%.1f\t%+.1f\t%s\t%s" $name [dict get $nominal $name] \
    [dict get $late $name] [dict get $early $name] $offset $window [expr {$ok ? "pass" : "FAIL"}]]
  dict set rows $name [list clock_gate $offset $window $ok]
}

# CLK_ADC AND CLK_REG SCHEDULE
# The capture registers are timed from the clk_adc pin, so their nominal arrival is bounded. The
# other clk_adc sinks are placed against the capture registers' mean, the clk_reg sinks against
# their own flop mean, and a gate is held to the bounds of the flops that it drives.
set adc_capture_latest 160.0
set adc_side_offset 35.0
set adc_entry_lag {35.0 105.0}
set reg_offset 40.0
proc kind_mean {kind} {
  set names [dict keys [dict filter $::other_sinks value $kind]]
  expr {[tcl::mathop::+ {*}[lmap name $names {dict get $::nominal $name}]] / [llength $names]}
}
set references [list adc [kind_mean adc_capture] reg [kind_mean reg_flop]]
proc other_bound {name} {
  set kind [dict get $::other_sinks $name]
  set offset [expr {[dict get $::nominal $name] - [dict get $::references [string range $kind 0 2]]}]
  switch $kind {
    adc_capture {
      list [expr {[dict get $::nominal $name] <= $::adc_capture_latest}] [format "nominal at most %.0f" $::adc_capture_latest]
    }
    adc_write_side {
      list [expr {abs($offset) <= $::adc_side_offset}] [format "capture mean %+.0f to %+.0f" -$::adc_side_offset $::adc_side_offset]
    }
    adc_entry {
      lassign $::adc_entry_lag low high
      list [expr {$offset >= $low && $offset <= $high}] [format "capture mean %+.0f to %+.0f" $low $high]
    }
    reg_flop {
      list [expr {abs($offset) <= $::reg_offset}] [format "flop mean %+.0f to %+.0f" -$::reg_offset $::reg_offset]
    }
    default {
      set outside 0
      foreach sink [dict get $::gates $name] {
        if {![dict exists $::other_sinks $sink] || ![lindex [other_bound $sink] 0]} {
          incr outside
        }
      }
      list [expr {[llength [dict get $::gates $name]] && !$outside}] \
        [format "%d flops behind it, %d outside their bounds" [llength [dict get $::gates $name]] $outside]
    }
  }
}
dict for {name kind} $other_sinks {
  set offset [expr {[dict get $nominal $name] - [dict get $references [string range $kind 0 2]]}]
  lassign [other_bound $name] ok window
  if {!$ok} {
    incr misses
  }
  puts $schedule [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%+.1f\t%s\t%s" $name $kind [dict get $nominal $name] \
    [dict get $late $name] [dict get $early $name] $offset $window [expr {$ok ? "pass" : "FAIL"}]]
  dict set rows $name [list $kind $offset $window $ok]
}
close $schedule

# SCHEDULE SUMMARY
set summary [open $out_dir/skew_schedule_summary.txt w]
puts $summary [format "skew schedule of %s at SS, nominal means: clk_core flops %.1f ps, clk_adc capture registers %.1f ps, clk_reg flops %.1f ps" \
  $database $flop_mean [dict get $references adc] [dict get $references reg]]
puts $summary ""
puts $summary [format "%-14s %6s  %-16s  %-16s  %8s  %8s  %s" kind count nominal_ps offset_ps early_ps late_ps misses]
foreach kind {flop east_port macro clock_gate adc_capture adc_write_side adc_entry adc_gate reg_flop reg_gate} {
  set names [dict keys [dict filter $rows script {name row} {expr {[lindex $row 0] eq $kind}}]]
  if {![llength $names]} continue
  set nominals [lmap name $names {dict get $nominal $name}]
  set offsets [lmap name $names {lindex [dict get $rows $name] 1}]
  set kind_misses [llength [lsearch -all -exact [lmap name $names {lindex [dict get $rows $name] 3}] 0]]
  puts $summary [format "%-14s %6d  %6.1f to %-6.1f  %+6.1f to %+-6.1f  %8.1f  %8.1f  %d" $kind [llength $names] \
    [tcl::mathfunc::min {*}$nominals] [tcl::mathfunc::max {*}$nominals] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [tcl::mathfunc::min {*}[lmap name $names {dict get $early $name}]] \
    [tcl::mathfunc::max {*}[lmap name $names {dict get $late $name}]] $kind_misses]
}
puts $summary ""
puts $summary "windows: flop 200 to 350 (early and late with derates), east_port 280 to 320 nominal,"
puts $summary "macro 200 to 350 and a lead of 30 to 40 on its flops, clock_gate the window of the flops it drives;"
puts $summary "offsets of clk_core sinks from its flop mean, of clk_adc sinks from its capture mean, of clk_reg sinks from its flop mean;"
puts $summary [format "adc_capture nominal at most %.0f, adc_write_side within %.0f of the capture mean, adc_entry %.0f to %.0f after it," \
  $adc_capture_latest $adc_side_offset {*}$adc_entry_lag]
puts $summary [format "reg_flop within %.0f of the clk_reg flop mean, adc_gate and reg_gate the bounds of the flops they drive" $reg_offset]
puts $summary ""
puts $summary [format "misses: %d of %d sinks" $misses [dict size $rows]]
dict for {name row} $rows {
  lassign $row kind offset window ok
  if {!$ok} {
    puts $summary [format "  %s  %s  nominal %.1f  late %.1f  early %.1f  offset %+.1f  %s" $name $kind \
      [dict get $nominal $name] [dict get $late $name] [dict get $early $name] $offset $window]
  }
}
puts $summary ""
puts $summary [format "rate_ output registers: %d, offsets from the reference pin %s (nominal %.1f ps, late %.1f ps)" \
  [dict size $rate_registers] [get_full_name $reference_pin] $reference_nominal $reference_late]
puts $summary [format "  %-56s %-20s %10s %8s %9s %12s" register ports nominal_ps late_ps offset_ps from_mean_ps]
foreach name [lsort -dictionary [dict keys $rate_registers]] {
  if {![dict exists $sinks $name]} {
    error "$name drives a rate_ output but is no clk_core sink"
  }
  set arrival [dict get $nominal $name]
  puts $summary [format "  %-56s %-20s %10.1f %8.1f %+9.1f %+12.1f" $name [join [lsort -dictionary -unique [dict get $rate_registers $name]] ,] \
    $arrival [dict get $late $name] [expr {$arrival - $reference_nominal}] [expr {$arrival - $flop_mean}]]
}
close $summary
set leads [lmap inst [macro_insts] {expr {[dict get $macro_means [$inst getName]] - [dict get $late [$inst getName]]}}]
result macro_lead [expr {[tcl::mathfunc::min {*}$leads] >= 30 && [tcl::mathfunc::max {*}$leads] <= 40}] \
  [format "macros clocked %.1f to %.1f ps before their flops" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
result skew_schedule [expr {!$misses}] [format "%d of %d sinks outside their window, flop mean %.1f ps nominal, %s" $misses [dict size $rows] $flop_mean $out_dir/skew_schedule.tsv]

if {$failures} {
  error "$failures clock targets missed on $database"
}
puts "CHECK all clock targets met on $database"
