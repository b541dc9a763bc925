# Second repair pass: what the first pass (flow/eco.tcl) left, repaired
# on the parasitics that sign-off extracted from the first pass's routed
# database. The first pass judges its new nets without wires (EST-0027),
# so in eco-04d a slew buffer on the select net of the vop_src outputs and
# a larger driver on net9801 looked like repairs and were not, once routed
# (runs/eco-04.rst). This pass makes only changes it can judge, or whose
# error lies on the safe side:
# - setup: threshold-voltage swaps. A swapped cell keeps its footprint and
#   pins, so its nets keep the wires and parasitics that sign-off
#   extracted; the estimator is told that the parasitics come from the
#   detailed route, so the repair keeps them instead of taking the nets
#   as wireless.
# - slew: a net with a pin within ECO_SLEW_MARGIN percent of the slew
#   limit gets a repeater at the load nearest the middle of its span,
#   driving the loads beyond it. The detailed route made again moves a
#   pin's slew by up to 13 ps: in eco-05a net9584 went from 318.9 ps to
#   321.6 ps and was the one slew miss left. net9801
#   spans 96 um across the macro row and was routed with 292 um of wire,
#   three times a placement estimate, so no estimate of the new nets'
#   wires is trusted here; halving the span is what repairs the far pins.
# - hold: buffers, whose wireless view gives less delay than routed, so
#   the error is on the safe side.
source $::env(FLOW_HOME)/scripts/load.tcl
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
source [file join [file dirname [info script]] eco_reference.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_slew.tcl]
source [file join [file dirname [info script]] eco_routed.tcl]
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
# sign-off's parasitics, read before the constraints, whose port budgets
# refer to the built tree's arrivals
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
# the sign-off form of the functional constraints, with scan_en freed so
# that the shift paths it opens are timed as well, as in the first pass
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

proc eco_report {when} {
  puts "eco2: $when, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, [llength [slew_violators]] pins over the slew limit"
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
  report_checks -path_delay max -group_path_count 10 -format end -digits 1
  report_check_types -max_slew -violators
}
eco_report before

set block [ord::get_db_block]
set before [eco_snapshot $block]
lassign [eco_margins $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)] setup_margin hold_margin

remove_fillers
global_route -start_incremental
est::set_parasitics_src detailed_routing

