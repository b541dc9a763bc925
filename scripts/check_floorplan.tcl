# usage: CHECK_PLACED=3_place.odb CHECK_START=2_1_floorplan.odb
#   CHECK_CHAINS=scan_chains.txt CHECK_CONFIG=flow/config.mk openroad -exit check_floorplan.tcl

set utilization_target 46.0
set utilization_tolerance 1.0
set aspect_target 1.5
set aspect_tolerance 0.01
set channel_target 18.0
set channel_tolerance 1.0
set east_gap_target 25.0
set east_gap_tolerance 10.0
set flush_tolerance 0.1
set gate_distance 5.0
set slvt_limit 35.0
set top_signal_layer 7

set failures 0
proc pass {what} {
  puts "pass: $what"
}
proc fail {what} {
  incr ::failures
  puts "FAIL: $what"
}
proc expect {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $what
  } else {
    fail $what
  }
}

foreach name {CHECK_PLACED CHECK_START CHECK_CHAINS CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "check: $name must name a readable file"
  }
}

# settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "check: $name is not set in $::env(CHECK_CONFIG)"
  }
  return [dict get $::settings $name]
}

# databases
proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}
set block [open_block $::env(CHECK_PLACED)]
set start [open_block $::env(CHECK_START)]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  return [expr {$value / $::dbu}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

proc physical {master} {
  return [expr {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# utilization at the start: the synthesized cells with scan flops, and
# the macros, over the core
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![physical $master]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return [expr {100.0 * $area / $::core_area}]
}
set start_utilization [utilization $start]
set placed_utilization [utilization $block]
expect {abs($start_utilization - $utilization_target) <= $utilization_tolerance} \
  [format "utilization at the start %.1f%% (target %.0f%% within %.1f points; placed %.1f%%)" \
    $start_utilization $utilization_target $utilization_tolerance $placed_utilization]

# outline
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
expect {abs($aspect - $aspect_target) <= $aspect_tolerance} \
  [format "outline %.3f x %.3f um, aspect %.3f (target %.1f)" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect $aspect_target]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    if {![regexp {u_bank(\d)\.u_sram_(lo|hi)\.u_macro$} $name -> bank half]} {
      fail "macro $name is not a bank half"
      continue
    }
    lappend macros [list $bank $half $inst {*}[box_um [$inst getBBox]]]
  }
}
expect {[llength $macros] == 8} "[llength $macros] macros (8 expected)"

set row_y0 {}
set east 0.0
foreach entry [lsort -real -index 3 $macros] {
  lassign $entry bank half inst x0 y0 x1 y1
  lappend row_y0 $y0
  set east [expr {max($east, $x1)}]
  set orient [$inst getOrient]
  set wanted [expr {$half eq "lo" ? "MY" : "R0"}]
  expect {$orient eq $wanted} "u_bank$bank u_sram_$half orientation $orient ($wanted expected)"
  dict set tiles $bank $half [list $x0 $x1]
  expect {abs($y0 - $core_y0) <= $flush_tolerance} \
    [format "u_bank$bank u_sram_$half on the south core edge (%.3f um above it)" [expr {$y0 - $core_y0}]]
}
if {[llength $macros] == 8} {
  set order [lmap entry [lsort -real -index 3 $macros] {format %s%s [lindex $entry 0] [lindex $entry 1]}]
  expect {$order eq {0lo 0hi 1lo 1hi 2lo 2hi 3lo 3hi}} "macros in one row west to east as $order"
  lassign [dict get $tiles 0 lo] west_x
  expect {abs($west_x - $core_x0) <= $flush_tolerance} \
    [format "bank 0 on the west core edge (%.3f um from it)" [expr {$west_x - $core_x0}]]
  for {set bank 0} {$bank < 4} {incr bank} {
    set channel [expr {[lindex [dict get $tiles $bank hi] 0] - [lindex [dict get $tiles $bank lo] 1]}]
    expect {abs($channel - $channel_target) <= $channel_tolerance} \
      [format "bank $bank channel %.2f um (target %.0f)" $channel $channel_target]
  }
  set gap [expr {$core_x1 - $east}]
  expect {abs($gap - $east_gap_target) <= $east_gap_tolerance} \
    [format "macro row ends %.1f um short of the east core edge (target %.0f within %.0f)" \
      $gap $east_gap_target $east_gap_tolerance]
}

# keep-outs: no row and no placed cell within the halo of a macro
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
expect {$halo_x >= 1.0 && $halo_y >= 1.0} "macro halo $halo_x x $halo_y um"
set intruders 0
foreach entry $macros {
  lassign $entry bank half inst x0 y0 x1 y1
  set keepout [list [expr {$x0 - $halo_x + 0.001}] [expr {$y0 - $halo_y + 0.001}] \
    [expr {$x1 + $halo_x - 0.001}] [expr {$y1 + $halo_y - 0.001}]]
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx0 < [lindex $keepout 2] && $rx1 > [lindex $keepout 0] && $ry0 < [lindex $keepout 3] && $ry1 > [lindex $keepout 1]} {
      incr intruders
    }
  }
}
# Cells are held to the keep-outs once legalized. Global placement leaves
# them off the rows, and there the rows alone are the keep-out.
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced] && ![dict exists $row_ys [lindex [$inst getLocation] 1]]} {
    set legal 0
    break
  }
}
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
    foreach entry $macros {
      lassign $entry bank half macro x0 y0 x1 y1
      if {$cx0 < $x1 + $halo_x - 0.001 && $cx1 > $x0 - $halo_x + 0.001 && $cy0 < $y1 + $halo_y - 0.001 && $cy1 > $y0 - $halo_y + 0.001} {
        incr intruders
      }
    }
  }
}
expect {$intruders == 0} "$intruders [expr {$legal ? {rows or cells} : {rows (cells not legalized yet)}}] inside a macro keep-out"

