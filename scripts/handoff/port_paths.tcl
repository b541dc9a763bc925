source [file dirname [info script]]/design.tcl

# ports
foreach name {rst_n iss_valid vwb_ready mdr_ready} {
  if {[get_ports -quiet $name] eq ""} {
    error "the design has no port $name"
  }
}
set readies [get_ports {mdr_ready vwb_ready}]
set pairs [list \
  rst_n outputs [all_outputs] \
  iss_valid mdr_ready,vwb_ready $readies \
  rst_n mdr_ready,vwb_ready $readies]

source [file dirname [info script]]/timing.tcl

# reach of one input port
# Every arc of the graph is followed, whatever the case analysis, except
# the clock arcs and timing checks of registers and latches. An
# asynchronous set or clear counts as a path.
proc reached_outputs {port} {
  set found {}
  set seen {}
  set waiting [[sta::get_port_pin_error port $port] vertices]
  while {[llength $waiting]} {
    set vertex [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    if {[dict exists $seen $vertex]} {
      continue
    }
    dict set seen $vertex 1
    set pin [$vertex pin]
    if {[$pin is_top_level_port] && [sta::pin_direction $pin] in {output tristate bidirect}} {
      dict set found [get_full_name $pin] 1
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational "Latch D to Q" "Reg Set/Clr" "tristate enable" "tristate disable"}} {
        lappend waiting [$edge to]
      }
    }
    $edges finish
  }
  return [list [dict size $seen] [dict keys $found]]
}

set paths [file rootname $::env(HANDOFF_REPORT)].paths
file delete $paths
set failed 0
foreach {from label to} $pairs {
  set targets {}
  foreach port $to {
    dict set targets [get_full_name $port] 1
  }
  lassign [reached_outputs $from] visited reached
  set graph {}
  foreach name $reached {
    if {[dict exists $targets $name]} {
      lappend graph $name
    }
  }
  set timer [find_timing_paths -unconstrained -from [get_ports $from] -to $to -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1]
  if {$visited < 2} {
    error "the search from $from reached no pin"
  }
  puts $report "paths $from to $label pins $visited graph [llength $graph] timer [llength $timer] [join [lsort $graph] ,]"
  if {[llength $graph] || [llength $timer]} {
    incr failed
  }
  set heading [open $paths a]
  puts $heading "paths from $from to $label"
  close $heading
  report_checks -unconstrained -from [get_ports $from] -to $to -path_delay max -group_path_count 10 \
    -endpoint_path_count 1 -format full -digits 1 >> $paths
}

puts $report "end"
close $report
file rename -force $::env(HANDOFF_REPORT).tmp $::env(HANDOFF_REPORT)
if {$failed} {
  error "$failed of [expr {[llength $pairs] / 3}] port pairs have a path (see [file tail $paths])"
}
