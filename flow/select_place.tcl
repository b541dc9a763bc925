# head select registers at the centre of their loads
# The RTL keeps four copies of u_vec.head_sel_q, one for each vop bus, but
# synthesis merges them into one register that selects between two
# collector entries on every bit of vop_src0 to vop_src2 and vop_ctl. The placer left the register beside its own input logic, up to 70 um
# from the selects, and the output paths from it missed their budget by
# 22.7 ps in route-03. The register, and any buffer or inverter between it
# and the selects, is moved to the centre of the selects before repair
# builds the fan-out tree.
# The half select u_stage_a.rd_half_q (u_stage_b.rd_half_q) picks one of
# the two head rows on every bit of mop_a (mop_b). With the head rows
# beside their pins on the east edge (flow/collectors.tcl), the placer
# left both registers at x = 75 um beside the row counters, and at the
# clock tree stage the mop outputs had 0.6 ps of setup slack, 225 ps of it
# in the select's fan-out over 160 um (rel-1.3b). They are moved in the
# same way.
# Each register is found from the ports, as the one register in the
# input cone of the first 16 bits of each bus, not by its name. Synthesis
# names it after whichever of the merged registers it keeps, and the
# placer's repair renames the nets between it and the selects.
set block [ord::get_db_block]

proc registers_behind {net depth} {
  set registers {}
  set nets [list $net]
  set seen {}
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          lappend registers $inst
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $registers
}

proc select_loads {net depth} {
  set loads {}
  set stages {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output NULL
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output $pin
      }
    }
    if {$depth > 0 && [llength [$inst getITerms]] <= 4 && $output ne "NULL" && [$output getNet] ne "NULL"
        && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend stages $inst
      lassign [select_loads [$output getNet] [expr {$depth - 1}]] more_loads more_stages
      lappend loads {*}$more_loads
      lappend stages {*}$more_stages
    } else {
      lappend loads $inst
    }
  }
  return [list $loads $stages]
}

set registers {}
foreach bus {vop_src0 vop_src1 vop_src2 vop_ctl mop_a mop_b} {
  set common {}
  for {set bit 0} {$bit < 16} {incr bit} {
    set port [$block findBTerm "$bus\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "select_place: no port $bus\[$bit\]"
    }
    set behind [registers_behind [$port getNet] 12]
    set common [expr {$bit == 0 ? $behind : [lmap inst $common {expr {$inst in $behind ? $inst : [continue]}}]}]
  }
  if {[llength $common] != 1} {
    error "select_place: [llength $common] registers common to the first bits of $bus"
  }
  if {[lindex $common 0] ni $registers} {
    lappend registers [lindex $common 0]
  }
}

set moved 0
foreach inst $registers {
  set output NULL
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set output $pin
    }
  }
  if {$output eq "NULL"} {
    error "select_place: [$inst getName] drives nothing"
  }
  lassign [select_loads [$output getNet] 6] loads stages
  if {[llength $loads] < 16} {
    error "select_place: [$inst getName] has only [llength $loads] loads"
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  lassign [$inst getLocation] old_x old_y
  foreach cell [concat [list $inst] $stages] {
    $cell setLocation $x $y
  }
  puts [format "select_place: %s from (%.1f, %.1f) to (%.1f, %.1f), %d loads" [$inst getName] \
    [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [llength $loads]]
  incr moved
}
