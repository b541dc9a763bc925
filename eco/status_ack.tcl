# The status acknowledge of the ring side is set, not cleared, by a ring
# reset (eco/status_ack.patch). Its next state changes from
# ~ring_rst_q & status_sync to ring_rst_q | status_sync. Both inverted
# inputs exist in the routed database: the buffered QN of ring_rst_q, which
# the old AND gate already reads, and the QN of the synchronizer's second
# stage, which the inverter that makes status_sync reads. The AND gate
# becomes a NAND gate of the same footprint on those two nets, as the
# synthesis of the patched RTL has it. No cell is added, removed or moved,
# so the fill stays as it is.
# As in the repair passes, the nets whose pins change are routed globally
# again and the whole detailed route is made again from the guides, since
# routing among the kept wires stopped on pins without access points in
# this design (runs/eco-04.rst).
source $::env(FLOW_HOME)/scripts/load.tcl
source $::env(FLOW_HOME)/scripts/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/eco_route.tcl
read_db $::env(ECO_ODB)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

proc require {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "status_ack: $message"
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

# register, next-state gate and synchronizer output
set register [$block findInst u_ring.status_ack]
require {$register ne "NULL"} "no instance u_ring.status_ack"
set next_state [[$register findITerm D] getNet]
set gate [net_driver $next_state]
require {$gate ne "NULL" && [string match AND2x2_* [master_name $gate]]} \
  "u_ring.status_ack/D is not driven by an AND2x2 gate"
require {[llength [$next_state getITerms]] == 2} "[$next_state getName] has loads other than u_ring.status_ack"
set synchronizer [$block findInst u_ring.u_sync_status_req.q]
require {$synchronizer ne "NULL"} "no instance u_ring.u_sync_status_req.q"
set sync_low [[$synchronizer findITerm QN] getNet]

# the gate input that carries status_sync, from an inverter of sync_low
set sync_pin ""
foreach pin {A B} {
  set net [[$gate findITerm $pin] getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match INVx* [master_name $driver]] &&
      [[$driver findITerm A] getNet] eq $sync_low} {
    set sync_pin $pin
    set sync_high $net
  }
}
require {$sync_pin ne ""} "no input of [$gate getName] is the inverse of [$sync_low getName]"
set reset_pin [expr {$sync_pin eq "A" ? "B" : "A"}]
set reset_low [[$gate findITerm $reset_pin] getNet]

set nand [[ord::get_db] findMaster NAND2x1_ASAP7_75t_R]
require {[$nand getWidth] == [[$gate getMaster] getWidth]} "NAND2x1 and [master_name $gate] differ in width"

puts "status_ack: [$gate getName] ([master_name $gate]) reads [$reset_low getName] on $reset_pin and\
  [$sync_high getName] on $sync_pin"

# the change
set before [eco_snapshot $block]
global_route -start_incremental
$gate swapMaster $nand
set sync_iterm [$gate findITerm $sync_pin]
$sync_iterm disconnect
$sync_iterm connect $sync_low
puts "status_ack: [$gate getName] is now [master_name $gate] on [$reset_low getName] and [$sync_low getName]"

# eco_finish routes the nets of changed cells globally again; the net that
# lost its load is added to them
set touched [list $next_state $reset_low $sync_low $sync_high]
eco_finish $block $before $::env(ECO_OUT) [list $sync_high]

foreach net $touched {
  require {[$net getWire] ne "NULL"} "[$net getName] has no wire after detailed routing"
}
