set out $::env(PATHS_OUT)
set mode [expr {[info exists ::env(PATHS_MODE)] ? $::env(PATHS_MODE) : "func"}]
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "SS"}]
set final [info exists ::env(PATHS_DEF)]

# DATABASE
# A placed database is timed with ideal clocks and the placement's wire estimates. A final DEF is
# timed as the flow's final timing reads it, with the extraction and the clock gates' views
# without their when conditions from the folder where that timing ran, and propagated clocks.
if {$final} {
  source [file join [file dirname [info script]] config.tcl]
  set timing $::env(PATHS_TIMING)
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    set lib [string map [list _SS_ _${corner}_] $lib]
    if {[string match *_SEQ_* $lib]} {
      set lib $timing/${mode}_${corner}_[file tail $lib]
    }
    read_liberty $lib
  }
  read_def $::env(PATHS_DEF)
  read_spef $timing/$design.spef
  set ::clock_tree_built 1
  read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
} else {
  source [file join [file dirname [info script]] setup.tcl]
  read_db $results/8_place.odb
  read_sdc $::env(FUNC_SDC)
  source [file join [file dirname [info script]] rc.tcl]
  estimate_parasitics -placement
}

# WORST PATH OF EACH END
# One line an end within 700 ps of failing: slack, required time, start, end and their clocks. The
# required time is given only for an end within 200 ps, which also gets its logic depth, the delays
# of its launch, cells, wires and the outside, and the share of its cell delay in LVT cells.
proc write_ends {file_name} {
  set file [open $file_name w]
  puts $file "# clk_core period [get_property [get_clocks clk_core] period]"
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 700 -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock in {"" NULL} ? "none" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock in {"" NULL} ? "none" : [get_name $end_clock]}]
    set line [list $slack - $start $end $start_clock $end_clock]
    if {$slack < 200} {
      set depth 0
      set cell 0.0
      set low_vt 0.0
      set wire 0.0
      set launch 0.0
      set outside 0.0
      set previous ""
      set previous_arrival 0.0
      set start_instance [file dirname $start]
      foreach point [get_property $path points] {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        set instance [expr {[string first / $pin] < 0 ? "" : [string range $pin 0 [string last / $pin]-1]}]
        set delay [expr {$arrival - $previous_arrival}]
        if {$previous eq ""} {
          if {$instance eq ""} {
            set outside $arrival
          } else {
            set launch $arrival
          }
        } elseif {$instance ne "" && $instance eq $previous} {
          if {$instance eq $start_instance} {
            set launch [expr {$launch + $delay}]
          } else {
            set cell [expr {$cell + $delay}]
            if {[string match *_L [get_property [get_cells $instance] ref_name]]} {
              set low_vt [expr {$low_vt + $delay}]
            }
            incr depth
          }
        } else {
          set wire [expr {$wire + $delay}]
        }
        set previous [expr {$instance eq "" ? "port" : $instance}]
        set previous_arrival $arrival
      }
      lset line 1 [expr {$previous_arrival + $slack}]
      lappend line $depth $launch $cell $wire $outside [expr {$cell > 0 ? $low_vt / $cell : 0}]
    }
    puts $file [join $line \t]
  }
  close $file
}

