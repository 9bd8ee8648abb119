# Port budgets count from the built tree, so the SDC is read again before timing repair
source flow/common/procs.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Setup only: hold repair ran out of buffers (RSZ-0060, 7,472 inserted) while
# the SRAMs and tiles still hang on the register tree.
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_setup 4_1_cts
