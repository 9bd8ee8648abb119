# Scan chains and the slack after global placement
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/geometry.tcl

estimate_parasitics -placement
report_setup 3_3_place_gp
