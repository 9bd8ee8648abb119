# Tile clock spokes in the band
# The tree builder balanced the tiles against their own insertion by padding every other sink,
# the clock gates with them, and clocked the top's registers 900 ps late. So the tiles are
# taken off before the tree is built and hung here on spokes of their own, one from the clock
# port to each tile's clk pin. The top's sinks and the tiles' registers then meet at one
# target, by delays between the clock port and the tree or by pads on every spoke, whichever
# side is early.
source flow/common/procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# Tile insertion, the mean of the shortest and longest clock paths at the slow corner
# A view of the placed tile has no tree, and its clock paths say nothing of the insertion, so
# TILE_CLOCK_VIEWS can name views of the tile's clock tree when the top is placed against
# those of its placement.
set view_dir [expr {[info exists ::env(TILE_CLOCK_VIEWS)] ? $::env(TILE_CLOCK_VIEWS) : $::env(TILE_VIEWS)}]
set view [open $view_dir/sdfec_tile_slow.lib]
set text [read $view]
close $view
set paths {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  if {![regexp "timing_type : $kind;.*?cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
    utl::error FLW 830 "the tile's slow view in $view_dir has no $kind"
  }
  lappend paths $value
}
if {[lindex $paths 0] <= 0.0} {
  utl::error FLW 832 "the tile's slow view in $view_dir has no clock tree (shortest clock path 0 ps); set TILE_CLOCK_VIEWS to views of the tile's tree"
}
set tile_insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]

# Band height for the spokes, two rows above the core's lower edge
set core [$block getCoreArea]
set band_y [expr {[$core yMin] + 2 * 270 * $dbu / 1000}]

set port_net [[$block findBTerm clk] getNet]
lassign [center_of [$block findBTerm clk]] port_x port_y

# With two SRAM rows the south row fills the band's height across the center between the lane
# columns, so a buffer that would land there goes to the nearer lane column.
source $::env(TOP_FLOW_DIR)/geometry.tcl
set geometry [sdfec_saved_geometry]
set ::sram_span [list [sdfec_dbu [expr {[dict get $geometry center_x0] + $::sdfec_lane_column}]] \
  [sdfec_dbu [expr {[dict get $geometry center_x1] - $::sdfec_lane_column}]]]
set ::lane_columns [list [sdfec_dbu [expr {[dict get $geometry center_x0] + $::sdfec_lane_column / 2}]] \
  [sdfec_dbu [expr {[dict get $geometry center_x1] - $::sdfec_lane_column / 2}]]]
proc band_x {x} {
  lassign $::sram_span x0 x1
  if {$::sdfec_sram_rows == 1 || $x <= $x0 || $x >= $x1} {
    return $x
  }
  lassign $::lane_columns west east
  return [expr {$x - $x0 < $x1 - $x ? $west : $east}]
}

