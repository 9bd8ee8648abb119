# Layout picture of the center span and the SRAM outlines for the congestion map
source $::env(TOP_FLOW_DIR)/geometry.tcl
read_db $::env(TOP_DB)

set block [ord::get_db_block]
set geometry [sdfec_saved_geometry]
set x0 [expr {[dict get $geometry center_x0] - 10}]
set x1 [expr {[dict get $geometry center_x1] + 10}]

set boxes [open $::env(TOP_REPORTS)/sram_boxes.txt w]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  puts $boxes [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $boxes
puts "center_x $x0 $x1 height [dict get $geometry height]"

# Power nets hide everything else at this scale.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list $x0 0 $x1 [dict get $geometry height]] -resolution 0.5 $::env(TOP_IMAGE)
