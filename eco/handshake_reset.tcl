# Both crossing handshakes stay in step across a reset of either side
# (eco/handshake_reset.patch).
#
# The ring side of both stays in reset one ring_clk edge longer than the
# other ring registers. The routed database has the inverse of ring_rst_q
# on one buffered net, which ends on one gate input in the next-state logic
# of every ring register with a reset. Those inputs force the register's
# reset value when low. For the 19 registers of the two handshakes
# (status_ack, MROWS, VOPS, pending_q, cfg_req) they move to a new net, the
# AND of that net and the inverse of a new register ring_rst_qq, so that
# the reset term becomes ring_rst_q | ring_rst_qq. The new register is a
# scan flop on ring_rst_q's clock leaf, stitched into chain 11 right after
# ring_rst_q. Three cells are added (inverter, register, AND gate) and
# nothing is moved or removed.
#
# The core's configuration acknowledge loses its reset. Its next state is
# an AND of the core reset's inverse and the synchronized request, and the
# reset input moves to the request's net, so the gate passes the request
# alone.
#
# As in the status ECO, the whole detailed route is then made again from the
# guides (flow/eco_route.tcl).
source $::env(FLOW_HOME)/scripts/load.tcl
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/eco_route.tcl
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set db [ord::get_db]

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "handshake_reset: $message"
  }
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc inputs_of {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# reset register and the buffered inverse of ring_rst_q
set reset_register [$block findInst u_ring.ring_rst_q]
check {$reset_register ne "NULL"} "no instance u_ring.ring_rst_q"
set reset_qn [[$reset_register findITerm QN] getNet]
set reset_low NULL
foreach iterm [$reset_qn getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
    check {$reset_low eq "NULL"} "[$reset_qn getName] feeds more than one buffer"
    set reset_low [output_of $inst]
  }
}
check {$reset_low ne "NULL"} "[$reset_qn getName] feeds no buffer"

# The reset input of each handshake register: the one input on reset_low
# among the cells that feed only that register, up to three levels back
# from its D pin.
set registers [list u_ring.status_ack u_ring.pending_q u_ring.cfg_req]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend registers "u_ring.mrows_q\\\[$bit\\\]" "u_ring.vops_q\\\[$bit\\\]"
}
set reset_pins {}
foreach name $registers {
  set register [$block findInst $name]
  check {$register ne "NULL"} "no instance $name"
  set found {}
  set frontier [list [[$register findITerm D] getNet]]
  for {set level 0} {$level < 3 && [llength $frontier]} {incr level} {
    set next {}
    foreach net $frontier {
      if {[llength [$net getITerms]] != 2} {
        continue
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || [[$driver getMaster] isSequential]} {
        continue
      }
      foreach iterm [inputs_of $driver] {
        if {[$iterm getNet] eq $reset_low} {
          lappend found $iterm
        } else {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  check {[llength $found] == 1} "$name has [llength $found] reset inputs on [$reset_low getName]"
  lappend reset_pins [lindex $found 0]
}
set kept [expr {[llength [$reset_low getITerms]] - 1 - [llength $reset_pins]}]
puts "handshake_reset: [$reset_low getName] drives [llength $reset_pins] handshake reset inputs and $kept others"
check {$kept == 4} "[$reset_low getName] has $kept loads besides the handshakes, 4 expected (AGE_LIMIT, CLK_ON)"

# the chain link that the new register takes over
set chain_next NULL
foreach iterm [$reset_qn getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
    set chain_next $iterm
  }
}
check {$chain_next ne "NULL"} "ring_rst_q shifts into no register"
set chain_next_name [[$chain_next getInst] getName]

foreach net {u_ring.ring_rst_q_high u_ring.ring_rst_qq_low u_ring.handshake_rst_low} {
  check {[$block findNet $net] eq "NULL"} "net $net exists already"
}

# core side: the acknowledge's next-state gate and its reset input
set acknowledge [$block findInst u_sync.cfg_ack]
check {$acknowledge ne "NULL"} "no instance u_sync.cfg_ack"
set acknowledge_next [[$acknowledge findITerm D] getNet]
check {[llength [$acknowledge_next getITerms]] == 2} "[$acknowledge_next getName] has loads other than u_sync.cfg_ack"
set acknowledge_gate NULL
foreach iterm [$acknowledge_next getITerms] {
  if {[$iterm isOutputSignal]} {
    set acknowledge_gate [$iterm getInst]
  }
}
check {$acknowledge_gate ne "NULL" && [string match AND2x* [[$acknowledge_gate getMaster] getName]]} \
  "u_sync.cfg_ack/D is not driven by an AND2 gate"
set request_sync [$block findInst u_sync.u_sync_cfg_req.q]
check {$request_sync ne "NULL"} "no instance u_sync.u_sync_cfg_req.q"
set request_low [[$request_sync findITerm QN] getNet]
set request_high NULL
set core_reset_pin NULL
foreach iterm [inputs_of $acknowledge_gate] {
  set driver NULL
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver ne "NULL" && [string match INVx* [[$driver getMaster] getName]] &&
      [[$driver findITerm A] getNet] eq $request_low} {
    set request_high [$iterm getNet]
  } else {
    set core_reset_pin $iterm
  }
}
check {$request_high ne "NULL" && $core_reset_pin ne "NULL"} \
  "[$acknowledge_gate getName] does not read the synchronized request and one other input"
set core_reset_low [$core_reset_pin getNet]
puts "handshake_reset: [$acknowledge_gate getName] reads [$core_reset_low getName] and [$request_high getName]"

remove_fillers
set before [eco_snapshot $block]
global_route -start_incremental

# new cells
set reset_location [$reset_register getLocation]
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] u_ring.ring_rst_q_inv]
set delayed [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] u_ring.ring_rst_qq]
set gate [odb::dbInst_create $block [$db findMaster AND2x4_ASAP7_75t_R] u_ring.handshake_rst_and]

