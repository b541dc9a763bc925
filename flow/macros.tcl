set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# bank tiles along the south edge, bank 0 at the west
# In each tile the low half is mirrored (FN) and the high half is not (N),
# so both pin edges face the channel that holds the bank's registers.
set channel 18.0
set macros [get_cells -filter "ref_name == fakeram_256x128"]
if {[llength $macros] != 8} {
  error "macros: expected 8 fakeram_256x128, found [llength $macros]"
}

foreach macro $macros {
  set name [get_full_name $macro]
  if {![regexp {u_bank(\d)\.u_sram_(lo|hi)\.u_macro$} $name -> bank half]} {
    error "macros: $name is not a bank's u_sram_lo or u_sram_hi"
  }
  set master [[odb::dbBlock_findInst $block $name] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set tile_x [expr {$core_x + $bank * (2 * $width + $channel)}]
  if {$half eq "lo"} {
    place_macro -macro_name $name -location [list $tile_x $core_y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$tile_x + $width + $channel}] $core_y] \
      -orientation R0
  }
  [odb::dbBlock_findInst $block $name] setPlacementStatus FIRM
}