# ports by interface edge
proc edge_of {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return unplaced
  }
  lassign [box_um [lindex [[lindex $pins 0] getBoxes] 0]] x0 y0 x1 y1
  if {$x0 <= $::die_x0 + 0.001} { return west }
  if {$x1 >= $::die_x1 - 0.001} { return east }
  if {$y1 >= $::die_y1 - 0.001} { return north }
  if {$y0 <= $::die_y0 + 0.001} { return south }
  return inside
}
set sides {
  iss_* west ring_* west scan_* west clk west rst_n west
  vop_* north vwb_* north mop_* east mdr_* east
}
set misplaced {}
set west_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set edge [edge_of $bterm]
  if {$wanted eq "" || $edge ne $wanted} {
    lappend misplaced "$name ($edge, [expr {$wanted eq {} ? {no interface} : $wanted}] expected)"
  }
  if {$edge eq "west"} {
    lappend west_pins [list $name [um [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin]]]
  }
}
expect {![llength $misplaced]} "every port on its interface's edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
set west_order [lmap entry [lsort -real -index 1 $west_pins] {lindex $entry 0}]
set clk_index [lsearch -exact $west_order clk]
set neighbours [lrange $west_order [expr {$clk_index - 1}] [expr {$clk_index + 1}]]
expect {$clk_index >= 0 && "iss_valid" in $neighbours} "clk pin beside iss_valid (west order $neighbours)"

# root clock gate beside the clock pin
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
expect {[llength $gates] == 1} "[llength $gates] clock gates (one expected)"
if {[llength $gates] == 1} {
  set clk_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
  lassign [box_um [[lindex $gates 0] getBBox]] gx0 gy0 gx1 gy1
  set distance [expr {abs($gx0 - [um [$clk_box xMin]]) + abs(($gy0 + $gy1) / 2 - [um [$clk_box yMin]])}]
  expect {$distance <= $gate_distance} \
    [format "[[lindex $gates 0] getName] %.1f um from the clk pin (at most %.0f)" $distance $gate_distance]
}

