# Tile outline: the height holds the read lanes' M4 tracks, the width gives the planned utilization
source flow/common/procs.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Read lanes per edge and bits per lane
set lanes 0
set lane_bits 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match {inner_rd_valid*} $name]} {
    incr lanes
  }
  if {[string match {inner_rd_*} $name]} {
    incr lane_bits
  }
}
set lane_bits [expr {$lane_bits / $lanes}]

# Height
# Bit i of lane m sits on M4 track first + 4 (lanes i + m), with half a micron above the last one.
# The strip's aspect sets a taller tile, and the tracks above the lanes stay free for the router.
set m4_pitch [expr {double([[$tech findLayer M4] getPitchY]) / $dbu}]
set last_track [expr {$::env(PIN_FIRST_TRACK) + 4 * ($lanes * ($lane_bits - 1) + $lanes - 1)}]
set rows [expr {int(ceil(($last_track * $m4_pitch + 0.5) / $row_height))}]
set rows [expr {max($rows, int(floor($::env(TILE_HEIGHT) / $row_height + 1e-9)))}]
set die_height [expr {$rows * $row_height}]
set core_height [expr {($rows - 2) * $row_height}]

# Cell area as placed, every flop counted as its scan twin
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Width
set core_sites [expr {int(ceil($area / ($::env(FLOORPLAN_UTILIZATION) / 100.0) / $core_height / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set edge [expr {$::env(CORE_EDGE_SITES) * $site_width}]
set die_width [expr {$core_width + 2 * $edge}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $edge $row_height [expr {$edge + $core_width}] \
  [expr {$row_height + $core_height}]]
puts [format "Tile %.3f x %.3f um for %.1f um2 of cells at %s%%, %d lanes of %d bits up to %.1f um" \
  $die_width $die_height $area $::env(FLOORPLAN_UTILIZATION) $lanes $lane_bits [expr {$last_track * $m4_pitch}]]
