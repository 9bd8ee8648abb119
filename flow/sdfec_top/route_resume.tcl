# Second part of the top's detailed route: the router goes on from the first part's database.
# The first part is the flow's own detailed route step, ended after TOP_ROUTE_FIRST_END
# iterations (top.mk). Every net then has a wire, which the router keeps, and its repair
# passes reroute the nets that its check marks. The channel stage's wires are fixed in both
# parts.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] route_steps.tcl]
load_design 5_2_route_first.odb 5_1_grt.sdc
source_step_tcl PRE DETAIL_ROUTE

if { ![design_is_routed] } {
  utl::error FLW 860 "5_2_route_first.odb has nets without a wire; the first part did not finish"
}
set_propagated_clock [all_clocks]

# the options of the flow's detailed route step, from the same settings
set options {}
append_env_var options dbProcessNode -db_process_node 1
append_env_var options OR_SEED -or_seed 1
append_env_var options OR_K -or_k 1
append_env_var options VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var options VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var options DISABLE_VIA_GEN -disable_via_gen 0
append_env_var options REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend options -verbose 1 -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log

set violations [route_steps $options $::env(TOP_ROUTE_RESUME_PASSES)]
utl::info FLW 861 "Detailed route, second part: $violations violations"
source_step_tcl POST DETAIL_ROUTE
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 862 "The design has unrouted nets after the second part."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
