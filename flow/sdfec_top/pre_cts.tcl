# Rows and taps of the clock band under the tiles, for the tree's buffers
source $::env(TOP_FLOW_DIR)/geometry.tcl
sdfec_open_band
global_connect
