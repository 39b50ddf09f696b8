source [file join [file dirname [info script]] corners.tcl]
read_db $::env(HOLD_IN)
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC)
source [file join [file dirname [info script]] rc.tcl]
set_thread_count 4
set block [ord::get_db_block]

# SHORT ENDS
# Each line names an end whose hold, as sign-off reads it, is under the margin in some scene, with
# its worst hold and worst setup slack over the scenes. A buffer adds about 10 ps at FF and 25 ps
# at SS to the path, so an end with less setup slack than that is left and reported.
set buffer_cell BUFx2_ASAP7_75t_R
set setup_reserve 40.0
set ends {}
if {[info exists ::env(HOLD_ENDS)] && [file exists $::env(HOLD_ENDS)]} {
  set file [open $::env(HOLD_ENDS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 3} {
      lappend ends $line
    }
  }
  close $file
}

# BUFFERS
set added {}
set marked {}
set left 0
foreach end $ends {
  lassign $end pin hold setup
  if {$setup ne "none" && $setup < $setup_reserve} {
    puts "hold fix: $pin left, hold $hold ps, setup $setup ps"
    incr left
    continue
  }
  # An output port's end is left to the ECO stage's repair, which buffers ports.
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "hold fix: no pin $pin"
    }
    puts "hold fix: port $pin left, hold $hold ps"
    incr left
    continue
  }
  dict set marked [[$iterm getNet] getName] 1
  lassign [$iterm getAvgXY] found x y
  set buffer [get_full_name [insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name hold_signoff -net_name hold_signoff_net]]
  lappend added $buffer
  dict set marked [[[[$block findInst $buffer] findITerm Y] getNet] getName] 1
  puts "hold fix: $buffer ahead of $pin, hold $hold ps, setup $setup ps"
}
puts "hold fix: [llength $ends] short ends, [llength $added] buffers, $left left"

# PLACEMENT AND ROUTING
# Only the new buffers move: every other cell is locked while they are legalized.
if {[llength $added]} {
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  foreach name [dict keys $marked] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(BACKEND_DIR)/reports/hold_fix_drc.rpt -verbose 1
}

write_db $::env(HOLD_OUT)
write_def [file rootname $::env(HOLD_OUT)].def
