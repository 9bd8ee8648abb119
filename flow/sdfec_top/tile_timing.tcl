# Timing session of the tile alone, shared by its views and its clock table

proc tile_read_liberty {corner_tag} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_${date}.lib*] {
        read_liberty $lib
      }
    }
  }
}

# The tile's SDC as its views are written from, command by command: without driving cells,
# since write_timing_model would count the clock port's driver into every arc, and without the
# flow's setup false path from the scan enable, so that the views time it and its feedthrough.
proc tile_view_commands {sdc_file} {
  set sdc_in [open $sdc_file]
  set sdc_text [string map {"\\\n" " "} [read $sdc_in]]
  close $sdc_in
  set commands {}
  foreach line [split $sdc_text \n] {
    set command ""
    regexp {^\s*(\S+)} $line -> command
    if {$command eq "set_false_path" && [string match "*inner_scan_en*" $line]} {
      continue
    }
    lappend commands $line
  }
  return $commands
}

# Routed tiles are timed on their extracted parasitics, earlier stages on placement estimates.
proc tile_parasitics {tile_db} {
  set spef [file rootname $tile_db].spef
  if {[file exists $spef]} {
    read_spef $spef
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }
  if {[regexp {^[4-6]_} [file tail $tile_db]]} {
    set_propagated_clock [all_clocks]
  }
  set_clock_latency -source 0 [all_clocks]
}
