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

set sdc_out [open $out.sdc w]
foreach line [tile_view_commands $::env(TILE_SDC)] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $out.sdc

tile_parasitics $::env(TILE_DB)
write_timing_model -library_name sdfec_tile_$::env(VIEW_CORNER) $out
