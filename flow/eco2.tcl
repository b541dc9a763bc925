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

# pins over the slew limit, read from the checker's report
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] ||
        [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    error "eco2: unparsed line in the slew report: '$line'"
  }
  return [lsort -unique $pins]
}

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
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -skip_size_down -verbose
proc vt_stem {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
  return $stem
}
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set old [lindex [dict get $before $name] 1]
  if {$old eq $master} {
    continue
  }
  if {[vt_stem $old] ne [vt_stem $master]} {
    error "eco2: $name changed from $old to $master, which is not a threshold-voltage swap"
  }
  puts "eco2: $name $old -> $master"
  incr swaps
}
puts "eco2: $swaps threshold-voltage swaps"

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
set_max_transition [expr {(1 - $::env(ECO_SLEW_MARGIN) / 100.0) * $slew_limit}] [current_design]
puts "eco2: slew limit [format %.1f $slew_limit] ps, repeaters on nets with a pin over [format %.1f [expr {(1 - $::env(ECO_SLEW_MARGIN) / 100.0) * $slew_limit}]] ps"
set repeaters 0
set nets [dict create]
foreach pin [slew_violators] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco2: slew violation on $pin, which is no connected pin of a cell"
  }
  dict set nets [[$iterm getNet] getName] 1
}
set dbu [$block getDbUnitsPerMicron]
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    error "eco2: slew violation on $name, which is not a signal net of the block"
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

# hold
repair_timing -hold -hold_margin $hold_margin -verbose
eco_report "after the repair (the new nets without wires, slew against the limit less the margin)"

eco_finish $block $before $::env(ECO_OUT)
