# Abstract LEF, or the Liberty of one corner, of the placed tile
set out $::env(VIEW_OUT)

if {![info exists ::env(VIEW_CORNER)]} {
  read_db $::env(TILE_DB)
  write_abstract_lef -bloat_occupied_layers $out
  exit
}

# one corner only
set corner_tag [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_${date}.lib*] {
      read_liberty $lib
    }
  }
}
read_db $::env(TILE_DB)

# Driving cells come out of the tile's SDC: write_timing_model would count
# the clock port's driver into every arc.
set sdc_in [open $::env(TILE_SDC)]
set sdc_out [open $out.sdc w]
foreach line [split [read $sdc_in] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out
read_sdc $out.sdc

# Routed tiles are timed on their extracted parasitics, earlier stages on placement estimates.
set spef [file rootname $::env(TILE_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} [file tail $::env(TILE_DB)]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sdfec_tile_$::env(VIEW_CORNER) $out
