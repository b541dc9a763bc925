source $::env(FLOW_DIR)/select_place.tcl

set block [ord::get_db_block]
set clk_chains 11

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# the clock port that a clock pin hangs from, through buffers and gates;
# a clock net has thousands of pins, so each net is traced once
proc clock_port {iterm} {
  set net [$iterm getNet]
  set key [$net getName]
  if {![info exists ::scan_clock_of($key)]} {
    set ::scan_clock_of($key) [trace_clock $net]
  }
  if {$::scan_clock_of($key) eq ""} {
    error "scan: no clock port reaches [[$iterm getInst] getName]"
  }
  return $::scan_clock_of($key)
}

proc trace_clock {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [lindex [signal_inputs $inst] 0]
    }
    set net [$clock_pin getNet]
  }
  return ""
}

# the register whose output reaches this data pin through buffers and inverters
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# registers by clock, with their places
set flops {clk {} ring_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    error "scan: [$inst getName] is clocked from $port"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}
set ::scan_domain {}
dict for {port entries} $flops {
  foreach entry $entries {
    dict set ::scan_domain [lindex $entry 0] $port
  }
}

# A synchronizer's first stage must not end a chain, since scan_out would
# then load it beside the second stage.
proc first_stage {inst} {
  set source [data_source [$inst findITerm D]]
  return [expr {$source ne "NULL" && [dict get $::scan_domain $source] ne [dict get $::scan_domain $inst]}]
}

# Serpentine through a band: east along its lower half, west along its
# upper half, so that both ends of the chain lie near the west edge.
proc serpentine {entries} {
  set entries [lsort -integer -index 2 $entries]
  set half [expr {[llength $entries] / 2}]
  set lower [lsort -integer -index 1 [lrange $entries 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
  set order {}
  foreach entry [concat $lower $upper] {
    lappend order [lindex $entry 0]
  }
  return $order
}

proc end_clear {chain} {
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![first_stage [lindex $chain $i]]} {
      return [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    }
  }
  error "scan: every register of a chain is a synchronizer first stage"
}

# chains 0 to 10: clk registers in bands of equal count, south to north
set clk_flops [lsort -integer -index 2 [dict get $flops clk]]
set total [llength $clk_flops]
set chains {}
for {set k 0} {$k < $clk_chains} {incr k} {
  set first [expr {$k * $total / $clk_chains}]
  set last [expr {($k + 1) * $total / $clk_chains - 1}]
  lappend chains [end_clear [serpentine [lrange $clk_flops $first $last]]]
}
# chain 11: the ring_clk registers
lappend chains [end_clear [serpentine [dict get $flops ring_clk]]]

# the net a port's pin reaches inside the block, past an input buffer
proc scan_in_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength [signal_inputs $inst]] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      return [[lindex $outputs 0] getNet]
    }
  }
  return $net
}

# The RTL ties scan_out low. The tie, or the port buffer's input, is
# moved to the chain's last QN.
proc drive_scan_out {bterm source k} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [llength [signal_inputs [$driver getInst]]] == 1} {
    set input [lindex [signal_inputs [$driver getInst]] 0]
    set old [$input getNet]
    $input disconnect
    $input connect $source
    remove_if_tie $old
    return
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    $driver disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$k]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  set source_inst [[driver_of $source] getInst]
  $buffer setLocation {*}[$source_inst getLocation]
  $buffer setPlacementStatus PLACED
}

proc remove_if_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set driver [driver_of $net]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    return
  }
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

proc output_net {inst k i} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] scan_${k}_$i]
  }
  return [$iterm getNet]
}

# scan_in[k] to scan_out[k], recorded for the shift simulation
# SDFH has only QN, so every stage inverts.
set record [open $::env(SCAN_CHAINS_FILE) w]
puts $record "# chain clock length, then its registers from scan_in to scan_out; every stage inverts"
set k 0
foreach chain $chains {
  set previous [scan_in_net [$block findBTerm "scan_in\[$k\]"]]
  set i 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst $k $i]
    incr i
  }
  drive_scan_out [$block findBTerm "scan_out\[$k\]"] $previous $k
  puts $record "chain $k [dict get $::scan_domain [lindex $chain 0]] [llength $chain]"
  foreach inst $chain {
    puts $record "  [string map {\\ {}} [$inst getName]]"
  }
  incr k
}
close $record

foreach chain $chains {
  lappend lengths [llength $chain]
}
puts "scan: 12 chains stitched, lengths $lengths"

# Buffers placed by global placement and here join the supply nets.
global_connect
