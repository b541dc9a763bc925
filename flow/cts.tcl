# SRAM clock pins onto the register tree
# Each macro gets a buffer of its own, of the same type as the leaf buffer
# that clocks the nearest register of its bank, driven from that leaf
# buffer's input net. Hung on that net directly, the macro's 25 fF pin made
# its whole subtree up to 70 ps late and cost hold buffers everywhere.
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

  set leaf [net_driver [[$best findITerm CLK] getNet]]
  if {$leaf eq "NULL" || [$leaf findITerm A] eq "NULL"} {
    error "cts: the register [$best getName] has no leaf buffer"
  }
  set parent [[$leaf findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_sram_${bank}_${half}"]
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
# is known only now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(APRICOT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