# Spokes: a chain of buffers from the clock port to each tile pin
# Every spoke has as many buffers and as much wire as the one to the farthest pin, about 80 um
# a stage: a nearer spoke runs out past its tile and turns back at a buffer. The eight paths
# are then alike in cells and wires and stay matched at the fast corner and on any wire model.
# A shared trunk with pads on the nearer risers did not, since only the far tiles' paths held
# long wires.
set step [expr {80 * $dbu}]
set pins {}
set length 0
foreach entry $::sdfec_tile_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [center_of $iterm] x y
  lappend pins [list $inst_name $iterm $x]
  set length [expr {max($length, abs($x - $port_x))}]
}
set stages [expr {max(1, int(ceil(double($length) / $step)))}]
set risers {}
foreach pin $pins {
  lassign $pin inst_name iterm x
  set sign [expr {$x >= $port_x ? 1 : -1}]
  set distance [expr {abs($x - $port_x)}]
  # out over 'turn' stages, back over the rest
  set turn [expr {min($stages, max(1, round($stages * ($length + $distance) / (2.0 * $length))))}]
  set out [expr {($length + $distance) / (2.0 * $turn)}]
  set back [expr {$turn < $stages ? ($length - $distance) / (2.0 * ($stages - $turn)) : 0.0}]
  set previous $port_net
  for {set index 0} {$index < $stages} {incr index} {
    set offset [expr {$index <= $turn ? $index * $out : $turn * $out - ($index - $turn) * $back}]
    set spoke_x [expr {int($port_x + $sign * $offset)}]
    set name [expr {$index == $stages - 1 ? "riser_$inst_name" : "spoke_${inst_name}_$index"}]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    add_buffer $block $trunk_master clock_$name $previous $net [band_x $spoke_x] $band_y
    set previous $net
  }
  $iterm connect $previous
  dict set risers $inst_name [list $port_net $previous $spoke_x 0]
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

proc pad_riser {block master band_y inst_name} {
  upvar 1 risers risers
  lassign [dict get $risers $inst_name] source net x pads
  set pad_net [odb::dbNet_create $block clknet_pad_${inst_name}_$pads]
  $pad_net setSigType CLOCK
  set input [[$block findInst clock_riser_$inst_name] findITerm A]
  set old [$input getNet]
  $input disconnect
  add_buffer $block $master clock_pad_${inst_name}_$pads $old $pad_net $x $band_y
  $input connect $pad_net
  dict set risers $inst_name [list $source $net $x [incr pads]]
}

proc pad_delay {inst_name} {
  return [expr {[pin_arrival $inst_name/Y] - [pin_arrival $inst_name/A]}]
}

# Pads on the early risers, up to the latest pin before any pad
# The first pad goes on the earliest riser alone, to measure a pad's delay.
set_propagated_clock [all_clocks]
legal_timing
set latest 0
dict for {inst_name riser} $risers {
  set latest [expr {max($latest, [pin_arrival $inst_name/clk])}]
}
set step_delay 0
for {set round 0} {$round < 6} {incr round} {
  set earliest ""
  dict for {inst_name riser} $risers {
    set arrival [pin_arrival $inst_name/clk]
    dict set arrivals $inst_name $arrival
    if {$earliest eq "" || $arrival < [dict get $arrivals $earliest]} {
      set earliest $inst_name
    }
  }
  if {!$step_delay} {
    if {$latest - [dict get $arrivals $earliest] < 10.0} break
    pad_riser $block $trunk_master $band_y $earliest
    legal_timing
    set step_delay [pad_delay clock_pad_${earliest}_0]
    continue
  }
  set added 0
  dict for {inst_name riser} $risers {
    set count [expr {int(floor(($latest - [dict get $arrivals $inst_name]) / $step_delay + 0.5))}]
    for {set pad 0} {$pad < $count} {incr pad} {
      pad_riser $block $trunk_master $band_y $inst_name
      incr added
    }
  }
  if {!$added} break
  legal_timing
}
if {!$step_delay} {
  set step_delay [pad_delay clock_riser_[lindex $pins 0 0]]
}

# One target for the top's sinks and the tiles' registers
# The later side sets it: delays go between the clock port and the tree the builder made, each
# next to the port ahead of the earlier ones, or pads on every riser. The delays sit a spoke's
# stage apart, to and fro, so that they too are a buffer and 80 um of wire each.
proc tile_arrival {risers} {
  set values {}
  dict for {inst_name riser} $risers {
    lappend values [pin_arrival $inst_name/clk]
  }
  return [mean_of $values]
}
proc sink_mean {} {
  set values {}
  dict for {name pin} [clock_sinks] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  return [mean_of $values]
}
set delays 0
set riser_pads 0
for {set round 0} {$round < 6} {incr round} {
  set target [expr {[tile_arrival $risers] + $tile_insertion}]
  set mean [sink_mean]
  set count [expr {int(floor(abs($target - $mean) / $step_delay + 0.5))}]
  if {!$count} break
  for {set index 0} {$index < $count} {incr index} {
    if {$mean > $target} {
      dict for {inst_name riser} $risers {
        pad_riser $block $trunk_master $band_y $inst_name
      }
      incr riser_pads
      continue
    }
    set net [odb::dbNet_create $block clknet_root_delay_$delays]
    $net setSigType CLOCK
    set delay_x [expr {$port_x + ($delays % 2 ? 0 : $step)}]
    add_buffer $block $trunk_master clock_root_delay_$delays $port_net $net [band_x $delay_x] $band_y
    foreach iterm [$port_net getITerms] {
      set name [[$iterm getInst] getName]
      if {[string match clock_spoke_* $name] || [string match clock_riser_* $name] || $name eq "clock_root_delay_$delays"} continue
      $iterm disconnect
      $iterm connect $net
    }
    incr delays
  }
  legal_timing
}
puts [format "clock trunk: tiles at %.1f ps, tile insertion %.1f ps, top sinks at %.1f ps (target %.1f), %d root delays, %d pads on every riser" \
  [tile_arrival $risers] $tile_insertion [sink_mean] [expr {[tile_arrival $risers] + $tile_insertion}] $delays $riser_pads]
dict for {inst_name riser} $risers {
  puts [format "  %s/clk %.1f ps, %d pads" $inst_name [pin_arrival $inst_name/clk] [lindex $riser 3]]
}
