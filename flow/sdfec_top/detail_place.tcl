# Slack after detailed placement
source flow/common/procs.tcl
report_setup 3_5_place_dp
