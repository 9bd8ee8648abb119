# Results of the splice session: the spliced database, its constraints and netlist
source flow/sdfec_top/metal_eco.tcl

# ASAP7 has no antenna rules, so the check passes by design; it runs for the record.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antennas.log]
puts "metal-eco splice: check_antennas returns $antennas (report metal_eco_antennas.log)"

if {![design_is_routed]} {
  error "metal-eco: the spliced database has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/metal_eco_spliced.odb
file copy -force $::env(RESULTS_DIR)/metal_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_verilog -remove_cells [metal_eco_physical] $::env(RESULTS_DIR)/metal_eco_final.v
