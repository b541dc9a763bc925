# Port skew, slew, setup and hold repair on the routed database, with the
# parasitics that sign-off extracted from it. The flow repairs on
# global-route parasitics, and detailed routing takes more than the
# margins on a few pins and paths. Only new and resized cells move; the
# detailed route is then made again from the guides.
source $::env(FLOW_HOME)/scripts/load.tcl
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
# The parasitics that sign-off extracted, read before the constraints,
# whose port budgets refer to the built tree's arrivals (eco-04a read them
# after). The nets of new cells have no parasitics in this session (EST-0027:
# an estimate from placement stops the repair with EST-0104 once global
# routing is incremental, and the global router holds no routes of the
# kept nets); the repair places its buffers from its own Steiner estimates,
# and sign-off judges the routed result.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
# The sign-off form of the functional constraints (no input hold guard,
# port budgets from the built tree), with scan_en left free so that the
# shift paths' hold is seen too (eco-03 repaired to the flow's 20 ps input
# guard and buffered 197 endpoints where sign-off missed four).
set ::SIGNOFF_MODE 1
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
# Sign-off holds scan_en at 0 in func and at 1 in shift, so neither mode
# times a path from it; here it is freed so that the shift paths it opens
# are timed as well (shift has the same hold uncertainty and derates), and
# its own paths stay untimed as at sign-off.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

puts "eco: before, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_check_types -max_slew -violators

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# port registers
# The registers that ports reach through logic alone, found by walking
# the netlist from the ports. Clock nets are not walked, nor scan_en,
# which is held at 0 in functional operation.
proc port_registers {block} {
  set registers [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getIoType] eq "INPUT" &&
        [$bterm getName] ne "scan_en"} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] $inst
      } elseif {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  set seen [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getIoType] eq "OUTPUT"} {
      lappend queue $net
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set registers [$inst getName] $inst
      } elseif {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach in [$inst getITerms] {
          set in_net [$in getNet]
          if {[$in isInputSignal] && $in_net ne "NULL" && [$in_net getSigType] eq "SIGNAL"} {
            lappend queue $in_net
          }
        }
      }
    }
  }
  return $registers
}

# late port registers
# Detailed routing made some leaves of the staging buffers' clock later
# than the tree builder had estimated (route-02: u_stage_b.row_q at 67.5 ps
# after the mean of the port registers, against 58.8 ps). Each leaf buffer
# that drives such a register is moved one level up the tree, which takes
# one buffer delay out of its path.
set port_registers [port_registers $block]
set sum 0.0
set arrivals [dict create]
dict for {name inst} $port_registers {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq "" || [get_name [get_property $pin clocks]] ne "clk"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  dict set arrivals $name $arrival
  set sum [expr {$sum + $arrival}]
}
set mean [expr {$sum / [dict size $arrivals]}]
puts "eco: [dict size $arrivals] port registers on clk, mean clock arrival [format %.1f $mean] ps"

set promoted [dict create]
set clock_nets [dict create]
dict for {name arrival} $arrivals {
  if {$arrival - $mean <= $::env(ECO_SKEW_LIMIT)} {
    continue
  }
  set leaf_net [[[$block findInst $name] findITerm CLK] getNet]
  set leaf [net_driver $leaf_net]
  if {$leaf eq "NULL" || [dict exists $promoted [$leaf getName]]} {
    continue
  }
  set input [$leaf findITerm A]
  set parent_net [$input getNet]
  set parent [net_driver $parent_net]
  if {$parent eq "NULL" || [$parent findITerm A] eq "NULL"} {
    continue
  }
  set grandparent_net [[$parent findITerm A] getNet]
  $input disconnect
  $input connect $grandparent_net
  dict set promoted [$leaf getName] 1
  dict set clock_nets [$parent_net getName] $parent_net
  dict set clock_nets [$grandparent_net getName] $grandparent_net
  puts "eco: [$leaf getName] ([format %.1f [expr {$arrival - $mean}]] ps late at $name) from [$parent_net getName] to [$grandparent_net getName]"
}
puts "eco: [dict size $promoted] leaf buffers moved up"

