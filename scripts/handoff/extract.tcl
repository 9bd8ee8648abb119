# Parasitics of a routed level with the platform's extraction rules, and the level's track grid
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The rules hold one process model, so one SPEF serves SS and FF. Should the platform ever ship
# more, stop here rather than hand off one corner's parasitics for both.
set models 0
set file [open $rules]
while {[gets $file line] >= 0} {
  if {[regexp {^DensityRate\s+(\d+)} $line -> models]} {
    break
  }
}
close $file
if {$models != 1} {
  error "$rules holds $models process models, not 1: extract one SPEF a corner"
}

read_db $::env(LEVEL_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF_OUT)

# Track grid
# One line a layer: the name, then the y of every horizontal track in database units.
if {[info exists ::env(TRACKS_OUT)]} {
  set out [open $::env(TRACKS_OUT) w]
  puts $out "units [$block getDbUnitsPerMicron]"
  foreach layer {M4 M6} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    puts $out "$layer [$grid getGridY]"
  }
  close $out
}
puts "extracted [llength [$block getNets]] nets of [$block getName]"
