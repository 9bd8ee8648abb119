# Die of sdfec_top: tile sizes set the height, the top's own logic the center width
source $::env(TOP_FLOW_DIR)/geometry.tcl
source flow/common/procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized area, every flop counted as its scan twin
set logic_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "fakeregfile_128x64"} {
    incr sram_count
    continue
  }
  if {[$master isBlock]} continue
  if {![string match DFFASRHQN* $name] && [scan_twin $name] ne ""} {
    set master [[ord::get_db] findMaster [scan_twin $name]]
  }
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# The floorplan step gives every load of a tie cell its own tie.
set tie_loads 0
set tie_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set logic_area [expr {$logic_area + ($loads - 1) * $area}]
    incr tie_loads $loads
  }
}
if {$sram_count != 16} {
  utl::error FLW 805 "the netlist holds $sram_count SRAMs, not 16"
}
lassign [sdfec_master_size fakeregfile_128x64] sram_width sram_height

# center width
# Logic fills 52% of the center outside the SRAMs and their halos, and the
# width never drops below what a row of SRAMs and the lane columns need.
set sram_area [expr {$sram_count * ($sram_width + 2 * $::env(MACRO_ROWS_HALO_X)) * ($sram_height + 2 * $::env(MACRO_ROWS_HALO_Y))}]
set core_height [expr {[dict get [sdfec_geometry 0] height] - 2 * $::sdfec_core_margin}]
set by_area [expr {($logic_area / $::sdfec_logic_util + $sram_area) / $core_height}]
set per_row [expr {$sram_count / $::sdfec_sram_rows}]
set by_columns [expr {2 * $::sdfec_lane_column + $per_row * ($sram_width + $::sdfec_sram_gap_min)}]
set center_width [expr {max($by_area, $by_columns)}]
set geometry [sdfec_geometry $center_width]
set width [dict get $geometry width]
set height [dict get $geometry height]

odb::dbDoubleProperty_create $block sdfec_center_width $center_width
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 $::sdfec_core_margin $width [expr {$height - $::sdfec_core_margin}]"

puts [format "sdfec_top: logic %.0f um2 with a tie for each of %d tie loads, %d SRAMs, center %.1f um by area, %.1f um by columns" \
  $logic_area $tie_loads $sram_count $by_area $by_columns]
puts [format "sdfec_top: die %.3f x %.3f um (%.2f:1), center x %.3f to %.3f" $width $height \
  [expr {$width / $height}] [dict get $geometry center_x0] [dict get $geometry center_x1]]
