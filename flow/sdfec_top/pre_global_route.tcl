# Before global route: legalization reach, then the channel nets when the stage is on
source $::env(TOP_FLOW_DIR)/displacement.tcl
if {$::env(TOP_CHANNEL_STAGE)} {
  source $::env(TOP_FLOW_DIR)/channel_routes.tcl
}
