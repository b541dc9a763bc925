source [file dirname [info script]]/design.tcl

# the datapath's root clock gate and the 24 group gates below it
set root_name u_clk.u_gate.u_icg
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates] != 25} {
  error "expected 25 clock gates (ICG*), the root and 24 group gates, found [llength $gates]"
}
set root ""
set group {}
foreach gate $gates {
  if {[$gate find_pin ENA] eq "NULL"} {
    error "clock gate [get_full_name $gate] has no ENA pin"
  }
  if {[get_full_name $gate] eq $root_name} {
    set root $gate
  } else {
    lappend group $gate
  }
}
if {$root eq ""} {
  error "no root clock gate $root_name"
}

source [file dirname [info script]]/timing.tcl

# enable paths: the worst path into each gate's enable, with the clock of
# the gate and of the register that launches it
set check $::env(HANDOFF_CHECK)
set side [dict get {setup max hold min} $check]
proc enable_line {gate check side} {
  set enable [$gate find_pin ENA]
  set ends [find_timing_paths -to $enable -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] != 1 || ![string is double -strict [get_property [lindex $ends 0] slack]]} {
    error "no timed $check path ends at [get_full_name $enable]"
  }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set start_clock [[$start instance] find_pin CLK]
  if {$start_clock eq "NULL"} {
    error "the enable path of [get_full_name $gate] starts at [get_full_name $start], which is not a register with a CLK pin"
  }
  set start_path [sta::vertex_worst_arrival_path_rf [lindex [$start_clock vertices] 0] rise $side]
  return [format "%s_slack_ps %.1f from %s clock_at_gate_ps %.1f clock_at_launch_ps %.1f" \
    $check [get_property $end slack] [get_full_name $start] \
    [sta::time_sta_ui [$end target_clk_delay]] [sta::time_sta_ui [$start_path arrival]]]
}
puts $report "gate [get_full_name $root] [enable_line $root $check $side]"
foreach gate [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $group] {
  puts $report "group_gate [get_full_name $gate] [enable_line $gate $check $side]"
}
set enable [$root find_pin ENA]

set paths [file rootname $::env(HANDOFF_REPORT)].paths
report_checks -to $enable -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $paths

puts $report "end"
close $report
file rename -force $::env(HANDOFF_REPORT).tmp $::env(HANDOFF_REPORT)
