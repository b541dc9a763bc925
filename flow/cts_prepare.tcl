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