# scan chains
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}
# what drives a net, past buffers and inverters: a register, a port or NULL
proc source_of {iterm} {
  return [source_of_net [$iterm getNet]]
}
proc source_of_net {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [$inst getName]
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}
proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return none
  }
  set key [$net getName]
  if {![info exists ::clock_of_net($key)]} {
    set ::clock_of_net($key) [trace_clock $net]
  }
  return $::clock_of_net($key)
}
proc trace_clock {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [single_input $gate]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return none
}

set chains {}
set chain -1
set record [open $::env(CHECK_CHAINS)]
while {[gets $record line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  } elseif {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length]} {
    dict set chains $chain [list $clock $length {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> register] && $chain >= 0} {
    dict set chains $chain [list $clock $length [concat [lindex [dict get $chains $chain] 2] [list $register]]]
  } else {
    error "check: unreadable line in $::env(CHECK_CHAINS): $line"
  }
}
close $record

expect {[lsort -integer [dict keys $chains]] eq {0 1 2 3 4 5 6 7 8 9 10 11}} \
  "chains recorded: [lsort -integer [dict keys $chains]] (0 to 11 expected)"
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set listed 0
set clk_lengths {}
dict for {k entry} $chains {
  lassign $entry clock length registers
  set wanted [expr {$k == 11 ? "ring_clk" : "clk"}]
  set problems {}
  if {$clock ne $wanted} {
    lappend problems "clock $clock, $wanted expected"
  }
  if {$length != [llength $registers]} {
    lappend problems "length $length but [llength $registers] registers"
  }
  set previous "scan_in\[$k\]"
  foreach name $registers {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
      lappend problems "$name is no scan flop"
      break
    }
    if {[clock_of $inst] ne $wanted} {
      lappend problems "$name is clocked by [clock_of $inst]"
    }
    if {[source_of [$inst findITerm SI]] ne $previous} {
      lappend problems "$name shifts from [source_of [$inst findITerm SI]], not $previous"
    }
    set previous [$inst getName]
  }
  set out [$block findBTerm "scan_out\[$k\]"]
  set last [expr {$out eq "NULL" ? "NULL" : [source_of_net [$out getNet]]}]
  if {$last ne $previous} {
    lappend problems "scan_out\[$k\] is driven from $last, not $previous"
  }
  set last_inst [$block findInst $previous]
  if {$last_inst ne "NULL" && [$last_inst findITerm D] ne "NULL"} {
    set data [source_of [$last_inst findITerm D]]
    set data_inst [$block findInst $data]
    if {$data_inst ne "NULL" && [$data_inst findITerm SI] ne "NULL" && [clock_of $data_inst] ne [clock_of $last_inst]} {
      lappend problems "it ends on $previous, a synchronizer first stage"
    }
  }
  if {$k < 11} {
    lappend clk_lengths [llength $registers]
  }
  incr listed [llength $registers]
  expect {![llength $problems]} "chain $k: [llength $registers] $clock registers[expr {[llength $problems] ? ": [lrange $problems 0 7]" : ""}]"
}
expect {$listed == $scan_flops} "$listed of $scan_flops scan flops in the chains"
if {[llength $clk_lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
  expect {$spread <= 1} "clk chains balanced (lengths differ by $spread)"
}

# routing layers
set max_layer [setting MAX_ROUTING_LAYER]
expect {[regexp {^M(\d)$} $max_layer -> level] && $level <= $top_signal_layer} \
  "signal routing up to $max_layer (M$top_signal_layer at most)"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[regexp {^M(\d)$} [[$box getTechLayer] getName] -> level] && $level > $top_signal_layer} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
expect {![llength $high_pins]} "no signal pin above M$top_signal_layer ([llength $high_pins] found)"

# threshold flavours
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical $master]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max($cells, 1)}]
expect {$slvt_share <= $slvt_limit} [format "SLVT %.1f%% of %d cells (at most %.0f%%)" $slvt_share $cells $slvt_limit]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
