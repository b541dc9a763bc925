# die, gcell grid, tracks, supply straps and macros of a routed database,
# as text for scripts/congestion_picture.py
foreach name {CONGESTION_ODB CONGESTION_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "congestion_map: $name is not set"
  }
}
if {![file readable $::env(CONGESTION_ODB)]} {
  error "congestion_map: no database at $::env(CONGESTION_ODB)"
}

read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
file mkdir $::env(CONGESTION_OUT)
set dump_path [file join $::env(CONGESTION_OUT) grid.txt]
set out [open $dump_path w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "dbu [$tech getDbUnitsPerMicron]"

# gcell starts; the last gcell runs to the die edge
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion_map: $::env(CONGESTION_ODB) has no gcell grid, so it was not global routed"
}
puts $out "gcell_x [$grid getGridX]"
puts $out "gcell_y [$grid getGridY]"

# preferred-direction track positions, one line a layer
foreach track_grid [$block getTrackGrids] {
  set layer [$track_grid getTechLayer]
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$track_grid getGridY]
  } else {
    set tracks [$track_grid getGridX]
  }
  puts $out "layer [$layer getName] [$layer getDirection] [$layer getPitch] [$layer getWidth] [$layer getSpacing] $tracks"
}

# nets the router wrote guides for, to check the guide file against
set guided 0
foreach net [$block getNets] {
  if {[$net getGuides] ne ""} {
    incr guided
  }
}
puts $out "guided_nets $guided"

# non-default rules and their nets
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      puts $out "rule [$rule getName] [$layer getName] [$layer_rule getWidth] [$layer_rule getSpacing]"
    }
  }
}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    puts $out "rule_net [$net getName] [$rule getName]"
  }
}

# supply wires; via shapes sit on the straps and are left out
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      puts $out "strap [$net getName] [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]"
      incr straps
    }
  }
}

# block macros, with the layers their obstructions cover
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $layers} {
      lappend layers [$layer getName]
    }
  }
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layers"
  incr macros
}
close $out

puts "congestion_map: $macros macros, $straps strap shapes, [llength [$grid getGridX]] x [llength [$grid getGridY]] gcells in $dump_path"
