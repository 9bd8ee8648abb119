# Netlist and estimated SPEF of a placed database, for flat timing before the final databases exist
# The platform's Liberty has timing groups on output pins, reported thousands of times.
suppress_message STA 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${release}.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(PLACED_DB)
if {[info exists ::env(PLACED_SDC)] && $::env(PLACED_SDC) ne ""} {
  read_sdc $::env(PLACED_SDC)
}

# Taps, fillers and other cells without Liberty stay out of the netlist, as in the flow's final one.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PLACED_VERILOG)

# Clock nets are estimated only where the clock is propagated.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
