# Tile clock trunk in the band
# The tree builder balanced the tiles against their own insertion by padding every other sink,
# the clock gates with them, and clocked the top's registers 900 ps late. So the tiles are
# taken off before the tree is built and hung here on a trunk of their own: a buffer chain
# each way along the band, a riser under each tile's clk pin, padding so that all eight pins
# see the same arrival, and a delay between the clock port and the tree so that the top's
# registers meet the tiles' registers at the tiles' mean insertion.
source flow/common/procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set step [expr {80 * $dbu}]

# Tile insertion, the mean of the view's shortest and longest clock paths at the slow corner
set view [open $::env(TILE_VIEWS)/sdfec_tile_slow.lib]
set text [read $view]
close $view
set paths {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  if {![regexp "timing_type : $kind;.*?cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
    utl::error FLW 830 "the tile's slow view has no $kind"
  }
  lappend paths $value
}
set tile_insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]

# Band height for the trunk, two rows above the core's lower edge
set core [$block getCoreArea]
set band_y [expr {[$core yMin] + 2 * 270 * $dbu / 1000}]

set port_net [[$block findBTerm clk] getNet]
lassign [center_of [$block findBTerm clk]] port_x port_y

# Chains east and west from the clock port, a buffer every 80 um to the farthest tile pin
set pins {}
foreach entry $::sdfec_tile_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [center_of $iterm] x y
  lappend pins [list $inst_name $iterm $x]
}
set taps {}
foreach side {east west} sign {1 -1} {
  set far 0
  foreach pin $pins {
    set distance [expr {$sign * ([lindex $pin 2] - $port_x)}]
    if {$distance > $far} {
      set far $distance
    }
  }
  set previous $port_net
  for {set index 0} {$index * $step <= $far + $step / 2} {incr index} {
    set x [expr {$port_x + $sign * $index * $step}]
    set net [odb::dbNet_create $block clknet_trunk_${side}_$index]
    $net setSigType CLOCK
    add_buffer $block $trunk_master clock_trunk_${side}_$index $previous $net $x $band_y
    lappend taps [list $net $x $sign]
    set previous $net
  }
}

# Risers: each tile pin from the nearest trunk buffer on its side
set risers {}
foreach pin $pins {
  lassign $pin inst_name iterm x
  set sign [expr {$x >= $port_x ? 1 : -1}]
  set best ""
  foreach tap $taps {
    lassign $tap net tap_x tap_sign
    if {$tap_sign != $sign} continue
    if {$best eq "" || abs($tap_x - $x) < abs([lindex $best 1] - $x)} {
      set best $tap
    }
  }
  set net [odb::dbNet_create $block clknet_riser_$inst_name]
  $net setSigType CLOCK
  add_buffer $block $trunk_master clock_riser_$inst_name [lindex $best 0] $net $x $band_y
  $iterm connect $net
  dict set risers $inst_name [list [lindex $best 0] $net $x 0]
}

proc legal_timing {} {
  detailed_placement
  estimate_parasitics -placement
}

proc pin_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {$arrival eq ""} {
    utl::error FLW 831 "no clock arrival at $pin"
  }
  return $arrival
}

# Pads on the early risers, until every tile pin is within 10 ps of the latest
set_propagated_clock [all_clocks]
legal_timing
for {set round 0} {$round < 4} {incr round} {
  set latest 0
  dict for {inst_name riser} $risers {
    set arrival [pin_arrival $inst_name/clk]
    dict set arrivals $inst_name $arrival
    set latest [expr {max($latest, $arrival)}]
  }
  set added 0
  dict for {inst_name riser} $risers {
    lassign $riser source net x pads
    set count [expr {int(([dict get $arrivals $inst_name] < $latest - 10) ? ($latest - [dict get $arrivals $inst_name]) / 25 : 0)}]
    for {set pad 0} {$pad < $count} {incr pad} {
      set pad_net [odb::dbNet_create $block clknet_pad_${inst_name}_$pads]
      $pad_net setSigType CLOCK
      set riser_inst [$block findInst clock_riser_$inst_name]
      set input [$riser_inst findITerm A]
      set old [$input getNet]
      $input disconnect
      add_buffer $block $trunk_master clock_pad_${inst_name}_$pads $old $pad_net $x $band_y
      $input connect $pad_net
      incr pads
      incr added
    }
    dict set risers $inst_name [list $source $net $x $pads]
  }
  if {!$added} break
  legal_timing
}

# Delay between the clock port and the tree the builder made
# Each new delay goes next to the port, ahead of the earlier ones.
set tile_arrival [pin_arrival [lindex $pins 0 0]/clk]
proc register_mean {} {
  set sum 0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}
set target [expr {$tile_arrival + $tile_insertion}]
set delays 0
for {set round 0} {$round < 4} {incr round} {
  set mean [register_mean]
  set count [expr {int(($target - $mean) / 25)}]
  if {$count <= 0} break
  for {set index 0} {$index < $count} {incr index} {
    set net [odb::dbNet_create $block clknet_root_delay_$delays]
    $net setSigType CLOCK
    add_buffer $block $trunk_master clock_root_delay_$delays $port_net $net $port_x $band_y
    foreach iterm [$port_net getITerms] {
      set name [[$iterm getInst] getName]
      if {[string match clock_trunk_* $name] || $name eq "clock_root_delay_$delays"} continue
      $iterm disconnect
      $iterm connect $net
    }
    incr delays
  }
  legal_timing
}
set mean [register_mean]
puts [format "clock trunk: tiles at %.1f ps, tile insertion %.1f ps, top registers at %.1f ps (target %.1f), %d root delays" \
  [pin_arrival [lindex $pins 0 0]/clk] $tile_insertion $mean $target $delays]
dict for {inst_name riser} $risers {
  puts [format "  %s/clk %.1f ps, %d pads" $inst_name [pin_arrival $inst_name/clk] [lindex $riser 3]]
}