set reset_high [odb::dbNet_create $block u_ring.ring_rst_q_high]
set delayed_low [odb::dbNet_create $block u_ring.ring_rst_qq_low]
set handshake_low [odb::dbNet_create $block u_ring.handshake_rst_low]
foreach net [list $reset_high $delayed_low $handshake_low] {
  $net setSigType SIGNAL
}

[$inverter findITerm A] connect $reset_qn
[$inverter findITerm Y] connect $reset_high
[$delayed findITerm CLK] connect [[$reset_register findITerm CLK] getNet]
[$delayed findITerm SE] connect [[$reset_register findITerm SE] getNet]
[$delayed findITerm D] connect $reset_high
[$delayed findITerm SI] connect $reset_qn
[$delayed findITerm QN] connect $delayed_low
$chain_next disconnect
$chain_next connect $delayed_low
[$gate findITerm A] connect $reset_low
[$gate findITerm B] connect $delayed_low
[$gate findITerm Y] connect $handshake_low
foreach iterm $reset_pins {
  $iterm disconnect
  $iterm connect $handshake_low
}
$core_reset_pin disconnect
$core_reset_pin connect $request_high

# places: the register and inverter beside ring_rst_q, the gate at the
# centre of the inputs it drives
lassign $reset_location reset_x reset_y
$delayed setLocation [expr {$reset_x + 2000}] $reset_y
$inverter setLocation [expr {$reset_x + 3600}] $reset_y
set sum_x 0
set sum_y 0
foreach iterm $reset_pins {
  lassign [[$iterm getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
$gate setLocation [expr {$sum_x / [llength $reset_pins]}] [expr {$sum_y / [llength $reset_pins]}]
foreach inst [list $inverter $delayed $gate] {
  $inst setPlacementStatus PLACED
}
global_connect
puts "handshake_reset: u_ring.ring_rst_qq shifts from ring_rst_q into $chain_next_name;\
  [llength $reset_pins] reset inputs moved to u_ring.handshake_rst_low"

# eco_finish routes the nets of new cells again; the nets of the moved
# core reset input are added to them
eco_finish $block $before $::env(ECO_OUT) [list $core_reset_low $request_high]

foreach inst [list $inverter $delayed $gate] {
  lassign [$inst getLocation] x y
  puts "handshake_reset: [$inst getName] ([[$inst getMaster] getName]) at [format %.3f [expr {$x / 1000.0}]] [format %.3f [expr {$y / 1000.0}]] um"
}
foreach net [list $reset_qn $reset_low $reset_high $delayed_low $handshake_low $core_reset_low $request_high] {
  check {[$net getWire] ne "NULL"} "[$net getName] has no wire after detailed routing"
}

# the chain record with the new register after ring_rst_q
set record [open $::env(ECO_CHAINS)]
set lines [split [string trimright [read $record] \n] \n]
close $record
set out {}
set chain {}
set inserted 0
foreach line $lines {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock length] && $chain == 11} {
    set line "chain 11 $clock [expr {$length + 1}]"
  }
  lappend out $line
  if {$chain == 11 && [string trim $line] eq "u_ring.ring_rst_q"} {
    lappend out "  u_ring.ring_rst_qq"
    incr inserted
  }
}
check {$inserted == 1} "u_ring.ring_rst_q is listed $inserted times in chain 11 of $::env(ECO_CHAINS)"
set record [open $::env(ECO_CHAINS_OUT) w]
puts $record [join $out \n]
close $record
