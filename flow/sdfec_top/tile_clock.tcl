# Tile's register clock arrivals at the slow corner against the slew at its clk pin

# The view's clock-tree arcs are taken at an ideal slew, and the longer one carries no derate.
# The top's balance and the flat skew check both count the late arrival of every register,
# whose mean lay 44 ps above the arcs' midpoint in top run 22.
set out $::env(VIEW_OUT)
source [file dirname [info script]]/tile_timing.tcl
tile_read_liberty SS
read_db $::env(TILE_DB)
read_sdc $::env(TILE_SDC)

tile_parasitics $::env(TILE_DB)

set pins [all_registers -clock clk -clock_pins]
if {![llength $pins]} {
  error "no register of the tile is clocked by clk"
}
set table [open $out w]
puts $table "# slew_ps earliest_ps mean_ps latest_ps registers"
foreach slew {0 25 50 75 100 125 150} {
  set_input_transition $slew [get_ports clk]
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $table [format "%d %.1f %.1f %.1f %d" $slew [lindex $arrivals 0] $mean [lindex $arrivals end] [llength $arrivals]]
}
close $table
