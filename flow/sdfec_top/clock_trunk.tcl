# Tile clock trunk in the band
# The tree builder balanced the tiles against their own insertion by padding every other sink,
# the clock gates with them, and clocked the top's registers 900 ps late. So the tiles are
# taken off before the tree is built and hung here on a tree of their own, from the clock
# port to each tile's clk pin. The top's sinks and the tiles' registers then meet at one
# target, by delays between the clock port and the tree or by pads on every riser, whichever
# side is early.
source flow/common/procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

# Tile insertion by the slew at the tile's clk pin
# tile_clock.tcl writes the table beside the views, with the earliest, mean and latest late
# arrival at the tile's registers at the slow corner. The midpoint of the view's clock-tree arcs,
# taken at an ideal slew, lay 44 ps below the mean that flat timing found in top run 22, where
# the tiles' registers came 33 to 75 ps after the center's.
# A view of the placed tile has no tree, and its clock paths say nothing of the insertion, so
# TILE_CLOCK_VIEWS can name views of the tile's clock tree when the top is placed against
# those of its placement.
set view_dir [expr {[info exists ::env(TILE_CLOCK_VIEWS)] ? $::env(TILE_CLOCK_VIEWS) : $::env(TILE_VIEWS)}]
set table_file $view_dir/sdfec_tile_clock.txt
if {![file readable $table_file]} {
  utl::error FLW 830 "no $table_file: the tile's register clock arrivals come from tile_clock.tcl on the routed tile"
}
source $::env(TOP_FLOW_DIR)/tile_table.tcl
tile_clock_read $table_file
if {[llength $::tile_clock] < 2 || [lindex $::tile_clock 0 1] <= 0.0} {
  utl::error FLW 832 "$table_file holds no clock tree of the tile; set TILE_CLOCK_VIEWS to views of the routed tile"
}

# Band height for the trunk, two rows above the core's lower edge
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

# Tree over the tile pins
# The tiles' clk pins stand in a row along the band, the same pitch apart within each side. A
# chain of buffers runs from the clock port to the middle of the outermost pins, and from there a
# binary tree splits the pins into halves, each half fed at its own middle, down to one riser
# under each pin. Every tile's path then has the same buffers and the same wire at every level,
# so the paths stay matched at both corners and on any wire model. Spokes from the port to each
# pin, with the nearer ones running out and back, had the same total wire but stages of unequal
# length: in top run 28 the detailed route put the tiles' clk pins 16 ps apart at SS and 14 ps
# at FF, where the estimate had them within 3 ps, and a Vt swap cannot correct both corners,
# since it moves SS about three times as far as FF.
set step [expr {80 * $dbu}]
set pins {}
foreach entry $::sdfec_tile_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [center_of $iterm] x y
  lappend pins [list $inst_name $iterm $x]
}
set pins [lsort -integer -index 2 $pins]

# Buffers from from_x to to_x, at most a step apart, the last one at to_x; returns its net
proc trunk_chain {block master source from_x to_x name} {
  set stages [expr {max(1, int(ceil(abs($to_x - $from_x) / double($::trunk_step))))}]
  set previous $source
  for {set index 1} {$index <= $stages} {incr index} {
    set x [expr {int($from_x + ($to_x - $from_x) * $index / double($stages))}]
    set net [odb::dbNet_create $block clknet_${name}_$index]
    $net setSigType CLOCK
    add_buffer $block $master ${name}_$index $previous $net [band_x $x] $::trunk_band_y
    set previous $net
  }
  return $previous
}

# The riser stands right under the tile's pin. A stage away from the pin, its wire was a leaf
# net, which global route keeps off the clock layers, so top run 22 routed 40 to 85 um of M2
# to each pin. That gave the pins 69 to 127 ps of slew and the tiles' registers 10 ps more spread.
proc trunk_branch {block master source x pins name} {
  upvar 1 risers risers
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] inst_name iterm pin_x
    set net [odb::dbNet_create $block clknet_riser_$inst_name]
    $net setSigType CLOCK
    add_buffer $block $master clock_riser_$inst_name $source $net [band_x $pin_x] $::trunk_band_y
    $iterm connect $net
    dict set risers $inst_name [list $source $net $pin_x 0]
    return
  }
  set half [expr {[llength $pins] / 2}]
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] side {a b} {
    set middle [expr {([lindex $part 0 2] + [lindex $part end 2]) / 2}]
    if {[llength $part] == 1} {
      trunk_branch $block $master $source $x $part ${name}$side
    } else {
      set net [trunk_chain $block $master $source $x $middle ${name}$side]
      trunk_branch $block $master $net $middle $part ${name}$side
    }
  }
}

set ::trunk_step $step
set ::trunk_band_y $band_y
set root_x [expr {([lindex $pins 0 2] + [lindex $pins end 2]) / 2}]
set root_net [trunk_chain $block $trunk_master $port_net $port_x $root_x clock_trunk_root]
set risers {}
trunk_branch $block $trunk_master $root_net $root_x $pins clock_trunk_
puts [format "clock trunk: root %.1f um from the port, tree over %d tile pins" \
  [expr {abs($root_x - $port_x) / double($dbu)}] [llength $pins]]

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