# setup: threshold-voltage swaps only
# The move sequence is named: with the skip options alone, this version of
# the repair also sized cells up (NAND2x1_R to NAND2x2_SL in power-05).
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -sequence vt_swap -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_size_down -verbose
proc vt_stem {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
  return $stem
}
# Any other change is put back: in the release 1.3 rebuild the repair
# also changed place11497 from BUFx10_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL
# with these options. A cell of another size would change its pins and
# its nets' wires, which this pass cannot judge.
set swaps 0
set reverted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set old [lindex [dict get $before $name] 1]
  if {$old eq $master} {
    continue
  }
  if {[vt_stem $old] ne [vt_stem $master]} {
    set old_master [[ord::get_db] findMaster $old]
    if {$old_master eq "NULL" || ![$inst swapMaster $old_master]} {
      error "eco2: $name changed from $old to $master, which is not a threshold-voltage swap, and could not be put back"
    }
    puts "eco2: $name changed from $old to $master, which is not a threshold-voltage swap; put back"
    incr reverted
    continue
  }
  puts "eco2: $name $old -> $master"
  incr swaps
}
puts "eco2: $swaps threshold-voltage swaps, $reverted other changes put back"

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# One repeater per net: at the load nearest the middle between the driver
# and the farthest load, or at the middle itself where no load lies within
# the middle half of the span (the legalizer then finds it a site); it
# drives every load at least as far from the driver as itself, less 5 um.
# slew, against the limit less the margin (every pin of the kit's cells
# has the same limit, so the worst pin's limit stands for all)
set slew_limit [sta::max_slew_check_limit]
set over_limit [slew_violators]
set_max_transition [expr {(1 - $::env(ECO_SLEW_MARGIN) / 100.0) * $slew_limit}] [current_design]
puts "eco2: slew limit [format %.1f $slew_limit] ps, repeaters on nets with a pin over [format %.1f [expr {(1 - $::env(ECO_SLEW_MARGIN) / 100.0) * $slew_limit}]] ps"
set repeaters 0
set nets [dict create]
foreach pin [slew_violators] {
  # A port's net within the margin but under the limit is left as it is:
  # its load is the constraints' set_load, and in power-05 scan_out[0]
  # was the one such pin. A port's net over the limit stops the pass.
  if {[$block findBTerm $pin] ne "NULL"} {
    if {$pin in $over_limit} {
      error "eco2: slew violation on the port $pin"
    }
    puts "eco2: port $pin within the margin of the slew limit, under the limit; no repeater"
    continue
  }
  # the report's names are unescaped, the database's instance names escape
  # their brackets (u_bank0.wdata_q\[222\] in power-05)
  set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco2: slew violation on $pin, which is no connected pin of a cell"
  }
  # A clock net within the margin is left to the clock leaf step below,
  # which judges register clock pins by the clock slew limit; a clock net
  # over the limit stops the pass. At 15% the trunk of a collector gate
  # came within the margin in power-05.
  if {[[$iterm getNet] getSigType] eq "CLOCK"} {
    if {$pin in $over_limit} {
      error "eco2: slew violation on the clock pin $pin"
    }
    continue
  }
  dict set nets [[$iterm getNet] getName] 1
}
set dbu [$block getDbUnitsPerMicron]
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    error "eco2: slew violation on $name, which is not a signal net of the block"
  }
  # A net that reaches a port gets no repeater here. Its driver's pin can
  # come within the margin with the port (scan_out[5] in the release 1.3
  # rebuild), which passes while no pin of the net is over the limit.
  if {[llength [$net getBTerms]]} {
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      lappend pins [string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    foreach pin $pins {
      if {$pin in $over_limit} {
        error "eco2: slew violation on $pin, on the net $name of a port"
      }
    }
    puts "eco2: net $name of a port within the margin of the slew limit, under the limit; no repeater"
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set xy [lrange [$iterm getAvgXY] 1 2]
    if {[$iterm isOutputSignal]} {
      set driver $xy
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list [$iterm getName] $xy]
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} {
    error "eco2: slew violation on $name, which has a port or no cell driver"
  }
  set far [lindex [lsort -real -decreasing -index 0 [lmap load $loads {
    list [distance $driver [lindex $load 1]] [lindex $load 1]}]] 0 1]
  set span [distance $driver $far]
  set middle [list [expr {([lindex $driver 0] + [lindex $far 0]) / 2}] [expr {([lindex $driver 1] + [lindex $far 1]) / 2}]]
  set at $middle
  set nearest [expr {2 * $span}]
  foreach load $loads {
    set xy [lindex $load 1]
    set d [distance $middle $xy]
    if {$d < $nearest && [distance $driver $xy] >= $span / 4 && [distance $xy $far] >= $span / 4} {
      set nearest $d
      set at $xy
    }
  }
  set reach [expr {[distance $driver $at] - 5 * $dbu}]
  set beyond [lmap load $loads {
    if {[distance $driver [lindex $load 1]] < $reach} continue
    lindex $load 0
  }]
  set location [list [expr {[lindex $at 0] / double($dbu)}] [expr {[lindex $at 1] / double($dbu)}]]
  set buffer eco2_repeater_$repeaters
  puts "eco2: $name spans [format %.1f [expr {$span / double($dbu)}]] um; repeater $buffer at $location drives [llength $beyond] of [llength $loads] loads"
  insert_buffer -buffer_cell $::env(ECO_REPEATER) -net $name -load_pins $beyond \
    -location $location -buffer_name $buffer
  incr repeaters
}
puts "eco2: $repeaters repeaters"

