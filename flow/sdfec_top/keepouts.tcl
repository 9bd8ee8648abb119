# Placement keep-outs: tiles and channels hold no top cell
source $::env(TOP_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [sdfec_saved_geometry]
set band [dict get $geometry band]
set height [dict get $geometry height]
set tile_width [dict get $geometry tile_width]

# tiles and the channel on their center side
foreach side {e w} {
  for {set position 0} {$position < 4} {incr position} {
    lassign [dict get $geometry tile $side$position] x
    if {$side eq "e"} {
      set channel_x0 [expr {$x - $::sdfec_channel}]
      set channel_x1 $x
    } else {
      set channel_x0 [expr {$x + $tile_width}]
      set channel_x1 [expr {$channel_x0 + $::sdfec_channel}]
    }
    odb::dbBlockage_create $block [sdfec_dbu $channel_x0] [sdfec_dbu $band] \
      [sdfec_dbu $channel_x1] [sdfec_dbu $height]
    odb::dbBlockage_create $block [sdfec_dbu $x] [sdfec_dbu $band] \
      [sdfec_dbu [expr {$x + $tile_width}]] [sdfec_dbu $height]
  }
}

lassign [dict get $geometry tile w3] west_x
lassign [dict get $geometry tile e3] east_x

# rows
# The tapcell step cuts rows around macros but not around blockages, so rows
# over the tiles and channels are cut here, before any tap lands in a channel.
# The clock band keeps its rows and taps.
set west_x1 [sdfec_dbu [dict get $geometry center_x0]]
set east_x0 [sdfec_dbu [dict get $geometry center_x1]]
set west_x0 [sdfec_dbu $west_x]
set east_x1 [sdfec_dbu [expr {$east_x + $tile_width}]]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  if {$row_y + [$site getHeight] <= [sdfec_dbu $band]} continue
  set site_width [$site getWidth]
  set row_x1 [expr {$row_x + [$row getSiteCount] * $site_width}]
  set orientation [$row getOrient]
  set name [$row getName]
  odb::dbRow_destroy $row
  set pieces [list $row_x [expr {min($west_x0, $row_x1)}] \
    [expr {max($west_x1, $row_x)}] [expr {min($east_x0, $row_x1)}] \
    [expr {max($east_x1, $row_x)}] $row_x1]
  set index 0
  foreach {x0 x1} $pieces {
    set x0 [expr {$row_x + (($x0 - $row_x + $site_width - 1) / $site_width) * $site_width}]
    set count [expr {($x1 - $x0) / $site_width}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$index $site $x0 $row_y $orientation HORIZONTAL $count $site_width
    }
    incr index
  }
}

# SRAM rows
# With two rows and TOP_SRAM_GAPS closed, the gaps between SRAM columns are for
# pin access alone, and each row is kept free of cells and rows from one lane
# column to the other. That left the band about 1,700 um2 short, and global
# placement spilled the center's logic into the end margins (top run 12).
if {$::sdfec_sram_rows == 2 && $::env(TOP_SRAM_GAPS) eq "closed"} {
  set halo [sdfec_dbu $::env(MACRO_ROWS_HALO_Y)]
  set center_x0 [sdfec_dbu [expr {[dict get $geometry center_x0] + $::sdfec_lane_column}]]
  set center_x1 [sdfec_dbu [expr {[dict get $geometry center_x1] - $::sdfec_lane_column}]]
  set middle [sdfec_dbu [expr {$height / 2}]]
  foreach side {north south} {
    set y0 ""
    set y1 ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
      set box [$inst getBBox]
      if {($side eq "north") != ([$box yMin] > $middle)} continue
      set y0 [expr {$y0 eq "" ? [$box yMin] : min($y0, [$box yMin])}]
      set y1 [expr {$y1 eq "" ? [$box yMax] : max($y1, [$box yMax])}]
    }
    if {$y0 eq ""} {
      utl::error FLW 807 "no SRAM in the $side row"
    }
    odb::dbBlockage_create $block $center_x0 [expr {$y0 - $halo}] $center_x1 [expr {$y1 + $halo}]

    # The rows go too, so that no tap or rail is left in a gap that no strap reaches (PDN-0179).
    foreach row [$block getRows] {
      lassign [$row getOrigin] row_x row_y
      set site [$row getSite]
      if {$row_y + [$site getHeight] <= $y0 - $halo || $row_y >= $y1 + $halo} continue
      set site_width [$site getWidth]
      set row_x1 [expr {$row_x + [$row getSiteCount] * $site_width}]
      if {$row_x1 <= $center_x0 || $row_x >= $center_x1} continue
      set orientation [$row getOrient]
      set name [$row getName]
      odb::dbRow_destroy $row
      set index 0
      foreach {x0 x1} [list $row_x [expr {min($center_x0, $row_x1)}] [expr {max($center_x1, $row_x)}] $row_x1] {
        set x0 [expr {$row_x + (($x0 - $row_x + $site_width - 1) / $site_width) * $site_width}]
        set count [expr {($x1 - $x0) / $site_width}]
        if {$count > 0} {
          odb::dbRow_create $block ${name}_${side}_$index $site $x0 $row_y $orientation HORIZONTAL $count $site_width
        }
        incr index
      }
    }
  }
}

# fan-out strips along the center edges for the channel nets
if {$::env(TOP_CHANNEL_STAGE)} {
  source $::env(TOP_FLOW_DIR)/fanout_strip.tcl
}
