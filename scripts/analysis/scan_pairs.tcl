# usage: CLASSES=... RESULTS=... [DB=... SDC=...] [PARASITICS=...] OUT=... openroad -threads 4 -exit -no_init -no_splash scripts/analysis/scan_pairs.tcl
source [file join [file dirname [info script]] corner.tcl]
read_corner FF
report_worst_slack -min

# launching and capturing register of every shift path with a hold buffer
set pairs {}
set buffers {}
set classes [open $::env(CLASSES)]
while {[gets $classes line] >= 0} {
  lassign $line name class area source_kind source start end sinks
  if {$class ne "scan"} {
    continue
  }
  set launch [file dirname [string map {\\ {}} [expr {$start eq "-" ? $source : $start}]]]
  if {$end eq "-"} {
    set end [string map {\\ {}} [lindex $sinks 0 1]]
  }
  set capture [file dirname $end]
  dict lappend buffers "$launch $capture" $name
}
close $classes

proc clock_net {inst} {
  return [get_full_name [get_nets -of_objects [get_pins $inst/CLK]]]
}

set out [open $::env(OUT) w]
puts $out "launch capture launch_clk_early capture_clk_late skew clk_to_qn si_slack buffers launch_leaf capture_leaf"
dict for {pair names} $buffers {
  lassign $pair launch capture
  set launch_clock [get_property [get_pins $launch/CLK] arrival_min_rise]
  set capture_clock [get_property [get_pins $capture/CLK] arrival_max_rise]
  set qn [get_pins $launch/QN]
  set clk_to_qn [expr {min([get_property $qn arrival_min_rise], [get_property $qn arrival_min_fall]) - $launch_clock}]
  set slack [get_property [get_pins $capture/SI] slack_min]
  puts $out [format "%s %s %.1f %.1f %.1f %.1f %.1f %d %s %s" $launch $capture $launch_clock $capture_clock \
    [expr {$capture_clock - $launch_clock}] $clk_to_qn $slack [llength $names] [clock_net $launch] [clock_net $capture]]
}
close $out