# Late arrival at a tile's registers, their mean by default: its pin's arrival and the
# insertion at its pin's slew
proc tile_registers {inst_name {column 2}} {
  set pin [get_pins $inst_name/clk]
  set slew [get_property $pin slew_max_rise]
  if {$slew eq ""} {
    utl::error FLW 833 "no clock slew at $inst_name/clk"
  }
  return [expr {[pin_arrival $inst_name/clk] + [tile_insertion $slew $column]}]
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

# Pads on the early risers, up to the latest tile's registers before any pad
# The first pad goes on the earliest riser alone, to measure a pad's delay.
set_propagated_clock [all_clocks]
legal_timing
set latest 0
dict for {inst_name riser} $risers {
  set latest [expr {max($latest, [tile_registers $inst_name])}]
}
set step_delay 0
for {set round 0} {$round < 6} {incr round} {
  set earliest ""
  dict for {inst_name riser} $risers {
    set arrival [tile_registers $inst_name]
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

# Riser sizes for what pads leave
# A pad is about 25 ps, so the tiles' clk pins stayed up to 21 ps apart in top run 24. Each
# riser then takes the size that brings its tile nearest the latest. Every size is timed on all
# risers at once with the wires estimated again: timed after a bare swapMaster, a first trim
# put two tiles 15 ps past the latest.
set riser_masters {}
foreach name {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L} {
  set master [[ord::get_db] findMaster $name]
  if {$master ne "NULL"} {
    lappend riser_masters $master
  }
}
set latest 0
dict for {inst_name riser} $risers {
  set latest [expr {max($latest, [tile_registers $inst_name])}]
}
set trials [dict create]
foreach master $riser_masters {
  dict for {inst_name riser} $risers {
    [$block findInst clock_riser_$inst_name] swapMaster $master
  }
  estimate_parasitics -placement
  dict for {inst_name riser} $risers {
    dict set trials $inst_name [$master getName] [tile_registers $inst_name]
  }
}
set resized 0
dict for {inst_name riser} $risers {
  set goal $latest
  set best [$trunk_master getName]
  set best_gap [expr {abs($goal - [dict get $trials $inst_name $best])}]
  dict for {name arrival} [dict get $trials $inst_name] {
    if {abs($goal - $arrival) < $best_gap - 0.5} {
      set best $name
      set best_gap [expr {abs($goal - $arrival)}]
    }
  }
  [$block findInst clock_riser_$inst_name] swapMaster [[ord::get_db] findMaster $best]
  if {$best ne [$trunk_master getName]} {
    incr resized
  }
}
legal_timing

# One target for the top's sinks and the tiles' registers
# The middles of the two spreads meet, since the flat skew check bounds the earliest and latest
# register of the whole block. The top's spread runs late (the groups that the balance leaves
# late), the tiles' runs early. With the means met instead, a prediction of the routed tree put
# the tiles' earliest registers 18 ps under the top's and the skew at 107 ps, against 89 ps.
# The later side sets it: delays go between the clock port and the tree the builder made, each
# next to the port ahead of the earlier ones, or pads on every riser. The delays sit a trunk
# stage apart, to and fro, so that they too are a buffer and 80 um of wire each.
proc tile_range {risers} {
  set earliest ""
  set latest ""
  set values {}
  dict for {inst_name riser} $risers {
    set low [tile_registers $inst_name 1]
    set high [tile_registers $inst_name 3]
    set earliest [expr {$earliest eq "" ? $low : min($earliest, $low)}]
    set latest [expr {$latest eq "" ? $high : max($latest, $high)}]
    lappend values [tile_registers $inst_name]
  }
  return [list $earliest [mean_of $values] $latest]
}
proc sink_range {} {
  set values {}
  dict for {name pin} [clock_sinks] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "sdfec_tile"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [mean_of $values] [tcl::mathfunc::max {*}$values]]
}
proc middle {range} {
  return [expr {([lindex $range 0] + [lindex $range 2]) / 2.0}]
}
set delays 0
set riser_pads 0
# A root delay drives the whole tree's root net and moves the top's sinks by more than a pad
# moves the risers, so each side's first round adds one, to measure its step. Rounds stop at the
# first change of side: with one step for both, top run 31's first trial went to and fro and
# left 5 root delays and 4 pads on every riser, 60 ps of insertion on both sides.
set side_step [dict create pads $step_delay delays $step_delay]
set measured [dict create]
set last_side ""
for {set round 0} {$round < 8} {incr round} {
  set target [middle [tile_range $risers]]
  set mean [middle [sink_range]]
  set side [expr {$mean > $target ? "pads" : "delays"}]
  if {$last_side ne "" && $side ne $last_side} break
  set count [expr {int(floor(abs($target - $mean) / [dict get $side_step $side] + 0.5))}]
  if {!$count} break
  # one element first, to measure the side's step
  if {![dict exists $measured $side]} {
    set count 1
  }
  for {set index 0} {$index < $count} {incr index} {
    if {$side eq "pads"} {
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
      if {[string match clock_trunk_* $name] || [string match clock_riser_* $name] || $name eq "clock_root_delay_$delays"} continue
      $iterm disconnect
      $iterm connect $net
    }
    incr delays
  }
  legal_timing
  set moved [expr {abs(([middle [tile_range $risers]] - [middle [sink_range]]) - ($target - $mean))}]
  if {$moved > 0.0} {
    dict set side_step $side [expr {$moved / $count}]
  }
  dict set measured $side 1
  set last_side $side
}
puts [format "clock trunk: tiles' registers %.1f %.1f %.1f ps, top sinks %.1f %.1f %.1f ps (earliest, mean, latest), %d root delays, %d pads on every riser, %d risers resized" \
  {*}[tile_range $risers] {*}[sink_range] $delays $riser_pads $resized]
dict for {inst_name riser} $risers {
  set pin [get_pins $inst_name/clk]
  puts [format "  %s/clk %.1f ps, slew %.1f ps, registers %.1f ps, %d pads, riser %s" $inst_name \
    [pin_arrival $inst_name/clk] [get_property $pin slew_max_rise] [tile_registers $inst_name] [lindex $riser 3] \
    [[[$block findInst clock_riser_$inst_name] getMaster] getName]]
}
