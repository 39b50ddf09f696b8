source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_db $::env(SWAP_DB_IN)
if {![llength [lsearch -all -glob $cell_lefs *_SL_*]]} {
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# SLVT TWINS
# Seven cells in twenty, taken in database order, go to the SLVT twin of their master, which puts
# the share near 35%. Spares and revision ties are dont_touch and keep their masters.
set db [ord::get_db]
set counted 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match FILLER* $master] || [string match DECAP* $master] || [string match TAPCELL* $master]} continue
  incr counted
  if {$counted % 20 >= 7 || [$inst isDoNotTouch] || ![regexp {_ASAP7_75t_[LR]$} $master]} continue
  set twin [$db findMaster [regsub {_[LR]$} $master _SL]]
  if {$twin eq "NULL"} {
    error "no SLVT twin of $master"
  }
  $inst swapMaster $twin
  incr swapped
}
write_db $::env(SWAP_DB_OUT)
puts [format "SLVT copy: %d of %d cells on their SLVT twins, %.2f%%" $swapped $counted [expr {100.0 * $swapped / $counted}]]
