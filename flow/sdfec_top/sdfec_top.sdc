# sdfec_top constraints (ps, fF)
#
# The flow reads this file with no mode set and gets func timing with scan_en
# left free, so that shift paths see hold repair too. Sign-off sets
# SIGNOFF_MODE to func or shift. scan_en is held at 0 by case analysis in func,
# and is an input of both clocks in shift.

set sdfec_mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set sdfec_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set sdfec_mode $::env(SIGNOFF_MODE)
}

# clocks
set core_period 833
set apb_period 10000
if {$sdfec_mode eq "shift"} {
  set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
if {$sdfec_mode eq "func"} {
  # scan shift is off in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set port_driver [lindex [get_lib_cells */BUFx4_ASAP7_75t_*] 0]
set_driving_cell -lib_cell [get_name $port_driver] -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs ship a single typical view, so their delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# tiles
# Outer read lane 3 of a tile is driven low inside it, and its view has no
# arc for it, so the lane-3 inputs of the next tile would stand unconstrained.
set lane_3 {}
foreach tile [get_cells -filter {ref_name == sdfec_tile} u_tile_*] {
  set name [get_name $tile]
  for {set bit 384} {$bit < 512} {incr bit} {
    lappend lane_3 "$name/outer_rd_data\[$bit\]"
  }
  for {set bit 12} {$bit < 16} {incr bit} {
    lappend lane_3 "$name/outer_rd_scale\[$bit\]"
  }
  foreach field {valid start pass bypass} {
    lappend lane_3 "$name/outer_rd_$field\[3\]"
  }
}
set_case_analysis 0 [get_pins $lane_3]
# Each tile passes the scan enable on to the next, and its view gives that arc
# a delay but no function, so func's constant is set again at every outer_scan_en.
if {$sdfec_mode eq "func"} {
  set_case_analysis 0 [get_pins u_tile_*/outer_scan_en]
}

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_pclk]

set din_ports [get_ports din_*]
set_input_delay {*}$core_edge -max 330 $din_ports
set_input_delay {*}$core_edge -min 0 $din_ports

set dout_ports [get_ports dout_*]
set_output_delay {*}$core_edge -max 375 $dout_ports
set_output_delay {*}$core_edge -min 0 $dout_ports

set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan
# Chains 0 to 19 shift on clk (0 to 15 through the tiles), chain 20 on apb_pclk.
# In func mode the scan ports carry nothing (scan_en is low), and the return path of chains 0
# to 15 crosses all four tiles of a side without a register, so they keep 100 ps outside there.
if {$sdfec_mode eq "shift"} {
  set scan_budget 2000
} else {
  set scan_budget 100
}
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 2000 [get_ports {scan_in[20]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$apb_edge -max 2000 [get_ports {scan_out[20]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[20]}]
# The enable changes only while both clocks run at the shift period, and is timed there against
# each clock. It keeps 1,000 ps outside rather than the scan data's 2,000, because its path through
# three tiles' feedthroughs into the last tile's enable tree takes about 8.6 ns of the 10 ns at SS.
if {$sdfec_mode eq "shift"} {
  set_input_delay {*}$core_edge -max 1000 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
  set_input_delay {*}$apb_edge -max 1000 -add_delay [get_ports scan_en]
  set_input_delay {*}$apb_edge -min 0 -add_delay [get_ports scan_en]
} elseif {$sdfec_mode eq "flow"} {
  set_input_delay {*}$core_edge -max 330 [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
  # At 833 ps the enable's path through the four tiles' feedthroughs missed by 650 ps and held
  # up every repair, so the flow keeps only its hold checks; sign-off's shift mode times its
  # setup at the shift period. Sign-off never reads this mode.
  set_false_path -setup -from [get_ports scan_en]
}

# asynchronous resets
# Each reset enters through its own two-flop synchronizer, so the port is
# bounded by a maximum delay instead of a budget, and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# clock domain crossings
# clk and apb_pclk are asynchronous. Configuration and snapshots cross by
# request and acknowledge through two-flop synchronizers with the data held,
# so each direction is bounded by the faster period and has no hold check.
set crossing_bound [expr {min($core_period, $apb_period)}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks apb_pclk]
# Held counter snapshots reach apb_prdata through the read multiplexer. The
# bound there includes the port's output budget, so the path inside the
# block still gets one core period.
set_max_delay -ignore_clock_latency [expr {$crossing_bound + 4000}] -from [get_clocks clk] -to $apb_outputs
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
