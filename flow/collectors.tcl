# collector and write-back registers under their pins
# With the group clock gates, the collector registers are tied to their
# neighbours only through the gated clock, which global placement leaves
# out, and timing-driven placement pulled them toward the macros' read
# pins, into the bank channels; a bank's read data then crossed its
# neighbours' macros on M6 and global route overflowed (power-02e,
# runs/power-03.rst). The matrix drain registers in bank 3's channel did the
# same with their write data. The plan puts the collectors and the vector
# write-back register along the north edge and the matrix drain beside its
# pins, so those registers are placed here, FIRM, before global placement:
# - the 1,536 collector registers u_vec.data_q in the 24 rows below the
#   north edge, four rows a slot, slots 0 3 1 4 2 5 from the edge (the two
#   slots behind one vop_src bus side by side), bit b in row b mod 4 of its
#   slot's band, under its vop_src pin;
# - the 266 vector write-back registers (u_wb.vwb_pend_data and
#   u_wb.vwb_pend_reg) in the 12 rows below the north edge, bit b in row
#   b mod 12, under its vwb_data or vwb_reg pin, all west of the vop_src
#   pins;
# - the 266 matrix drain registers (u_wb.mdr_pend_data and
#   u_wb.mdr_pend_reg) in the 32 rows above the macro tops in the east gap
#   beside the mdr_ pins, in the order of their pins from south to north.
# - the 1,024 head-row registers of the two matrix staging buffers
#   (u_stage_a.row_q and u_stage_b.row_q, row 0 of both halves) and their
#   22 head-row info registers, in the rows beside their mop_ pins on the
#   east edge, each in the row nearest its pin's height, packed from the
#   edge inward at half density. The 2:1 select on rd_half_q between the
#   two halves' head rows and the output buffer then stand between these
#   registers and the pins. Left to the placer, they stood a median of
#   53 to 55 um and up to 148 um from their pins, and the mop_a outputs
#   missed setup by up to 50.8 ps at SS (runs/release-1.3.rst); the
#   paths into the head rows had over 400 ps of slack at placement.
# Each register takes the free sites nearest its target in its row; the
# stage stops if a register finds none within its group's bounds.
# The tool sources this inside a procedure, so every name used by the
# procedures below is passed or looked up, not taken from this level.

proc collectors_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc collectors_pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "collectors: no port $name"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc collectors_pin_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "collectors: no port $name"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Row segments by their lower edge, and the sites already taken in them.
proc collectors_rows {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
  }
  return $rows
}

