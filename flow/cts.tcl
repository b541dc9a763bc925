set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# the net above a tree buffer's, or NULL at a gate or the port
proc net_above {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
    return NULL
  }
  return [[$driver findITerm A] getNet]
}

# register clock pins below a net, through tree buffers
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$inst findITerm A] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend found [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    }
  }
  return $found
}

# clock arrivals at the slow corner
# Each register's arrival and the mean are those that the port budgets
# are counted from (/opt/signoff/sdc.tcl), so the moves below aim at the
# same mean as the constraints.
# The clocks are propagated before wires are estimated, because
# estimate_parasitics leaves the nets of an ideal clock without wires.
# Estimated while ideal, gclk arrived at 102 ps at SS in place of 167 ps.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

proc arrivals {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict set times [sta::get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
  }
  dict set times mean [expr {[dict get $means slow] * 1e12}]
  foreach sram [get_cells -filter "ref_name == fakeram_256x128" *] {
    set pin [get_pins -of_objects $sram -filter "name == clk"]
    set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict set times [get_full_name $pin] [expr {[dict get $corners clk slow] * 1e12}]
  }
  return $times
}

proc statistics {times pins} {
  set values {}
  foreach pin $pins {
    lappend values [dict get $times $pin]
  }
  if {[llength $values] == 0} {
    error "cts: no clock arrival to measure"
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# Moves the input pin one tree buffer up at a time while done_cmd, given
# the arrivals, is false. A step that makes the pins of the branch no
# earlier on average is taken back, because above a long wire a step can
# add more wire delay than it saves.
proc move_up {pin done_cmd branch_pins} {
  set times [arrivals]
  set steps 0
  while {![{*}$done_cmd $times]} {
    set net [$pin getNet]
    set above [net_above $net]
    if {$above eq "NULL"} {
      break
    }
    set before [lindex [statistics $times $branch_pins] 1]
    $pin disconnect
    $pin connect $above
    set next [arrivals]
    if {[lindex [statistics $next $branch_pins] 1] >= $before} {
      $pin disconnect
      $pin connect $net
      set times [arrivals]
      break
    }
    set times $next
    incr steps
  }
  return [list $steps $times]
}

# macro clock mouths
# Each bank's mouth (cts_prepare.tcl) moves up the ungated tree until the
# macro clock arrives 40 ps before the mean of the bank's registers. The
# lead covers the hold time of the macro inputs.
proc macro_target {bank times} {
  set registers {}
  dict for {pin time} $times {
    if {[string match "u_bank$bank.*/CLK" $pin]} {
      lappend registers $pin
    }
  }
  return [expr {[lindex [statistics $times $registers] 1] - 40}]
}

proc macro_ready {bank pins times} {
  return [expr {[lindex [statistics $times $pins] 2] <= [macro_target $bank $times]}]
}

for {set bank 0} {$bank < 4} {incr bank} {
  set pins [list u_bank$bank.u_sram_lo.u_macro/clk u_bank$bank.u_sram_hi.u_macro/clk]
  set mouth [$block findInst clkbuf_sram_mouth_$bank]
  if {$mouth eq "NULL"} {
    error "cts: no clock mouth clkbuf_sram_mouth_$bank for the macros of bank $bank"
  }
  set input [$mouth findITerm A]
  lassign [move_up $input [list macro_ready $bank $pins] $pins] steps times
  puts [format "cts: bank %d macro clock %.1f ps, target %.1f ps, mouth on %s after %d steps" $bank \
    [lindex [statistics $times $pins] 2] [macro_target $bank $times] [[$input getNet] getName] $steps]
}

# port branches
# The free branch (issue queues, synchronizers, clock control) and the two
# write-back gates capture input ports. Each moves up the tree until its
# latest register leads the mean of all registers by 10 ps, or its
# earliest by 25 ps. Further ahead, the port registers would leave the
# port skew limit of 58.8 ps.
proc port_ready {pins times} {
  lassign [statistics $times $pins] earliest mean latest
  set all [dict get $times mean]
  return [expr {$latest <= $all - 10 || $earliest <= $all - 25}]
}

set free_net [$block findNet clk_regs]
if {$free_net eq "NULL" || [set free_root [net_driver $free_net]] eq "NULL"} {
  error "cts: no driven net clk_regs, whose driver is the free branch's root"
}
set branches [list [list "free branch" [$free_root findITerm A] [[$free_root findITerm Y] getNet]]]
foreach gate {u_wb.u_vwb_gate.u_icg u_wb.u_mdr_gate.u_icg} {
  set inst [$block findInst $gate]
  lappend branches [list $gate [$inst findITerm CLK] [[$inst findITerm GCLK] getNet]]
}
foreach branch $branches {
  lassign $branch label input output
  set pins [registers_below $output]
  lassign [move_up $input [list port_ready $pins] $pins] steps times
  lassign [statistics $times $pins] earliest mean latest
  puts [format "cts: %s %d registers %.1f to %.1f ps, mean of all registers %.1f ps, [[$input getInst] getName] on %s after %d steps" \
    $label [llength $pins] $earliest $latest [dict get $times mean] [[$input getNet] getName] $steps]
}

# tree buffers left without loads
set removed 0
set pruned 1
while {$pruned} {
  set pruned 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {[$inst findITerm A] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set pruned 1
  }
}
puts "cts: $removed tree buffers without loads removed"
global_connect

# Port budgets count from the mean clock arrival at the registers, which
# is known only now, so the constraints are read again before repair. The
# register nearest the mean is chosen as the budgets' reference when the
# constraints are read, so the wires are estimated first. Without them it
# chose a register 50 ps after the mean.
estimate_parasitics -placement
read_sdc $::env(APRICOT_SDC)
estimate_parasitics -placement

# The default limit of 20% of the instances stopped hold repair (RSZ-0060)
# once the hold multiplexers were gone, 9,000 instances fewer.
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
