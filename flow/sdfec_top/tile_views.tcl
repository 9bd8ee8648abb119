# Abstract LEF, or the Liberty of one corner, of the placed tile
set out $::env(VIEW_OUT)

if {![info exists ::env(VIEW_CORNER)]} {
  read_db $::env(TILE_DB)
  write_abstract_lef -bloat_occupied_layers $out
  exit
}

# one corner only
source [file dirname [info script]]/tile_timing.tcl
tile_read_liberty [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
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

tile_parasitics $::env(TILE_DB)
write_timing_model -library_name sdfec_tile_$::env(VIEW_CORNER) $out
