# head select registers at the centre of their loads
# The RTL keeps four copies of u_vec.head_sel_q, one for each vop bus, but
# synthesis merges them into one register that selects between two
# collector entries on every bit of vop_src0 to vop_src2 and vop_ctl. The placer left the register beside its own input logic, up to 70 um
# from the selects, and the output paths from it missed their budget by
# 22.7 ps in route-03. The register, and any buffer or inverter between it
# and the selects, is moved to the centre of the selects before repair
# builds the fan-out tree.
set block [ord::get_db_block]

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

set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_vec.head_sel_q*} [$inst getName]]} {
    continue
  }
  set output NULL
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set output $pin
    }
  }
  if {$output eq "NULL"} {
    error "select_place: [$inst getName] drives nothing"
  }
  lassign [select_loads [$output getNet] 2] loads stages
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
if {$moved == 0} {
  error "select_place: no head select register found"
}
