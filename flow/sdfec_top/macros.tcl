# Tiles east and west of the center span, SRAM banks in one or two rows inside it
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

# SRAM rows
# Bank pairs follow the plan's column order from west to east, so pairs 4
# apart are neighbours. With two rows, column b holds bank 2b against the
# north edge and 2b + 1 against the south edge, and the band between them
# carries the lanes and rotators. One row holds bank 2b west of 2b + 1.
set pair_order {0 4 2 6 1 5 3 7}
lassign [sdfec_master_size fakeregfile_128x64] sram_width sram_height
set center_x0 [dict get $geometry center_x0]
set center_x1 [dict get $geometry center_x1]
set columns [expr {16 / $::sdfec_sram_rows}]
set gap [expr {($center_x1 - $center_x0 - 2 * $::sdfec_lane_column - $columns * $sram_width) / $columns}]

set core_y0 $::sdfec_core_margin
set core_y1 [expr {$height - $::sdfec_core_margin}]
set halo_y $::env(MACRO_ROWS_HALO_Y)
if {$::sdfec_sram_rows == 1} {
  set row_y [list [sdfec_snap [expr {$core_y0 + ($core_y1 - $core_y0 - $sram_height) / 2}] $::sdfec_track_grid]]
} else {
  set north_y [expr {floor(($core_y1 - $halo_y - $sram_height) / $::sdfec_track_grid + 1e-9) * $::sdfec_track_grid}]
  set row_y [list $north_y [sdfec_snap [expr {$core_y0 + $halo_y}] $::sdfec_track_grid]]
}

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

# slots as {column row bank}
set slots {}
set column 0
foreach pair $pair_order {
  set even [expr {2 * $pair}]
  if {$::sdfec_sram_rows == 2} {
    lappend slots [list $column 0 $even] [list $column 1 [expr {$even + 1}]]
    incr column
  } else {
    lappend slots [list $column 0 $even] [list [expr {$column + 1}] 0 [expr {$even + 1}]]
    incr column 2
  }
}

foreach slot $slots {
  lassign $slot column row bank
  if {![dict exists $banks $bank]} {
    utl::error FLW 806 "no SRAM for bank $bank"
  }
  set inst [dict get $banks $bank]
  set x [expr {$center_x0 + $::sdfec_lane_column + $gap / 2 + $column * ($sram_width + $gap)}]
  set y [lindex $row_y $row]
  $inst setOrient $::sdfec_sram_orientation
  $inst setLocation [sdfec_dbu $x] [sdfec_dbu $y]
  lassign [center_of [$inst findITerm {rdata_out[0]}]] pin_x pin_y
  set x_dbu [expr {[sdfec_dbu $x] + [track_shift $pin_x $m5_tracks]}]
  set y_dbu [expr {[sdfec_dbu $y] + [track_shift $pin_y $m4_tracks]}]
  place_macro -macro_name [$inst getName] -location [list [expr {$x_dbu / double($dbu)}] [expr {$y_dbu / double($dbu)}]] \
    -orientation $::sdfec_sram_orientation -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
