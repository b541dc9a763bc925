# parasitics
# They are read before the constraints, whose port budgets count from the
# mean clock arrival, and again after them, because the reduced wire models
# made for that arrival miss any later load. Sign-off reads them so too.
proc read_parasitics {} {
  if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
  }
}
read_parasitics

# constraints of the func mode as sign-off reads them, with scan_en held
# at 0 and the built tree's clock latencies
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(HANDOFF_SDC)
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

# clk and ring_clk have no common period, and every report would say so.
suppress_message STA 1010

foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    error "clock [get_name $clock] is not propagated"
  }
}
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
  puts $report "parasitics $::env(HANDOFF_SPEF)"
} else {
  puts $report "parasitics none"
}
puts $report "constraints $::env(HANDOFF_SDC)"
