# Scan chains, the clock band's keep-out and the slack after global placement
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/geometry.tcl

# clock band under the tiles and channels
# Global placement diverged (GPL-0305) with any blockage over the band, and
# legalization refuses the band's taps under one. So the band loses its rows
# and taps only now: legalization moves out the cells that landed here, and
# the clock tree step gives the band new rows for its own buffers.
sdfec_close_band

estimate_parasitics -placement
report_setup 3_3_place_gp
