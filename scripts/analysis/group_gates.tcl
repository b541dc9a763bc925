# usage: RESULTS=... [DB=... SDC=...] [PARASITICS=...] [CLOCK_TREE=1] [OUT=...] openroad -threads 4 -exit -no_init -no_splash scripts/analysis/group_gates.tcl
source [file join [file dirname [info script]] corner.tcl]

# both corners in one session
# Setup is read at SS and hold at FF. The SDC is read with propagated
# clocks only when CLOCK_TREE is set, since the flow's func.sdc leaves them
# ideal until the tree is built.
set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$::env(RESULTS)/6_final.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$::env(RESULTS)/6_final.sdc"}]
define_corners SS FF
foreach corner {SS FF} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $db
if {[info exists ::env(CLOCK_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {[info exists ::env(PARASITICS)]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(PARASITICS)/$corner.spef
  }
  set wires "$::env(PARASITICS)/{SS,FF}.spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set wires [expr {[grt::have_routes] ? "global_routing" : "placement"}]
  estimate_parasitics -$wires
  set wires "wires estimated from the $wires"
}
set clocks [expr {[get_property [lindex [all_clocks] 0] is_propagated] ? "propagated" : "ideal"}]

# gates
set root_name u_clk.u_gate.u_icg
set gates [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {get_full_name $cell}]]
if {[llength $gates] != 25 || $root_name ni $gates} {
  error "group_gates: expected the root gate and 24 group gates, found [llength $gates] ICG cells"
}

# enable checks
proc enable_slack {pin corner side} {
  set ends [find_timing_paths -to $pin -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1} {
    return ""
  }
  set slack [get_property [lindex $ends 0] slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return [list $slack [get_full_name [get_property [lindex $ends 0] startpoint]]]
}

set lines [list "group_gates: $db, $sdc, $wires, $clocks clocks" \
  [format "%-52s %12s %12s  %s" gate setup_SS_ps hold_FF_ps "setup start"]]
set untimed {}
set worst_setup {}
set worst_hold {}
foreach gate $gates {
  set pin [get_pins $gate/ENA]
  set setup [enable_slack $pin SS max]
  set hold [enable_slack $pin FF min]
  if {$setup eq "" || $hold eq ""} {
    lappend untimed $gate
    lappend lines [format "%-52s %12s %12s" $gate \
      [expr {$setup eq "" ? "untimed" : [format %+.1f [lindex $setup 0]]}] \
      [expr {$hold eq "" ? "untimed" : [format %+.1f [lindex $hold 0]]}]]
    continue
  }
  lappend lines [format "%-52s %+12.1f %+12.1f  %s" $gate [lindex $setup 0] [lindex $hold 0] [lindex $setup 1]]
  lappend worst_setup [list $gate [lindex $setup 0]]
  lappend worst_hold [list $gate [lindex $hold 0]]
}
if {[llength $worst_setup]} {
  lassign [lindex [lsort -real -index 1 $worst_setup] 0] gate slack
  lappend lines [format "worst setup at SS %+.1f ps (%s)" $slack $gate]
  lassign [lindex [lsort -real -index 1 $worst_hold] 0] gate slack
  lappend lines [format "worst hold at FF %+.1f ps (%s)" $slack $gate]
}

if {[info exists ::env(OUT)]} {
  set out [open $::env(OUT) w]
  puts $out [join $lines \n]
  close $out
}
puts [join $lines \n]
if {[llength $untimed]} {
  error "group_gates: no timed enable path at [llength $untimed] gates: $untimed"
}
