# Setup repair on the placed wires, then supplies and slack after detailed placement
# Synthesis maps without SLVT, so the Vt swap here puts SLVT only where a path needs it.
# The 10 ps margin is what legalization took back after a repair to zero.
source flow/common/procs.tcl
report_setup 3_5_place_dp_unrepaired
repair_timing_helper -setup -setup_margin 10
detailed_placement
check_placement
estimate_parasitics -placement
global_connect
report_setup 3_5_place_dp
