# Decoder tile constraints, in ps and fF
# Sign-off sets SIGNOFF_MODE to func or shift. The flow runs without it and times func with
# the scan enable left free, so that repair also sees the hold of the shift paths.
# The views for the top are written from the flow's mode without its false path (below).
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 833
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# Held at 0 in func. In shift it is an input of clk like the scan data, so that its setup and
# hold at every SE pin, at the clock gates' test enables and through to outer_scan_en are timed.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports inner_scan_en]
}

# Drivers and loads
# Data comes from the neighbour's port buffer over the 4 um channel; clk from the top's riser.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 3.0 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lanes and reset, inputs
# Receive registers sit at the receive edge, so most of the hop is outside.
set lane_inputs [get_ports {inner_rd_data* inner_rd_scale* inner_rd_pass* inner_rd_bypass* outer_wb_data* outer_wb_decision* outer_wb_corrections* inner_rst}]
set_input_delay {*}$outside -max 600 $lane_inputs
set_input_delay {*}$outside -min 50 $lane_inputs

# A lane's valid bit enables the clock gate of its receive registers, whose clock comes
# ahead of theirs, and start goes with it; both keep 358 ps inside (design review P4).
set control_inputs [get_ports {inner_rd_valid* inner_rd_start* outer_wb_valid* outer_wb_start*}]
set_input_delay {*}$outside -max 450 $control_inputs
set_input_delay {*}$outside -min 50 $control_inputs

# Lanes and reset, outputs
# Feedthroughs and the own write-back lane cross the tile before they leave it.
set lane_outputs [get_ports {outer_rd_data* outer_rd_scale* outer_rd_pass* outer_rd_bypass* inner_wb_data* inner_wb_decision* inner_wb_corrections* outer_rst}]
set_output_delay {*}$outside -max 220 $lane_outputs
set_output_delay {*}$outside -min -50 $lane_outputs

# Valid and start bits leave the next tile its 358 ps, so they keep 440 inside.
set control_outputs [get_ports {outer_rd_valid* outer_rd_start* inner_wb_valid* inner_wb_start*}]
set_output_delay {*}$outside -max 368 $control_outputs
set_output_delay {*}$outside -min -50 $control_outputs

# Scan chains and return paths
set scan_inputs [get_ports {inner_scan_in* outer_scan_in*}]
set scan_outputs [get_ports {inner_scan_out* outer_scan_out*}]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min 25 $scan_inputs
set_output_delay {*}$outside -max 300 $scan_outputs
set_output_delay {*}$outside -min -25 $scan_outputs

# Scan enable and its feedthrough
set_input_delay {*}$outside -max 200 [get_ports inner_scan_en]
set_input_delay {*}$outside -min 25 [get_ports inner_scan_en]
set_output_delay {*}$outside -max 200 [get_ports outer_scan_en]
set_output_delay {*}$outside -min -25 [get_ports outer_scan_en]

# The enable changes only while clk runs at the shift period, and sign-off's shift mode times its
# setup and hold there. At 833 ps its path to the clock gates, whose clocks run 150 ps ahead of
# the registers, held up the flow's repair, so the flow keeps only its hold checks. Sign-off
# never reads this mode, and the views leave this line out.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports inner_scan_en]
}
