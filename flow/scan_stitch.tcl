source [file join [file dirname [info script]] setup.tcl]
read_db $results/6_spares.odb
read_sdc $::env(FUNC_SDC)
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]

# A chain must not end on a synchronizer's first stage, whose output may feed only the second.
proc usable_end {inst clock} {
  expr {![first_stage [$inst getName] $clock]}
}

proc net_of {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$term"]
    $iterm connect $net
  }
  return $net
}

# CHAINS
# Each clock domain's flops are cut into its chains across the long side of their spread, and
# each chain runs through its part in bands of five microns, turning at every band.
set band 5000
foreach clock [lsort -unique $scan_chain_clocks] {
  set chains [lsearch -all $scan_chain_clocks $clock]
  set count [llength $chains]
  set flops [domain_flops $clock]
  set places {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend places [list $inst $x $y]
  }
  set xs [lmap place $places {lindex $place 1}]
  set ys [lmap place $places {lindex $place 2}]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set long [expr {$across ? 1 : 2}]
  set short [expr {$across ? 2 : 1}]
  set places [lsort -integer -index $long $places]
  set size [expr {int(ceil([llength $places] / double($count)))}]
  for {set part 0} {$part < $count} {incr part} {
    set chain [lindex $chains $part]
    set group [lrange $places [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    set bands {}
    foreach place $group {
      dict lappend bands [expr {[lindex $place $short] / $band}] $place
    }
    set order {}
    set turn 0
    foreach key [lsort -integer [dict keys $bands]] {
      set row [lsort -integer -index $long [dict get $bands $key]]
      if {$turn} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap place $row {lindex $place 0}]
      set turn [expr {!$turn}]
    }
    set last [expr {[llength $order] - 1}]
    while {![usable_end [lindex $order $last] $clock]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [net_of $inst QN]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    puts "scan chain $chain: $clock, [llength $order] flops"
  }
}

write_db $results/7_scan_stitch.odb
