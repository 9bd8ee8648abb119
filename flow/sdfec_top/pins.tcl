# Port sides: demapper LLRs north of the center span, everything else south
source $::env(TOP_FLOW_DIR)/geometry.tcl

set geometry [sdfec_saved_geometry]
set span "[dict get $geometry center_x0]-[dict get $geometry center_x1]"

set north {}
set south {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match din_* $name]} {
    lappend north $name
  } else {
    lappend south $name
  }
}
# Clocks enter at the south end of the west lane column: with two SRAM rows, the rest of the
# south edge lies under an SRAM row, where the tree's root buffers would find no row.
set clocks {clk apb_pclk}
set south [lsearch -all -inline -not -exact $south clk]
set south [lsearch -all -inline -not -exact $south apb_pclk]
set lane_x0 [expr {[dict get $geometry center_x0] + 1.0}]
set lane_x1 [expr {[dict get $geometry center_x0] + $::sdfec_lane_column - 1.0}]
set_io_pin_constraint -pin_names $clocks -region bottom:$lane_x0-$lane_x1
set_io_pin_constraint -pin_names $north -region top:$span
set_io_pin_constraint -pin_names $south -region bottom:$span
