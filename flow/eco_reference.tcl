# Repair margins measured from sign-off's reference register.
# The port budgets refer to the register nearest the mean clock arrival.
# Sign-off times one corner a session and takes the register nearest that
# corner's mean; a repair session has two corners and takes the one nearest
# both. In eco-04a that register lay 4.5 ps after the slow mean, so the
# outputs looked 4.5 ps better than at sign-off (mdr_ready -11.6 against
# -16.1 ps). The margins grow by that distance at each corner.
# (flow/eco.tcl holds the same procedure inline; it takes this file when
# it next changes, since a change to it redoes the first repair pass.)

proc eco_reference_offset {clock corner} {
  set names [array names ::clock_arrival::chosen $clock,*]
  if {[llength $names] != 1} {
    error "eco: no single reference register for $clock ($names)"
  }
  set pin $::clock_arrival::chosen([lindex $names 0])
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set means [lindex [::clock_arrival::measure $clock] 2]
  if {![dict exists $times $clock $corner] || ![dict exists $means $corner]} {
    error "eco: no arrival of $clock at corner $corner (have [dict keys $means])"
  }
  return [sta::time_sta_ui [expr {[dict get $times $clock $corner] - [dict get $means $corner]}]]
}

# returns {setup_margin hold_margin} in ps
proc eco_margins {setup hold} {
  set setup_margin $setup
  set hold_margin $hold
  foreach clock {clk ring_clk} {
    set slow [eco_reference_offset $clock slow]
    set fast [eco_reference_offset $clock fast]
    puts "eco: $clock reference register [format %+.1f $slow] ps from the slow mean, [format %+.1f $fast] ps from the fast mean"
    set setup_margin [expr {max($setup_margin, $setup + abs($slow))}]
    set hold_margin [expr {max($hold_margin, $hold + abs($fast))}]
  }
  puts "eco: setup margin [format %.1f $setup_margin] ps, hold margin [format %.1f $hold_margin] ps"
  return [list $setup_margin $hold_margin]
}
