# usage: tclsh scripts/analysis/summary.tcl SCRATCH, after the probes have written their tables there
set scratch [lindex $argv 0]

proc lines {file} {
  set handle [open $file]
  set result [split [string trim [read $handle]] \n]
  close $handle
  return $result
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc mid {early late} {
  return [expr {($early + $late) / 2.0}]
}

# hold buffers by class
set classes {}
set area_of {}
foreach line [lines $scratch/hold_classes.txt] {
  lassign $line name class area
  dict incr classes $class
  dict set area_of $class [expr {[dict exists $area_of $class] ? [dict get $area_of $class] + $area : $area}]
}
dict for {class count} $classes {
  puts [format "class %-9s %5d buffers %7.2f um2" $class $count [dict get $area_of $class]]
}

# register clock arrivals per corner
foreach corner {SS TT FF} {
  set all {}
  set ports {}
  set branch {}
  foreach line [lines $scratch/arrivals_$corner.txt] {
    if {[lindex $line 0] ne "register" || [lindex $line 2] eq "ring"} {
      continue
    }
    lassign $line kind name tree net side early late
    set arrival [mid $early $late]
    lappend all $arrival
    dict lappend branch $tree $arrival
    dict set clock_of $corner $name $arrival
    if {$side ne "-"} {
      lappend ports $arrival
    }
  }
  set port_mean [mean $ports]
  set over [llength [lmap value $ports {expr {abs($value - $port_mean) > 58.8 ? 1 : [continue]}}]]
  puts [format "%s registers %d mean %.1f, gclk %.1f, clk_regs %.1f; port registers %d mean %.1f from %.1f to %.1f, %d over 58.8 ps" \
    $corner [llength $all] [mean $all] [mean [dict get $branch gclk]] [mean [dict get $branch clk_regs]] \
    [llength $ports] $port_mean [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] $over]
  dict set all_mean $corner [mean $all]
}

# input buffers: the capturing register's clock against the budgets' reference
set reference [dict get $clock_of FF {u_wb.vwb_pend_reg[6]}]
set groups {}
foreach line [lines $scratch/hold_classes.txt] {
  lassign $line name class area source_kind source start end sinks
  if {$class ne "input"} {
    continue
  }
  set port [expr {$source_kind eq "port" ? $source : $start}]
  regsub {\[[0-9]+\]$} $port {} group
  if {$end eq "-"} {
    set end [string map {\\ {}} [lindex $sinks 0 1]]
  }
  set capture [file dirname $end]
  dict lappend groups $group $capture
}
puts [format "FF reference pin at %.1f ps" $reference]
dict for {group captures} $groups {
  set unique [lsort -unique $captures]
  set late [lmap capture $unique {expr {[dict exists $clock_of FF $capture] ? [dict get $clock_of FF $capture] - $reference : [continue]}}]
  if {![llength $late]} {
    puts [format "input %-16s %5d buffers %5d endpoints, none on clk" $group [llength $captures] [llength $unique]]
    continue
  }
  puts [format "input %-16s %5d buffers %5d registers, clock after the reference %.1f ps mean, %.1f max" \
    $group [llength $captures] [llength $unique] [mean $late] [tcl::mathfunc::max {*}$late]]
}

# shift paths with hold buffers
set pairs [lrange [lines $scratch/scan_pairs.txt] 1 end]
set skews [lmap pair $pairs {lindex $pair 4}]
set nominal [lmap pair $pairs {expr {[dict get $clock_of FF [lindex $pair 1]] - [dict get $clock_of FF [lindex $pair 0]]}}]
puts [format "scan pairs, skew between midpoints mean %.1f, from %.1f to %.1f, %d over 20 ps" [mean $nominal] \
  [tcl::mathfunc::min {*}$nominal] [tcl::mathfunc::max {*}$nominal] [llength [lmap value $nominal {expr {$value > 20 ? 1 : [continue]}}]]]
set same [llength [lmap pair $pairs {expr {[lindex $pair 8] eq [lindex $pair 9] ? 1 : [continue]}}]]
puts [format "scan pairs %d, skew (capture late minus launch early) mean %.1f, from %.1f to %.1f, clk to QN mean %.1f, same leaf %d" \
  [llength $pairs] [mean $skews] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] \
  [mean [lmap pair $pairs {lindex $pair 5}]] $same]
set step [expr {max(1, [llength $pairs] / 20)}]
for {set i 0} {$i < [llength $pairs] && $i < 20 * $step} {incr i $step} {
  puts "  [lindex $pairs $i]"
}
