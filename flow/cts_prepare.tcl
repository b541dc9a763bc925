set block [ord::get_db_block]
set mouth_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# macro clock mouths
# Each bank's two macros hang from a buffer of their own on the ungated
# datapath clock, between their clock pins. The nearest bank register is
# mostly a write-data register below its bank's gate, and a macro clocked
# from its branch would see an edge only in write cycles. cts.tcl moves
# each mouth up the tree once the tree is built.
set root_net [$block findNet gclk]
for {set bank 0} {$bank < 4} {incr bank} {
  set pins {}
  set sum_x 0
  set sum_y 0
  foreach half {lo hi} {
    set sram [$block findInst "u_bank$bank.u_sram_$half.u_macro"]
    if {$sram eq "NULL"} {
      error "cts_prepare: no macro u_bank$bank.u_sram_$half.u_macro"
    }
    set pin [$sram findITerm clk]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "gclk"} {
      error "cts_prepare: the clock pin of [$sram getName] is not on gclk"
    }
    set box [$pin getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pins $pin
  }
  set buffer [odb::dbInst_create $block $mouth_master "clkbuf_sram_mouth_$bank"]
  set mouth_net [odb::dbNet_create $block "gclk_sram_mouth_$bank"]
  $mouth_net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $mouth_net
  foreach pin $pins {
    $pin disconnect
    $pin connect $mouth_net
  }
  $buffer setLocation [expr {$sum_x / 2}] [expr {$sum_y / 2}]
  $buffer setPlacementStatus PLACED
  puts "cts_prepare: macros of bank $bank on [$mouth_net getName]"
}

# channel mouths
# Registers in a bank channel are clocked from a buffer at the channel's
# north end, so that no clock net spans two channels or crosses a macro.
# This holds for the port clock and for the output of every clock gate.
set mouth_y 0
set channels {}
for {set bank 0} {$bank < 4} {incr bank} {
  set lo [[$block findInst "u_bank$bank.u_sram_lo.u_macro"] getBBox]
  set hi [[$block findInst "u_bank$bank.u_sram_hi.u_macro"] getBBox]
  set mouth_y [expr {max($mouth_y, [$lo yMax], [$hi yMax])}]
  lappend channels [list $bank [$lo xMax] [$hi xMin]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]

set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend gate_nets [$output getNet]
  }
}
if {[llength $gate_nets] != 25} {
  error "cts_prepare: expected 25 clock gate outputs, found [llength $gate_nets]"
}
set clock_nets [concat [list [$block findNet clk]] $gate_nets]

set mouths 0
foreach net $clock_nets {
  foreach channel $channels {
    lassign $channel bank x_min x_max
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= $x_min && $x < $x_max && $y < $mouth_y} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block $mouth_master "clkbuf_mouth_[$net getName]_$bank"]
    set mouth_net [odb::dbNet_create $block "[$net getName]_mouth_$bank"]
    $mouth_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $mouth_net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $mouth_net
    }
    $buffer setLocation [expr {($x_min + $x_max) / 2}] [expr {$mouth_y + 2 * $row_height}]
    $buffer setPlacementStatus PLACED
    puts "cts_prepare: [llength $sinks] registers of channel $bank on [$mouth_net getName]"
    incr mouths
  }
}
puts "cts_prepare: $mouths channel mouths"
