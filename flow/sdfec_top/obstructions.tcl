# No top signal over a tile
# The tile's abstract already blocks M1 to M6. M7 is blocked here, after the
# power grid, so that pdngen still lays its M7 straps over the tiles.

set block [ord::get_db_block]
set m7 [[$block getTech] findLayer M7]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sdfec_tile"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
