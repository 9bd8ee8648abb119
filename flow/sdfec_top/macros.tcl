# Tiles east and west of the center span, SRAM banks in 2 rows of 8 inside it
source $::env(TOP_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set geometry [sdfec_saved_geometry]
set height [dict get $geometry height]

# tiles
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sdfec_tile"} continue
  if {![regexp {u_tile_([ew][0-3])$} [$inst getName] -> position]} {
    utl::error FLW 803 "tile [$inst getName] has no position in its name"
  }
  lassign [dict get $geometry tile $position] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# SRAM columns
# Column b holds banks 2b (north row) and 2b + 1 (south row). Pins face west,
# so each column keeps its gap on the west side for the pin escape.
lassign [sdfec_master_size fakeregfile_128x64] sram_width sram_height
set column_order {0 4 2 6 1 5 3 7}
set center_x0 [dict get $geometry center_x0]
set center_x1 [dict get $geometry center_x1]
set gap [expr {($center_x1 - $center_x0 - 2 * $::sdfec_lane_column - 8 * $sram_width) / 8.0}]
set free [expr {$height - 2 * $sram_height - $::sdfec_sram_row_gap}]
set south_y [sdfec_snap [expr {$free * (1 - $::sdfec_feeder_share)}] $::sdfec_track_grid]
set north_y [sdfec_snap [expr {$south_y + $sram_height + $::sdfec_sram_row_gap}] $::sdfec_track_grid]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {![llength $numbers]} {
    utl::error FLW 804 "SRAM [$inst getName] has no bank number in its name"
  }
  set bank [lindex $numbers end]
  set slot [lsearch $column_order [expr {$bank / 2}]]
  set x [sdfec_snap [expr {$center_x0 + $::sdfec_lane_column + $gap + $slot * ($sram_width + $gap)}] $::sdfec_site_width]
  set y [expr {$bank % 2 ? $south_y : $north_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
