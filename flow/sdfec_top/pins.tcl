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
set_io_pin_constraint -pin_names $north -region top:$span
set_io_pin_constraint -pin_names $south -region bottom:$span
