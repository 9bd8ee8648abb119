# Tiles east and west of the center span, SRAM banks in one row inside it
source $::env(TOP_FLOW_DIR)/geometry.tcl
source flow/common/procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# SRAM row
# Bank pairs follow the plan's column order from west to east, bank 2b west
# of 2b + 1, so pairs 4 apart are neighbours.
set pair_order {0 4 2 6 1 5 3 7}
lassign [sdfec_master_size fakeregfile_128x64] sram_width sram_height
set center_x0 [dict get $geometry center_x0]
set center_x1 [dict get $geometry center_x1]
set count [expr {2 * [llength $pair_order]}]
set gap [expr {($center_x1 - $center_x0 - 2 * $::sdfec_lane_column - $count * $sram_width) / $count}]

set core_y0 $::sdfec_core_margin
set core_height [expr {$height - 2 * $::sdfec_core_margin}]
set row_y [sdfec_snap [expr {$core_y0 + ($core_height - $sram_height) / 2}] $::sdfec_track_grid]

# Pin centers go on M4 tracks, so each pin leaves straight west along M4.
set tech [ord::get_db_tech]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
proc track_shift {value tracks} {
  set offset [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $offset}]
  return [expr {($pitch - ($value - $offset) % $pitch) % $pitch}]
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set numbers [regexp -all -inline {\d+} [$inst getName]]
  if {![llength $numbers]} {
    utl::error FLW 804 "SRAM [$inst getName] has no bank number in its name"
  }
  dict set banks [lindex $numbers end] $inst
}

set slot 0
foreach pair $pair_order {
  foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    if {![dict exists $banks $bank]} {
      utl::error FLW 806 "no SRAM for bank $bank"
    }
    set inst [dict get $banks $bank]
    set x [expr {$center_x0 + $::sdfec_lane_column + $gap / 2 + $slot * ($sram_width + $gap)}]
    $inst setOrient $::sdfec_sram_orientation
    $inst setLocation [sdfec_dbu $x] [sdfec_dbu $row_y]
    lassign [center_of [$inst findITerm {rdata_out[0]}]] pin_x pin_y
    set x_dbu [expr {[sdfec_dbu $x] + [track_shift $pin_x $m5_tracks]}]
    set y_dbu [expr {[sdfec_dbu $row_y] + [track_shift $pin_y $m4_tracks]}]
    place_macro -macro_name [$inst getName] -location [list [expr {$x_dbu / double($dbu)}] [expr {$y_dbu / double($dbu)}]] \
      -orientation $::sdfec_sram_orientation -exact
    incr slot
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
