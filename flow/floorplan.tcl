set block [ord::get_db_block]

# datapath clock gate beside the clock pin
# It is held on a site just inside the end cap of the row level with the
# pin, so that the ungated trunk stays short. The macro placer refuses
# fixed cells, so this follows it.
set gates [get_cells -filter "ref_name =~ ICG*"]
if {[llength $gates] != 1} {
  error "floorplan: expected one root clock gate, found [llength $gates]"
}
set gate [odb::dbBlock_findInst $block [get_full_name $gates]]
set clk_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clk_y [[lindex [$clk_pin getBoxes] 0] yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$clk_y >= [$box yMin] && $clk_y < [$box yMax]} {
    $gate setOrient [$row getOrient]
    $gate setLocation [expr {[$box xMin] + 4 * [$row getSpacing]}] [$box yMin]
    $gate setPlacementStatus FIRM
  }
}
if {[$gate getPlacementStatus] ne "FIRM"} {
  error "floorplan: no row level with the clk pin for [$gate getName]"
}
