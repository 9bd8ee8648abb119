# Port budgets count from the built tree, so the SDC is read again before timing repair
source flow/common/procs.tcl
set ::clock_tree_built 1
read_sdc flow/sdfec_tile/sdfec_tile.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup, then hold, both against the built tree. The port budgets count from the tree's mean
# arrival (the SDC reads it once clock_tree_built is set); with the ideal clock's SDC, hold repair
# saw every input 190 ps early and ran out of buffers (RSZ-0060).
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
report_setup 4_1_cts
