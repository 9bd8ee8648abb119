# Scan chains and the slack after global placement
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
source $::env(TOP_FLOW_DIR)/geometry.tcl

# The one-row center's band loses its rows and taps only now, as in top run 10: closed before
# placement, global placement diverged (GPL-0305, top run 15). Legalization moves out the cells
# that landed in it.
if {$::sdfec_sram_rows == 1} {
  sdfec_close_band
}

# Spare groups in the center span, added after the chains so that none joins one
source flow/common/spares.tcl
set geometry [sdfec_saved_geometry]
lassign [spare_core_region] x0 y0 x1 y1
spare_insert [list [dict get $geometry center_x0] $y0 [dict get $geometry center_x1] $y1] \
  $::env(SPARE_GROUPS) $::env(SPARE_COVER)

estimate_parasitics -placement
report_setup 3_3_place_gp
