# SRAM clock pins off the tree
# The tree builder would give the eight macros a tree of their own, clocked
# well apart from the bank registers that drive them, and hold repair then
# buffers every macro input. The pins are taken off here and hung on the
# register tree once it is built (cts.tcl).
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
if {[llength $::sram_clock_pins] != 8} {
  error "cts_prepare: expected 8 SRAM clock pins, found [llength $::sram_clock_pins]"
}
puts "cts_prepare: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"


# channel mouths
# Registers in a bank channel are clocked from a buffer at the channel's
# north end, so that no clock net spans two channels or crosses a macro.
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
set mouth_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach clock_net {clk gclk} {
  set net [$block findNet $clock_net]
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
    set buffer [odb::dbInst_create $block $mouth_master "clkbuf_mouth_${clock_net}_$bank"]
    set mouth_net [odb::dbNet_create $block "${clock_net}_mouth_$bank"]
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
  }
}