# HOLD
# Ends under the 5 ps margin, with the shortfall in buffers of 15 ps at FF. Built trees only.
proc write_hold {file_name label} {
  set ends 0
  set short 0.0
  set buffers 0
  set file [open $file_name w]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 5 -sort_by_slack] {
    set slack [get_property $path slack]
    incr ends
    set short [expr {$short + 5.0 - $slack}]
    incr buffers [expr {int(ceil((5.0 - $slack) / 15.0))}]
    puts $file [format "%.1f\t%s\t%s" $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  close $file
  puts [format "speed hold %s: worst %.1f ps, %d ends under 5 ps, %.1f ps short in all, %d buffers" \
    $label [worst_slack -min] $ends $short $buffers]
}

# SYNCHRONIZERS
# Each pair's setup path at SS: distance, the path between the stages (from the first stage's
# output), and the slack, which is the resolution time less the setup uncertainty.
proc write_synchronizers {file_name} {
  set file [open $file_name w]
  foreach cell [get_cells -hierarchical *stage1*] {
    set name [get_full_name $cell]
    if {![regexp {^(.*)\.stage1(\[\d+\])?\$_DFF_P_$} $name -> base bit]} continue
    set second [get_cells -quiet "$base.stage2$bit\$_DFF_P_"]
    if {$second eq ""} continue
    set box1 [[sta::sta_to_db_inst $cell] getBBox]
    set box2 [[sta::sta_to_db_inst $second] getBBox]
    set distance [expr {(abs([$box1 xMin] + [$box1 xMax] - [$box2 xMin] - [$box2 xMax]) \
      + abs([$box1 yMin] + [$box1 yMax] - [$box2 yMin] - [$box2 yMax])) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set path [lindex [find_timing_paths -path_delay max -from [get_pins $name/CLK] -to [get_pins [get_full_name $second]/D]] 0]
    set arrivals [lmap point [get_property $path points] {get_property $point arrival}]
    puts $file [format "%s%s\t%s\t%.1f\t%.1f\t%.1f" $base $bit [get_name [get_property $path endpoint_clock]] $distance \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [get_property $path slack]]
  }
  close $file
}

if {$mode eq "func" && $corner eq "SS" && ![info exists ::env(PATHS_SWAP)]} {
  write_ends $out.classes
  if {$final} {
    write_synchronizers $out.synchronizers
  }
}

# SLVT ON THE FAILING CONE
# With PATHS_SLVT (a margin in ps), every LVT or RVT cell with an output under that slack takes its
# SLVT twin in memory, and the ends are read again. Each failing end's cone (the cells of its fan-in
# that fail) is listed by instance id, so that the cones of a class can be counted once. The cells
# are chosen at SS in func and listed, and a session of another scene (PATHS_SWAP) takes that list.
if {![info exists ::env(PATHS_SLVT)] && ![info exists ::env(PATHS_SWAP)]} {
  exit
}
set block [ord::get_db_block]
set failing {}
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} continue
  incr cells
  # clock gates and the tree's cells stay, since their Vt would move the tree rather than a path
  if {[string match ICG* $master] || [regexp {clock|clk} [$inst getName]] || [info exists ::env(PATHS_SWAP)]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if {[sta::is_clock $pin]} break
    if {[get_property $pin slack_max] < $::env(PATHS_SLVT)} {
      dict set failing [$inst getName] ${base}SL
      break
    }
  }
}
if {[info exists ::env(PATHS_SWAP)]} {
  set margin "of $::env(PATHS_SWAP)"
  set file [open $::env(PATHS_SWAP)]
  foreach line [split [string trim [read $file]] \n] {
    dict set failing {*}[split $line \t]
  }
  close $file
} else {
  set margin "$::env(PATHS_SLVT) ps"
  set file [open $out.swap w]
  dict for {name master} $failing {
    puts $file $name\t$master
  }
  close $file
  set cones [open $out.cones w]
  set ids [dict create]
  dict for {name master} $failing {
    dict set ids $name [[$block findInst $name] getId]
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set end [get_property $path endpoint]
    set cone {}
    foreach cell [get_fanin -to $end -flat -only_cells] {
      set name [get_full_name $cell]
      if {[dict exists $ids $name]} {
        lappend cone [dict get $ids $name]
      }
    }
    puts $cones "[get_full_name $end]\t[join $cone { }]"
  }
  close $cones
}
if {$final} {
  write_hold $out.hold_before ${mode}_${corner}_before
}

# The SLVT views are read only here, so that no other step of the flow can pick them.
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach group {INVBUF SIMPLE AO OA SEQ} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_${corner}_nldm_*.lib*]
}
dict for {name master} $failing {
  replace_cell [get_cells $name] $master
}
if {!$final} {
  estimate_parasitics -placement
}
puts [format "speed paths: %d of %d cells to SLVT (%.1f%%), margin %s, worst setup %.1f ps in %s at %s" \
  [dict size $failing] $cells [expr {100.0 * [dict size $failing] / $cells}] $margin \
  [worst_slack -max] $mode $corner]
if {$mode eq "func" && $corner eq "SS" && ![info exists ::env(PATHS_SWAP)]} {
  write_ends $out.slvt.classes
}
if {$final} {
  write_hold $out.hold_SLVT ${mode}_${corner}_SLVT
}
