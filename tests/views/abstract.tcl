source flow/config.tcl
set corner $::env(VIEWS_CORNER)
set grade $::env(VIEWS_GRADE)
set views $::env(VIEWS_DIR)
set check $::env(VIEWS_CHECK_DIR)
set reader $::env(VIEWS_READER)

# BLOCK UNDER A TOP
# The layout tool links the block from its abstract, and the timer from Liberty alone.
if {$reader eq "layout"} {
  set_thread_count 4
  read_lef $tech_lef
  read_lef $views/$design.lef
}
foreach lib [lmap lib $slow_libs {string map [list _SS_ _${corner}_] $lib}] {
  read_liberty $lib
}
read_liberty $views/${design}_$corner.lib
read_verilog tests/views/top.v
link_design views_top

# CONSTRAINTS AT THE TOP
# The block's func constraints of one speed grade, on the top's ports of the same names, with the
# same model at both grades. Each budget that counts from a reference register inside the block
# counts from the clock edge here, moved by that register's arrival at this corner in flat timing.
# Budgets count from the late arrival for launch and the early one for capture, as flat timing does.
# The derates stay, since the model's delay arcs are nominal.
set anchors {}
set in [open $check/anchors_${grade}_$corner.tsv]
foreach line [split [string trim [read $in]] \n] {
  lassign [split $line \t] clock pin late early
  dict set anchors $clock [dict create max $late min $early]
}
close $in

set in [open $views/${design}_$grade.sdc]
set out [open $check/top_${grade}_$corner.sdc w]
set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$}
# The layout tool continues a long command over several lines, so each command is joined first.
# A command that names the block's own cells (the bound on the bridge's held request fields into
# the core's copy) has no object in the abstract, whose models hold the block's internal paths, and
# is left out.
foreach line [split [string map [list "\\\n" " "] [read $in]] \n] {
  if {[string match current_design* $line]} continue
  if {[string match {*\[get_cells *} $line]} continue
  if {[regexp $pattern $line -> command direction value clock side middle ports]} {
    if {$direction eq "input"} {
      set value [expr {$value + [dict get $anchors $clock $side]}]
    } else {
      set value [expr {$value - [dict get $anchors $clock [expr {$side eq "max" ? "min" : "max"}]]}]
    }
    set line "$command $value -clock \[get_clocks {$clock}\] -$side $middle$ports"
  }
  puts $out $line
}
close $in
close $out
read_sdc $check/top_${grade}_$corner.sdc

# PORT SLACKS
source tests/views/ports.tcl
write_port_slacks $check/abstract_${reader}_${grade}_$corner.tsv
