# Starting utilization of one level, on its floorplan database (2_1_floorplan.odb)
source [file dirname [info script]]/common.tcl

set check "$::env(LEVEL) starting utilization"
set target 52.0
# The tile's core is rounded up to whole sites (up to 0.07 points) and tie cells are added after
# it is sized, so the figure may sit a little off the setting. A quarter point covers both.
set tolerance 0.25

set block [open_database $check]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  give_up $check "the block has no core area"
}

# Cells and macros
# The floorplan database holds the synthesized netlist with every flop as its scan twin and the
# tie cells of the floorplan step, before taps and placement.
set cells 0.0
set count 0
set tiles 0
set tile_area 0.0
set srams 0
set sram_area 0.0
set halo_x 0.0
set halo_y 0.0
if {$::env(LEVEL) eq "sdfec_top"} {
  lassign [concat $::env(HALO) $::env(HALO)] halo_x halo_y
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sdfec_tile"} {
    incr tiles
    set tile_area [expr {$tile_area + [area_um2 $master]}]
  } elseif {[$master isBlock]} {
    incr srams
    set width [expr {double([$master getWidth]) / $dbu + 2 * $halo_x}]
    set height [expr {double([$master getHeight]) / $dbu + 2 * $halo_y}]
    set sram_area [expr {$sram_area + $width * $height}]
  } elseif {[logic_cell $inst]} {
    incr count
    set cells [expr {$cells + [area_um2 $master]}]
  }
}
if {$count == 0} {
  give_up $check "no standard cell in $::env(DB)"
}

if {$::env(LEVEL) eq "sdfec_tile"} {
  if {$tiles + $srams > 0} {
    give_up $check "the tile database holds [expr {$tiles + $srams}] macros"
  }
  set free $core_area
  set detail [format "%.1f um2 of %d cells in a core of %.1f um2" $cells $count $core_area]
} else {
  # Tiles and SRAMs need not be placed yet, so their masters give the areas.
  if {$tiles != 8 || $srams != 16} {
    give_up $check "$tiles tiles and $srams SRAMs in the top, not 8 and 16"
  }
  set free [expr {$core_area - $tile_area - $sram_area}]

  # The center span alone, as the floorplan sizes it
  source flow/sdfec_top/geometry.tcl
  set geometry [sdfec_saved_geometry]
  set center_width [expr {[dict get $geometry center_x1] - [dict get $geometry center_x0]}]
  set center_free [expr {$center_width * [$core dy] / $dbu - $sram_area}]
  set detail [format "%.1f um2 of %d cells in %.1f um2 of the center span outside 16 SRAMs with %s um halos\
(%.1f%% of the core outside the tiles, channels and clock band included)" $cells $count $center_free $halo_x \
    [expr {100.0 * $cells / $free}]]

  # The channels, the end margins and the clock band under the tiles hold no logic by plan, so
  # the top is judged on its center span.
  set free $center_free
}

set utilization [expr {100.0 * $cells / $free}]
verdict $check [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.2f%% (target %.0f%% within %.2f points), %s" $utilization $target $tolerance $detail]
