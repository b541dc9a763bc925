# usage: DB=... OUT=... openroad -exit -no_init -no_splash scripts/analysis/clock_tree.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

# channel b spans x from 3.24 + 51.44 b + 16.72 for 18 um, below the macro tops
proc region {x y} {
  if {$y > 86.16} {
    return above
  }
  for {set bank 0} {$bank < 4} {incr bank} {
    set left [expr {3.24 + 51.44 * $bank + 16.72}]
    if {$x >= $left && $x <= $left + 18.0} {
      return channel$bank
    }
  }
  if {$x > 3.24 + 4 * 51.44} {
    return east
  }
  return macro
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# routed length, else global route, else half the pins' box
set global_routed [grt::have_routes]
proc wire_length {net} {
  if {[$net getWire] ne "NULL" || $::global_routed} {
    set option [expr {[$net getWire] ne "NULL" ? "-detailed_route" : "-global_route"}]
    with_output_to_variable text [list report_wire_length -net [$net getName] $option]
    set length 0.0
    regexp {length: ([0-9.]+)um} $text -> length
    return $length
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# walk down from the clock port, one level per cell
set nets [list [list [$block findNet clk] 0]]
set out [open $::env(OUT) w]
puts $out "level net driver master driver_x driver_y sinks length_um regions"
while {[llength $nets]} {
  set next {}
  foreach entry $nets {
    lassign $entry net level
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      set driver_name port
      set master port
      lassign {0 0} dx dy
    } else {
      set driver_name [[$driver getInst] getName]
      set master [[[$driver getInst] getMaster] getName]
      lassign [center $driver] dx dy
    }
    set regions {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      incr sinks
      lassign [center $iterm] x y
      dict incr regions [region $x $y]
      if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
    set length [wire_length $net]
    puts $out [format "%d %s %s %s %.2f %.2f %d %.1f %s" $level [$net getName] $driver_name $master \
      $dx $dy $sinks $length [join [lmap {key value} $regions {string cat $key:$value}] ,]]
  }
  set nets $next
}
close $out