proc collectors_taken {rows} {
  set block [ord::get_db_block]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict for {y segments} $rows {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  return $taken
}

# The free x nearest target for a cell of the given width in the row at y,
# between lo and hi, or "" if there is none.
proc collectors_free_x {rows taken y target width lo hi} {
  set best ""
  set best_distance ""
  set used [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  foreach segment [dict get $rows $y] {
    lassign $segment x_min x_max site
    set first [expr {max($x_min, $lo)}]
    set last [expr {min($x_max, $hi) - $width}]
    if {$last < $first} {
      continue
    }
    # site-aligned candidates, walking out from the target
    set start [expr {$x_min + (($first - $x_min + $site - 1) / $site) * $site}]
    set centre [expr {$x_min + round(double(min(max($target, $first), $last) - $x_min) / $site) * $site}]
    set centre [expr {min(max($centre, $start), $x_min + (($last - $x_min) / $site) * $site)}]
    for {set step 0} {$step * $site <= $last - $start + $site} {incr step} {
      foreach x [list [expr {$centre - $step * $site}] [expr {$centre + $step * $site}]] {
        if {$x < $start || $x > $last} {
          continue
        }
        set clash 0
        foreach span $used {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set clash 1
            break
          }
        }
        if {!$clash} {
          set distance [expr {abs($x - $target)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $x
            set best_distance $distance
          }
          break
        }
      }
      if {$best ne "" && $step * $site > $best_distance} {
        break
      }
    }
  }
  return $best
}

# Places one register with its left edge nearest x_target in the row at y.
proc collectors_place {rows taken_name inst y x_target lo hi} {
  upvar 1 $taken_name taken
  set width [[$inst getMaster] getWidth]
  set x [collectors_free_x $rows $taken $y [expr {$x_target - $width / 2}] $width $lo $hi]
  if {$x eq ""} {
    error "collectors: no free site for [$inst getName] in the row at [expr {$y / 1000.0}] um between [expr {$lo / 1000.0}] and [expr {$hi / 1000.0}] um"
  }
  foreach segment [dict get $rows $y] {
    lassign $segment x_min x_max site orient
    if {$x >= $x_min && $x + $width <= $x_max} {
      $inst setOrient $orient
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
}

proc collectors_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "collectors: no register $name"
  }
  return $inst
}

proc collectors_run {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set rows [collectors_rows]
  set taken [collectors_taken $rows]
  set ys [lsort -integer -decreasing [dict keys $rows]]

  # the first vop_src pin bounds the vector write-back registers
  set vop_west [collectors_pin_x {vop_src0[0]}]
  set gap [collectors_dbu 1.0]

  # collectors: 24 rows below the north edge
  set bands {0 3 1 4 2 5}
  set placed 0
  for {set i 0} {$i < 1536} {incr i} {
    set slot [expr {$i / 256}]
    set bit [expr {$i % 256}]
    set row [expr {[lsearch -exact $bands $slot] * 4 + $bit % 4}]
    set inst [collectors_inst "u_vec.data_q\\\[$i\\\]"]
    set x [collectors_pin_x "vop_src[expr {$slot % 3}]\[$bit\]"]
    collectors_place $rows taken $inst [lindex $ys $row] $x [expr {$vop_west - $gap}] [$core xMax]
    incr placed
  }
  puts "collectors: $placed collector registers in the 24 rows below the north edge"

  # vector write-back: 12 rows below the north edge, west of the vop_src pins
  set placed 0
  foreach {register port count} {vwb_pend_data vwb_data 256 vwb_pend_reg vwb_reg 10} {
    for {set bit 0} {$bit < $count} {incr bit} {
      set inst [collectors_inst "u_wb.$register\\\[$bit\\\]"]
      set x [collectors_pin_x "$port\[$bit\]"]
      collectors_place $rows taken $inst [lindex $ys [expr {$bit % 12}]] $x [$core xMin] [expr {$vop_west - $gap}]
      incr placed
    }
  }
  puts "collectors: $placed vector write-back registers in the 12 rows below the north edge"

  # matrix drain: 32 rows above the macro tops, east of the macro row
  set macro_top 0
  set macro_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
      set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
    }
  }
  set drain_rows {}
  foreach y [lsort -integer $ys] {
    if {$y >= $macro_top && [llength $drain_rows] < 32} {
      lappend drain_rows $y
    }
  }
  if {[llength $drain_rows] < 32} {
    error "collectors: [llength $drain_rows] rows above the macro tops, 32 needed"
  }
  set lo [expr {$macro_east + [collectors_dbu 2.0]}]
  set hi [$core xMax]
  set drains {}
  foreach {register port count} {mdr_pend_reg mdr_reg 10 mdr_pend_data mdr_data 256} {
    for {set bit 0} {$bit < $count} {incr bit} {
      lappend drains [list [collectors_pin_y "$port\[$bit\]"] "u_wb.$register\\\[$bit\\\]"]
    }
  }
  set drains [lsort -integer -index 0 $drains]
  set columns [expr {([llength $drains] + 31) / 32}]
  set pitch [expr {($hi - $lo) / $columns}]
  set k 0
  foreach drain $drains {
    set inst [collectors_inst [lindex $drain 1]]
    set x [expr {$lo + ($k / 32) * $pitch + $pitch / 2}]
    collectors_place $rows taken $inst [lindex $drain_rows [expr {$k % 32}]] $x $lo $hi
    incr k
  }
  puts "collectors: $k matrix drain registers in the 32 rows above the macro tops from [expr {[lindex $drain_rows 0] / 1000.0}] to [expr {[lindex $drain_rows end] / 1000.0}] um, x [expr {$lo / 1000.0}] to [expr {$hi / 1000.0}] um"

  # matrix staging head rows: beside their mop_ pins on the east edge.
  # row_q is [half][row][bit] and info_q [half][row][info bit], flattened
  # by synthesis, with 3 rows (STAGE_DEPTH) in each half.
  set depth 3
  set heads {}
  foreach {stage port} {a mop_a b mop_b} {
    for {set half 0} {$half < 2} {incr half} {
      for {set bit 0} {$bit < 256} {incr bit} {
        lappend heads [list "u_stage_$stage.row_q\\\[[expr {($half * $depth) * 256 + $bit}]\\\]" "$port\[$bit\]"]
      }
    }
  }
  set info_ports {a {mop_ctl[0] mop_ctl[1] mop_ctl[2] mop_ctl[3] mop_ctl[4] mop_ctl[5] mop_ctl[6] mop_ctl[7] mop_fmt} b {mop_last mop_first}}
  dict for {stage ports} $info_ports {
    set bits [llength $ports]
    for {set half 0} {$half < 2} {incr half} {
      for {set bit 0} {$bit < $bits} {incr bit} {
        lappend heads [list "u_stage_$stage.info_q\\\[[expr {($half * $depth) * $bits + $bit}]\\\]" [lindex $ports $bit]]
      }
    }
  }
  set row_height [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set lo [expr {[$core xMax] - [collectors_dbu 30.0]}]
  set hi [$core xMax]
  set in_row [dict create]
  set k 0
  foreach head $heads {
    lassign $head name port
    set inst [collectors_inst $name]
    set pin_y [collectors_pin_y $port]
    set best ""
    foreach y $ys {
      set distance [expr {abs($y + $row_height / 2 - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $y
        set best_distance $distance
      }
    }
    set n [expr {[dict exists $in_row $best] ? [dict get $in_row $best] : 0}]
    dict set in_row $best [expr {$n + 1}]
    set width [[$inst getMaster] getWidth]
    collectors_place $rows taken $inst $best [expr {$hi - 2 * $width * $n - $width}] $lo $hi
    incr k
  }
  puts "collectors: $k matrix staging head-row registers beside their mop_ pins in [dict size $in_row] rows, x [expr {$lo / 1000.0}] to [expr {$hi / 1000.0}] um"
}

collectors_run
