# Placement and routing of a repair on the routed database.
# eco_snapshot before the repair; eco_finish after it, in a session whose
# global routing was made incremental before the repair began.
# (flow/eco.tcl holds the same steps inline; it takes this file when it
# next changes, since a change to it redoes the first repair pass.)

# instance name -> {location master}
proc eco_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

proc eco_unchanged {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name] &&
                [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# at its old location with its old master, or with a master of the same
# size (a threshold-voltage swap, whose pins are those of the old one)
proc eco_in_place {before inst} {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    return 0
  }
  lassign [dict get $before $name] location old
  set master [$inst getMaster]
  set old [[ord::get_db] findMaster $old]
  return [expr {$location eq [$inst getLocation] && [$old getWidth] == [$master getWidth] &&
                [$old getHeight] == [$master getHeight]}]
}

proc eco_destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Legalizes new and resized cells among the untouched ones, routes the
# nets of changed cells globally again, makes the detailed route again
# from the guides, fills and writes $out/6_1_fill.odb. extra_nets are
# nets changed without a changed cell (moved clock leaves); they are
# routed globally again too.
proc eco_finish {block before out {extra_nets {}}} {
  # unchanged cells stay put
  # In eco-02 the legalizer moved hundreds of untouched cells to make
  # room, and the router could not clear their kept wires (3,763 markers).
  # Only new and resized cells move, and they keep one site clear on each
  # side: in eco-03 a new cell beside u_vec.data_q[591] left its scan
  # enable pin without an access point (DRT-1231). A threshold-voltage
  # swap keeps its site and needs no room.
  set new_cells 0
  foreach inst [$block getInsts] {
    if {![eco_in_place $before $inst]} {
      dpl::set_padding_inst $inst 1 1
      incr new_cells
    }
  }
  puts "eco: $new_cells new or resized cells to place"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_in_place $before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set changed {}
  foreach inst [$block getInsts] {
    if {![eco_unchanged $before $inst]} {
      lappend changed $inst
    }
  }
  if {![llength $changed] && ![llength $extra_nets]} {
    # nothing to repair: the routed database is handed on as it is
    puts "eco: nothing changed, no routing"
    filler_placement $::env(FILL_CELLS)
    write_db $out/6_1_fill.odb
    return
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
  eco_destroy_wires [concat [dict values $touched] $extra_nets]
  puts "eco: [llength $changed] cells changed, [dict size $touched] nets routed globally again"
  global_route -end_incremental

  # Detailed routing starts again from the guides, with every wire
  # removed. Routing the changed nets alone among the kept wires failed
  # three ways (runs/eco-04.rst): the kept wires beside new cells left
  # pins without access points (DRT-1231); the router's pin access, run
  # with the kept wires in place, left pins far from any change without
  # one; and with the access points stored in the database
  # (-no_pin_access) it stopped on the new cells, which have none.
  # Without wires, pin access is that of the first detailed route.
  set wired {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      lappend wired $net
    }
  }
  eco_destroy_wires $wired
  puts "eco: wires of [llength $wired] nets removed, detailed routing from the guides"
  detailed_route -output_drc $out/eco_drc.rpt \
    -droute_end_iter 64 -drc_report_iter_step 5 -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $out/6_1_fill.odb
}
