# SRAM clock pins onto the register tree
# Each macro gets a buffer of its own, driven from the net two levels above
# the register nearest its clock pin, of the same type as the buffer that
# drives that register's leaf buffer. The macro clock then arrives one
# buffer delay ahead of its bank registers, which covers the 50 ps hold of
# the macro inputs and adds that time to the read path. Hung on a tree net
# directly, the macro's 25 fF pin made the subtree below up to 70 ps late,
# and a buffer one level above the register made every macro input miss
# hold by up to 83 ps.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

foreach entry $::sram_clock_pins {
  lassign $entry name old_net
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set bank [lindex [split $name .] 0]
  set half [lindex [split $name .] 1]

  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "$bank.*" [$inst getName]] || [$master getType] ne "CORE" || ![$master isSequential]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "cts: no register of $bank to clock $name from"
  }

  set net [[$best findITerm CLK] getNet]
  for {set level 0} {$level < 2} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      error "cts: the clock of [$best getName] has no buffer $level levels up"
    }
    set net [[$driver findITerm A] getNet]
  }
  set parent $net

  set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_sram_${bank}_${half}"]
  set net [odb::dbNet_create $block "clknet_sram_${bank}_${half}"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts "cts: $name clock from [$buffer getName] on [$parent getName], beside [$best getName]"
}
global_connect

# Port budgets count from the mean clock arrival at the registers, which
# is known only now, so the constraints are read again before repair. The
# register nearest the mean is chosen as the budgets' reference when the
# constraints are read, so the wires are estimated first. Without them it
# chose a register 50 ps after the mean.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(APRICOT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
