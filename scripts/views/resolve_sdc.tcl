# The sign-off form of one mode's constraints, on the signed-off database
# with its parasitics at SS, TT and FF, written out by write_sdc with every
# pattern and variable resolved.
foreach var {VIEWS_LIBS_SS VIEWS_LIBS_TT VIEWS_LIBS_FF VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_OUT} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    error "$var is not set"
  }
}

# The cell libraries warn about timing groups on output ports, which are harmless.
suppress_message STA 1212

define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUT)

set names [open $::env(VIEWS_OUT).ports w]
foreach port [get_ports *] {
  puts $names [get_full_name $port]
}
close $names

# reference registers of the port delays, with the mean arrival they stand for
set notes [open $::env(VIEWS_OUT).arrivals w]
sta::worst_slack_cmd max
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  set label [sta::get_full_name $pin]
  set clock [lindex [split $key ,] 0]
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set times {}
  foreach corner {SS TT FF} {
    set mean [mean_clock_arrival $clock $corner]
    set own [sta::time_sta_ui [dict get $rising $clock $corner]]
    lappend times $corner [format %.1f $mean] [format %.1f $own]
  }
  puts $notes [list $clock $label $times]
}
close $notes
