source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_def $::env(WEAK_DEF_IN)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# BUFFER TO WEAKEN
# The tree buffer that drives the most clock pins, whose net goes far over the limit at SS once it
# has only a two-fold drive.
set chosen ""
set most 0
foreach pin [get_pins -hierarchical */*] {
  if {[get_property $pin direction] ne "output" || ![llength [get_property $pin clocks]]} continue
  set cell [get_cells -of_objects $pin]
  if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} continue
  set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
  if {$loads > $most} {
    set most $loads
    set chosen $pin
  }
}
if {$chosen eq ""} {
  error "no clock tree buffer in $::env(WEAK_DEF_IN)"
}

# SWAP
set name [get_full_name [get_cells -of_objects $chosen]]
set inst [[ord::get_db_block] findInst $name]
set old [[$inst getMaster] getName]
regsub {^BUFx[0-9a-z]+_} $old BUFx2_ weak_name
set weak [[ord::get_db] findMaster $weak_name]
if {$weak eq "NULL" || $weak_name eq $old} {
  error "no weaker twin for $old"
}
$inst swapMaster $weak
write_def $::env(WEAK_DEF_OUT)
puts [format "weakened %s from %s to %s, output pin %s on net %s with %d loads" $name $old $weak_name \
  [get_full_name $chosen] [get_full_name [get_nets -of_objects $chosen]] $most]
