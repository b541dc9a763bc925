set block [ord::get_db_block]

# clock gates beside the clock pin
# The datapath's root gate is held on a site just inside the end cap of the
# row level with the pin, so that the ungated trunk stays short. The group
# gates below it (staging rows, collector slots, bank write data,
# write-back entries) stand beside it, so that each gate's trunk starts
# where the datapath clock starts: placed among their registers, each gate
# headed a subtree at the end of the datapath tree, and the gated registers
# sat about 180 ps later (runs/power-02.rst). The macro placer refuses
# fixed cells, so this follows it.
set root_name u_clk.u_gate.u_icg
set root [$block findInst $root_name]
if {$root eq "NULL"} {
  error "floorplan: no root clock gate $root_name"
}
set group {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ne $root_name} {
    lappend group [$inst getName]
  }
}
if {[llength $group] != 24} {
  error "floorplan: expected 24 group clock gates, found [llength $group]"
}
set group [lsort -dictionary $group]

set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clk_y [[lindex [$clk_pin getBoxes] 0] yMin]
set rows [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [$block getRows]]
set clk_row -1
for {set i 0} {$i < [llength $rows]} {incr i} {
  set box [[lindex $rows $i] getBBox]
  if {$clk_y >= [$box yMin] && $clk_y < [$box yMax]} {
    set clk_row $i
  }
}
if {$clk_row < 0} {
  error "floorplan: no row level with the clk pin"
}

# The root gate first, then six group gates a row, in the pin's row and the
# rows just above and below it, one site apart.
proc place_gate {inst row x} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}
set row [lindex $rows $clk_row]
set site [$row getSpacing]
set start [expr {[[$row getBBox] xMin] + 4 * $site}]
place_gate $root $row $start
set width [[$root getMaster] getWidth]
set next_x [dict create $clk_row [expr {$start + $width + $site}]]
set order [list $clk_row [expr {$clk_row + 1}] [expr {$clk_row - 1}] [expr {$clk_row + 2}] [expr {$clk_row - 2}]]
set n 0
foreach name $group {
  set inst [$block findInst $name]
  set r [lindex $order [expr {$n / 6}]]
  if {$r eq ""} {
    error "floorplan: no row left for $name"
  }
  if {![dict exists $next_x $r]} {
    dict set next_x $r $start
  }
  set row [lindex $rows $r]
  set x [dict get $next_x $r]
  place_gate $inst $row $x
  dict set next_x $r [expr {$x + [[$inst getMaster] getWidth] + $site}]
  incr n
}
puts "floorplan: root gate and [llength $group] group gates placed beside the clk pin"