# clock leaves over the clock slew limit
# Sign-off bars a slew over 60 ps at a register's clock pin at TT. In
# power-05, 56 register clock pins were over it, 54 of them on leaves of
# the collector gates, whose registers stand in long rows under their
# pins, and two on leaves 135 um across. This session has SS and FF, and
# at SS those pins were 3 to 6% slower than at TT, so a leaf with a
# register clock pin over ECO_CLOCK_SLEW ps at SS is split by position:
# its loads are cut at the median along the longer side of their bounding
# box, again and again, until every group's bounding box is at most
# ECO_CLOCK_SPAN um in half-perimeter. Each group gets a BUFx24 at its
# centre, driven from the leaf net, and the leaf buffer then drives only
# these buffers: every register of the leaf gets a short wire from a
# driver of its own, one buffer later than before.
# In power-05 one split in two by distance from the leaf buffer left a
# leaf of 9 loads over 100 um (its far loads lay on both sides of the
# buffer) at 62.6 ps; one cut at the median left 4 of them over 83 um.
# With the new buffers at their groups' centres and driven from the tree
# net above, that net reached out to a lone register 111 um away with 19
# loads, and sign-off found an output path from a register of that leaf
# 1 ps short of setup at SS. With them beside the leaf buffer instead
# (rel-1.3c), each group's wire still ran from the leaf buffer to the
# group, and 8 collector clock pins stayed over the limit at TT (61.3 ps
# at worst), while the collector leaves that lost half their loads
# clocked their registers up to 60.2 ps before the mean, over the port
# skew limit of 58.8 ps. The collector leaves are the early ones (20 to
# 62 ps before the mean at SS in rel-1.3c), so the extra buffer moves
# them toward the mean.
proc eco2_box {points} {
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}
proc eco2_cut {points limit} {
  lassign [eco2_box $points] width height
  if {[llength $points] < 2 || $width + $height <= $limit} {
    return [list $points]
  }
  set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  return [concat [eco2_cut [lrange $points 0 [expr {$half - 1}]] $limit] \
    [eco2_cut [lrange $points $half end] $limit]]
}
proc eco2_centre {points} {
  set sum_x 0
  set sum_y 0
  foreach p $points {
    incr sum_x [lindex $p 0]
    incr sum_y [lindex $p 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set leaves [dict create]
foreach clock_pin [all_registers -clock_pins] {
  if {[get_property $clock_pin slew_max] <= $::env(ECO_CLOCK_SLEW)} {
    continue
  }
  set iterm [$block findITerm [string map {[ \\[ ] \\]} [get_full_name $clock_pin]]]
  if {$iterm eq "NULL"} {
    error "eco2: no pin [get_full_name $clock_pin] in the database"
  }
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {![[[$iterm getInst] getMaster] isSequential]} {
    continue
  }
  dict set leaves [[$iterm getNet] getName] [$iterm getNet]
}
set mouth_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set span_limit [expr {round($::env(ECO_CLOCK_SPAN) * $dbu)}]
set split_nets {}
set splits 0
set split_leaves 0
dict for {name net} $leaves {
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" || [llength $loads] < 2} {
    puts "eco2: clock leaf $name over [set ::env(ECO_CLOCK_SLEW)] ps is not driven by a tree buffer with two loads or more; not split"
    continue
  }
  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list $x $y $iterm]
  }
  set groups [eco2_cut $points $span_limit]
  foreach group $groups {
    set buffer [odb::dbInst_create $block $mouth_master "eco2_clock_split_$splits"]
    set new_net [odb::dbNet_create $block "eco2_clock_split_$splits"]
    $new_net setSigType CLOCK
    foreach p $group {
      set iterm [lindex $p 2]
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    lassign [eco2_centre $group] cx cy
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    lassign [eco2_box $group] width height
    puts "eco2: clock leaf $name: [llength $group] of [llength $loads] loads to eco2_clock_split_$splits at ([format %.1f [expr {$cx / double($dbu)}]], [format %.1f [expr {$cy / double($dbu)}]]) um, [format %.1f [expr {($width + $height) / double($dbu)}]] um half-perimeter"
    incr splits
  }
  lappend split_nets $net
  incr split_leaves
}
puts "eco2: $split_leaves clock leaves split by $splits buffers"
global_connect

# hold
repair_timing -hold -hold_margin $hold_margin -verbose
eco_report "after the repair (the new nets without wires, slew against the limit less the margin)"

eco_finish $block $before $::env(ECO_OUT) $split_nets