# port budgets
# The port budgets refer to the register nearest the mean clock arrival.
# Sign-off times one corner a session and takes the register nearest that
# corner's mean; this session has two corners and takes the one nearest
# both. In eco-04a that register lay 4.5 ps after the slow mean, so the
# outputs looked 4.5 ps better here than at sign-off (mdr_ready -11.6
# against -16.1 ps). The margins grow by that distance at each corner.
proc reference_offset {clock corner} {
  set names [array names ::clock_arrival::chosen $clock,*]
  if {[llength $names] != 1} {
    error "eco: no single reference register for $clock ($names)"
  }
  set pin $::clock_arrival::chosen([lindex $names 0])
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set means [lindex [::clock_arrival::measure $clock] 2]
  if {![dict exists $times $clock $corner] || ![dict exists $means $corner]} {
    error "eco: no arrival of $clock at corner $corner (have [dict keys $means])"
  }
  return [sta::time_sta_ui [expr {[dict get $times $clock $corner] - [dict get $means $corner]}]]
}
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
foreach clock {clk ring_clk} {
  set slow [reference_offset $clock slow]
  set fast [reference_offset $clock fast]
  puts "eco: $clock reference register [format %+.1f $slow] ps from the slow mean, [format %+.1f $fast] ps from the fast mean"
  set setup_margin [expr {max($setup_margin, $::env(ECO_SETUP_MARGIN) + abs($slow))}]
  set hold_margin [expr {max($hold_margin, $::env(ECO_HOLD_MARGIN) + abs($fast))}]
}
puts "eco: setup margin [format %.1f $setup_margin] ps, hold margin [format %.1f $hold_margin] ps"

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# unchanged cells stay put
# In eco-02 the legalizer moved hundreds of untouched cells to make room,
# and the router could not clear their kept wires (3,763 markers). Only new
# and resized cells move now, and they keep one site clear on each side:
# in eco-03 a new cell beside u_vec.data_q[591] left its scan enable pin
# without an access point (DRT-1231).
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
    dpl::set_padding_inst $inst 1 1
  }
}
puts "eco: [llength $new_cells] new or resized cells"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# new, moved and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  lappend changed $inst
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

if {![llength $changed] && ![dict size $clock_nets]} {
  # nothing to repair: the routed database is handed on as it is
  puts "eco: nothing changed, no routing"
  filler_placement $::env(FILL_CELLS)
  write_db $::env(ECO_OUT)/6_1_fill.odb
  exit
}

# The nets of changed cells get new global routes, which the database
# keeps as guides beside those of every other net.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
destroy_wires [concat [dict values $touched] [dict values $clock_nets]]
puts "eco: [llength $changed] cells changed, [dict size $touched] nets routed globally again"
global_route -end_incremental

# Detailed routing starts again from the guides, with every wire removed.
# Routing the changed nets alone among the kept wires failed three ways:
# in eco-01 to eco-03 the kept wires beside new cells left pins without
# access points (DRT-1231); in eco-04 the router's pin access, run with the
# kept wires in place, left pins far from any change without one
# (u_vec.data_q[591]/SE, which the routed database gives an access point)
# and stopped it in each of three rounds; and with the access points stored
# in the database (-no_pin_access) it stopped on the new cells, which have
# none. Without wires, pin access is that of the first detailed route.
set wired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    lappend wired $net
  }
}
destroy_wires $wired
puts "eco: wires of [llength $wired] nets removed, detailed routing from the guides"
detailed_route -output_drc $::env(ECO_OUT)/eco_drc.rpt \
  -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

puts "eco: after, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, on the parasitics of the old routes"
write_db $::env(ECO_OUT)/6_1_fill.odb
