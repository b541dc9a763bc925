source [file dirname [info script]]/design.tcl

# the datapath clock gate
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates] != 1} {
  error "expected one clock gate (ICG*), found [llength $gates]"
}
set gate [lindex $gates 0]
set enable [$gate find_pin ENA]
if {$enable eq "NULL"} {
  error "clock gate [get_full_name $gate] has no ENA pin"
}

source [file dirname [info script]]/timing.tcl

# enable path
set check $::env(HANDOFF_CHECK)
set side [dict get {setup max hold min} $check]
set ends [find_timing_paths -to $enable -path_delay $side -group_path_count 1 -endpoint_path_count 1]
if {[llength $ends] != 1 || ![string is double -strict [get_property [lindex $ends 0] slack]]} {
  error "no timed $check path ends at [get_full_name $enable]"
}
set end [lindex $ends 0]
set start [get_property $end startpoint]
set start_clock [[$start instance] find_pin CLK]
if {$start_clock eq "NULL"} {
  error "the enable path starts at [get_full_name $start], which is not a register with a CLK pin"
}
set start_path [sta::vertex_worst_arrival_path_rf [lindex [$start_clock vertices] 0] rise $side]
puts $report [format "gate %s %s_slack_ps %.1f from %s clock_at_gate_ps %.1f clock_at_launch_ps %.1f" \
  [get_full_name $gate] $check [get_property $end slack] [get_full_name [get_property $end startpoint]] \
  [sta::time_sta_ui [$end target_clk_delay]] [sta::time_sta_ui [$start_path arrival]]]

set paths [file rootname $::env(HANDOFF_REPORT)].paths
report_checks -to $enable -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $paths

puts $report "end"
close $report
file rename -force $::env(HANDOFF_REPORT).tmp $::env(HANDOFF_REPORT)
