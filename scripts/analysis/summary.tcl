# usage: [REFERENCE=register] tclsh scripts/analysis/summary.tcl SCRATCH, after the probes have written their tables there
set scratch [lindex $argv 0]
set reference_register [expr {[info exists env(REFERENCE)] ? $env(REFERENCE) : {u_wb.vwb_pend_reg[6]}}]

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
set class_lines [expr {[file exists $scratch/hold_classes.txt] ? [lines $scratch/hold_classes.txt] : {}}]
foreach line $class_lines {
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
  set port_names {}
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
      lappend port_names $name
    }
  }
  set port_mean [mean $ports]
  set over [llength [lmap value $ports {expr {abs($value - $port_mean) > 58.8 ? 1 : [continue]}}]]
  puts [format "%s registers %d mean %.1f, gclk %.1f, clk_regs %.1f; port registers %d mean %.1f from %.1f to %.1f, %d over 58.8 ps" \
    $corner [llength $all] [mean $all] [mean [dict get $branch gclk]] [mean [dict get $branch clk_regs]] \
    [llength $ports] $port_mean [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] $over]
  dict set all_mean $corner [mean $all]
  set worst 0.0
  foreach value $ports name $port_names {
    if {abs($value - $port_mean) > abs($worst)} {
      set worst [expr {$value - $port_mean}]
      set worst_name $name
    }
  }
  set srams [lmap line [lines $scratch/arrivals_$corner.txt] {
    expr {[lindex $line 0] eq "sram" ? [mid {*}[lrange $line 5 6]] : [continue]}
  }]
  puts [format "%s worst from the port mean %+.1f ps (%s), %d SRAM clock pins mean %.1f" $corner \
    $worst $worst_name [llength $srams] [mean $srams]]
}

# tree cells by level and name, mean output arrival
foreach corner {SS TT FF} {
  set families {}
  foreach line [lines $scratch/arrivals_$corner.txt] {
    if {[lindex $line 0] ne "cell"} {
      continue
    }
    lassign $line kind level tree cell master net in_early in_late out_early out_late
    regsub -all {[0-9]+} $cell {*} family
    dict lappend families [list $level $tree $family] [list [mid $in_early $in_late] [mid $out_early $out_late] $master]
  }
  foreach key [lsort -command {apply {{a b} {
    expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [string compare [lrange $a 1 2] [lrange $b 1 2]]}
  }}} [dict keys $families]] {
    set rows [dict get $families $key]
    puts [format "%s level %2d %-8s %-36s %4d cells, input %.1f, output %.1f, %s" $corner {*}$key [llength $rows] \
      [mean [lmap row $rows {lindex $row 0}]] [mean [lmap row $rows {lindex $row 1}]] \
      [join [lsort -unique [lmap row $rows {lindex $row 2}]] ,]]
  }
}

# input buffers: the capturing register's clock against the budgets' reference
set reference [dict get $clock_of FF $reference_register]
set groups {}
foreach line $class_lines {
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
if {![file exists $scratch/scan_pairs.txt]} {
  exit
}
set pairs [lrange [lines $scratch/scan_pairs.txt] 1 end]
set skews [lmap pair $pairs {lindex $pair 4}]
# pairs with a ring register have no clk arrival
set nominal [lmap pair $pairs {
  lassign $pair launch capture
  if {![dict exists $clock_of FF $launch] || ![dict exists $clock_of FF $capture]} {
    continue
  }
  expr {[dict get $clock_of FF $capture] - [dict get $clock_of FF $launch]}
}]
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
