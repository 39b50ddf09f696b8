source [file join [file dirname [info script]] setup.tcl]
read_db $results/8_place.odb
read_sdc $::env(FUNC_SDC)
source [file join [file dirname [info script]] rc.tcl]
estimate_parasitics -placement
set out $::env(PATHS_OUT)

# WORST PATH OF EACH END
# One line an end within 700 ps of failing: slack, required time, start, end and their clocks. An
# end within 200 ps also gets its logic depth, the delays of its launch, cells, wires and the
# outside, and the share of its cell delay in LVT cells.
proc write_ends {file_name} {
  set file [open $file_name w]
  puts $file "# clk_core period [get_property [get_clocks clk_core] period]"
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 700 -sort_by_slack] {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
    set line [list $slack [get_property $path required] $start $end $start_clock $end_clock]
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
      lappend line $depth $launch $cell $wire $outside [expr {$cell > 0 ? $low_vt / $cell : 0}]
    }
    puts $file [join $line \t]
  }
  close $file
}

write_ends $out.classes

# SLVT ON THE FAILING CONE
# With PATHS_SLVT (a margin in ps), every LVT or RVT cell with an output under that slack takes its
# SLVT twin in memory, and the ends are read again. Each failing end's cone (the cells of its fan-in
# that fail) is listed by instance id, so that the cones of a class can be counted once.
if {![info exists ::env(PATHS_SLVT)]} {
  return
}
set margin $::env(PATHS_SLVT)
set cones [open $out.cones w]
set block [ord::get_db_block]
set failing {}
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base]} continue
  # clock gates stay, since their Vt would move the tree rather than a path
  if {[string match ICG* $master]} continue
  incr cells
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if {[get_property $pin slack_max] < $margin} {
      dict set failing [$inst getName] [list $inst ${base}SL]
      break
    }
  }
}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set end [get_property $path endpoint]
  set cone {}
  foreach cell [get_fanin -to $end -flat -only_cells] {
    set name [get_full_name $cell]
    if {[dict exists $failing $name]} {
      lappend cone [[lindex [dict get $failing $name] 0] getId]
    }
  }
  puts $cones "[get_full_name $end]\t[join $cone { }]"
}
close $cones

# The SLVT views are read only here, so that no other step of the flow can pick them.
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach group {INVBUF SIMPLE AO OA SEQ} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*]
}
dict for {name item} $failing {
  replace_cell [get_cells $name] [lindex $item 1]
}
estimate_parasitics -placement
puts [format "speed paths: %d of %d cells to SLVT (%.1f%%), margin %s ps" [dict size $failing] $cells \
  [expr {100.0 * [dict size $failing] / $cells}] $margin]
write_ends $out.slvt.classes
