# Every signal and clock net that connects two pins or more has a wire
# after a repair pass's detailed route; otherwise the pass stops. In the
# release 1.3 rebuild, the first pass's driver for a staging row's clock
# gate (its output net net17842) was inserted before the incremental
# global route started, got no guide and no wire, and the detailed route
# still ended with 0 violations; only sign-off's extraction found it.
proc eco_check_routed {block where} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "$where: [llength $unrouted] nets of two pins or more have no wire: [lrange $unrouted 0 9]"
  }
  puts "$where: every signal and clock net of two pins or more has a wire"
}
