# Deliberate test bug: the core loses its top 20 rows, so the same cells fill a smaller core
read_db $::env(IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] >= [$core yMax] - 20 * $row_height} {
    odb::dbRow_destroy $row
  }
}
set smaller [odb::Rect]
$smaller init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 20 * $row_height}]
$block setCoreArea $smaller
write_db $::env(OUT)
