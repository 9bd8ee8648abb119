# Strip geometry of sdfec_top, derived from the die and the macro masters

# planned sizes (um)
set ::sdfec_channel 4.0
set ::sdfec_clock_band 4.0
set ::sdfec_end_margin 2.0
set ::sdfec_lane_column 6.0
set ::sdfec_sram_gap_min 3.0
set ::sdfec_logic_util 0.52

# SRAM rows
# The SRAMs stay upright (R0), pins west, so that their M4 pins are reached
# along M4. Turned R90, the pins next to the ends of the SRAM's M4 supply bars
# have no legal access. TOP_SRAM_ROWS 1 gives the older one-row center.
set ::sdfec_sram_rows [expr {[info exists ::env(TOP_SRAM_ROWS)] ? $::env(TOP_SRAM_ROWS) : 2}]
set ::sdfec_sram_orientation R0

# Macro origins sit on this grid: it holds whole M4 (48 nm) and M6 (64 nm)
# tracks, so tile and SRAM pins land on the top's tracks.
set ::sdfec_track_grid 0.192
set ::sdfec_site_width 0.054
set ::sdfec_row_height 0.270
# one row of margin keeps the outer rails inside the die
set ::sdfec_core_margin 0.270

# M5 straps of the top: VDD at the offset, VSS one spacing further, each pitch
set ::sdfec_m5_offset 0.300
set ::sdfec_m5_pitch 4.320
set ::sdfec_m5_pair 0.312

proc sdfec_snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc sdfec_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc sdfec_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 801 "master $name is not loaded"
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Tile positions 0 to 3 on each side, with the center span between them.
# The result holds die width and height, the center's x extent, and for
# every tile position and side its origin and orientation.
proc sdfec_geometry {center_width} {
  lassign [sdfec_master_size sdfec_tile] tile_width tile_height
  # whole rows below the tiles, and the tiles on the track grid
  set band_rows [sdfec_snap [expr {$::sdfec_clock_band - $::sdfec_core_margin}] $::sdfec_row_height]
  set band [sdfec_snap [expr {$::sdfec_core_margin + $band_rows}] $::sdfec_track_grid]
  set core_top [expr {$::sdfec_core_margin + [sdfec_snap [expr {$band + $tile_height - $::sdfec_core_margin}] $::sdfec_row_height]}]
  set height [expr {$core_top + $::sdfec_core_margin}]
  set side [expr {$::sdfec_end_margin + 4 * ($tile_width + $::sdfec_channel + $::sdfec_site_width)}]
  set center_x0 [sdfec_snap $side $::sdfec_site_width]
  set center_x1 [sdfec_snap [expr {$center_x0 + $center_width}] $::sdfec_site_width]
  set width [sdfec_snap [expr {$center_x1 + $side}] $::sdfec_site_width]

  set geometry [dict create width $width height $height band $band \
    center_x0 $center_x0 center_x1 $center_x1 tile_width $tile_width tile_height $tile_height]
  set east_x [sdfec_snap [expr {$center_x1 + $::sdfec_channel}] $::sdfec_site_width]
  set west_end [expr {$center_x0 - $::sdfec_channel}]
  for {set position 0} {$position < 4} {incr position} {
    set west_x [expr {floor(($west_end - $tile_width) / $::sdfec_site_width + 1e-9) * $::sdfec_site_width}]
    dict set geometry tile e$position [list $east_x $band R0]
    dict set geometry tile w$position [list $west_x $band MY]
    set east_x [sdfec_snap [expr {$east_x + $tile_width + $::sdfec_channel}] $::sdfec_site_width]
    set west_end [expr {$west_x - $::sdfec_channel}]
  }
  return $geometry
}

# The plan of a die that die.tcl has sized, from the center width it recorded
proc sdfec_saved_geometry {} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] sdfec_center_width]
  if {$property eq "NULL"} {
    utl::error FLW 802 "the block has no recorded center width"
  }
  return [sdfec_geometry [$property getValue]]
}


# Band rows under the tiles and channels: cut out, with their taps, after
# global placement, and put back with new taps before the clock tree.
proc sdfec_band_spans {} {
  set geometry [sdfec_saved_geometry]
  lassign [dict get $geometry tile w3] west_x
  lassign [dict get $geometry tile e3] east_x
  return [list [sdfec_dbu $west_x] [sdfec_dbu [dict get $geometry center_x0]] \
    [sdfec_dbu [dict get $geometry center_x1]] [sdfec_dbu [expr {$east_x + [dict get $geometry tile_width]}]]]
}

proc sdfec_close_band {} {
  set block [ord::get_db_block]
  set band [sdfec_dbu [dict get [sdfec_saved_geometry] band]]
  lassign [sdfec_band_spans] west_x0 west_x1 east_x0 east_x1
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= $band && (([$box xMin] >= $west_x0 && [$box xMax] <= $west_x1) ||
                                 ([$box xMin] >= $east_x0 && [$box xMax] <= $east_x1))} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [$row getSite]
    set site_width [$site getWidth]
    if {$row_y + [$site getHeight] > $band} continue
    set row_x1 [expr {$row_x + [$row getSiteCount] * $site_width}]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach {x0 x1} [list $row_x $west_x0 $west_x1 $east_x0 $east_x1 $row_x1] {
      set x0 [expr {max($x0, $row_x)}]
      set x1 [expr {min($x1, $row_x1)}]
      set x0 [expr {$row_x + (($x0 - $row_x + $site_width - 1) / $site_width) * $site_width}]
      set count [expr {($x1 - $x0) / $site_width}]
      if {$count > 0} {
        odb::dbRow_create $block ${name}_band_$index $site $x0 $row_y $orientation HORIZONTAL $count $site_width
      }
      incr index
    }
  }
}

# Each new row copies the center's band row at its height. A tap every 20 um
# and one at each end keep every cell within the kit's 30 um.
proc sdfec_open_band {} {
  set block [ord::get_db_block]
  set band [sdfec_dbu [dict get [sdfec_saved_geometry] band]]
  set spans [sdfec_band_spans]
  set center_x0 [lindex $spans 1]
  set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set index 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [$row getSite]
    set site_width [$site getWidth]
    if {$row_y + [$site getHeight] > $band || $row_x != $center_x0} continue
    foreach {x0 x1} [list [lindex $spans 0] $center_x0 [lindex $spans 2] [lindex $spans 3]] {
      set x0 [expr {$row_x - (($row_x - $x0) / $site_width) * $site_width}]
      set count [expr {($x1 - $x0) / $site_width}]
      odb::dbRow_create $block band_row_$index $site $x0 $row_y [$row getOrient] HORIZONTAL $count $site_width
      set step [expr {((20 * [$block getDbUnitsPerMicron]) / $site_width) * $site_width}]
      set last [expr {$x0 + $count * $site_width - [$tap getWidth]}]
      set positions {}
      for {set x $x0} {$x < $last} {incr x $step} {
        lappend positions $x
      }
      foreach position [concat $positions $last] {
        set inst [odb::dbInst_create $block $tap band_tap_${index}_$position]
        $inst setOrient [$row getOrient]
        $inst setLocation $position $row_y
        $inst setPlacementStatus LOCKED
      }
      incr index
    }
  }
}
