# No top signal over a tile
# The routed tile's abstract blocks M1 to M6, but one written before routing leaves M3 open,
# so M2, M3 and M5, which carry no tile pins, are blocked here as well. M7 is blocked after
# the power grid, so that pdngen still lays its M7 straps over the tiles.

set block [ord::get_db_block]
set tech [$block getTech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sdfec_tile"} continue
  set box [$inst getBBox]
  foreach layer {M2 M3 M5 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Clock band under the tiles
# With two SRAM rows its rows and taps go before placement. With them, global placement spread
# the two-row center's logic into the band, and legalization could not bring 1,000 cells back
# past the south SRAM row (DPL-0036, top run 11). The one-row center closes it after global
# placement (global_place.tcl). The clock tree step gives the band new rows for its own buffers.
source $::env(TOP_FLOW_DIR)/geometry.tcl
if {$::sdfec_sram_rows == 2} {
  sdfec_close_band
}
