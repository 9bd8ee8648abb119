# Port budgets count from the built tree, so the SDC is read again before timing repair
source flow/common/procs.tcl
set ::clock_tree_built 1
read_sdc flow/sdfec_tile/sdfec_tile.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup only for the first route. With the SDC of the ideal clock, hold repair
# at the tree saw every input 190 ps early and ran out of buffers (RSZ-0060).
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_setup 4_1_cts
