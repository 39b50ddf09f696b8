source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $::env(FUNC_SDC)

# REVISION FIELD
# Both tie cells of each revision bit stay, one of them unloaded, for a later metal-only change.
set revision_ties [get_cells -quiet u_regs.u_file.u_revision.gen_bit*]
if {[llength $revision_ties] != 16} {
  error "[llength $revision_ties] revision tie cells, expected 16"
}
set_dont_touch $revision_ties

# CORE SIZE
# Flops are counted at the size of their scan twins, which replace them next.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# The outline was fixed at RTL freeze, when the netlist gave 54% starting utilization in this
# core. Later netlists keep it, and the floorplan check holds their utilization near 54%.
lassign $frozen_core core_width core_height
if {max($core_width / $core_height, $core_height / $core_width) > $aspect_limit} {
  error "core of $core_width by $core_height um is beyond the aspect limit"
}
puts [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %.1f%% utilization (%.0f um2 at 54%%)" $cell_area $macro_area $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $core_area]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
source [file join [file dirname [info script]] rc.tcl]

write_db $results/1_floorplan.odb
