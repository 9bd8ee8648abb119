# SRAM clocks onto the register tree, then repair against the built tree
source flow/common/procs.tcl
set block [ord::get_db_block]

# An ungated leaf net of clk's tree: driven by a tree buffer, with flops among its sinks, no
# clock gate between it and the clock port, and clk at its root. Without the last test, top
# runs 16 and 17 hung a SRAM on a leaf of apb_pclk's tree.
proc ungated_leaf_nets {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
          set drives_flops 1
          break
        }
      }
    }
    if {!$drives_flops} continue
    set gated 0
    set root ""
    set upstream $inst
    while {1} {
      set input [[$upstream findITerm A] getNet]
      if {$input eq "NULL"} break
      set driver ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        foreach bterm [$input getBTerms] {
          set root [$bterm getName]
        }
        break
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gated 1
        break
      }
      if {[$driver findITerm A] eq "NULL"} break
      set upstream $driver
    }
    if {!$gated && $root eq "clk"} {
      lappend leaves [list $net {*}[center_of $inst]]
    }
  }
  return $leaves
}

set leaves [ungated_leaf_nets $block]
if {![llength $leaves]} {
  utl::error FLW 820 "no ungated leaf of the clock tree found for the SRAMs"
}
# Each SRAM gets a leaf buffer of its own, a sibling of the nearest ungated leaf buffer: hung
# straight on the leaf nets, the SRAMs' pins and wires put 45 register clock pins of top run 9
# over the 60 ps clock slew limit at TT.
set srams [dict create]
foreach entry $::sdfec_sram_clock_pins {
  lassign $entry inst_name pin
  dict lappend srams $inst_name $pin
}
set dbu [$block getDbUnitsPerMicron]
set sram_buffers 0
dict for {inst_name pins} $srams {
  set inst [$block findInst $inst_name]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [center_of [$inst findITerm $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  # the leaf buffer's own input net feeds the SRAM's buffer
  set leaf_buffer ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set source [[$leaf_buffer findITerm A] getNet]
  set load [odb::dbNet_create $block clknet_sram_$sram_buffers]
  $load setSigType CLOCK
  # just west of the SRAM's halo, where its clock pins are, and with two rows at the row's
  # edge towards the band, since the gaps between SRAM columns hold no rows
  set box [$inst getBBox]
  set bx [expr {[$box xMin] - round(2.0 * $dbu)}]
  if {$::sdfec_sram_rows == 2} {
    set die [$block getDieArea]
    if {[$box yMin] > ([$die yMin] + [$die yMax]) / 2} {
      set y [expr {[$box yMin] - round(2.0 * $dbu)}]
    } else {
      set y [expr {[$box yMax] + round(1.5 * $dbu)}]
    }
  }
  add_buffer $block [$leaf_buffer getMaster] clkbuf_sram_$sram_buffers $source $load $bx $y
  foreach pin $pins {
    [$inst findITerm $pin] connect $load
  }
  puts [format "%s (%s) on clkbuf_sram_%d, a sibling of %s %.1f um away" $inst_name [join $pins ", "] \
    $sram_buffers [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
  incr sram_buffers
}

# Gate branches to one arrival, then the tiles on their own trunk, timed against the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW_DIR)/leaf_place.tcl
source $::env(TOP_FLOW_DIR)/gate_balance.tcl
source $::env(TOP_FLOW_DIR)/clock_trunk.tcl

# Tile-to-tile nets join facing pins across a channel with no top cell, so no repair may touch
# them. Hold repair of top run 18a put a buffer on each of five of them; the buffers could only
# go to the center, and global route then took those nets back over the west tiles (1,032
# gcells over capacity). The flag stays in the database for the later repairs.
set kept 0
foreach net [$block getNets] {
  set tile_pins 0
  set other_pins [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sdfec_tile"} {
      incr tile_pins
    } else {
      incr other_pins
    }
  }
  if {$tile_pins == 2 && $other_pins == 0} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "tile-to-tile nets kept from repair: $kept"

# Port budgets count from the built tree, so the SDC is read again before timing repair
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_setup 4_1_cts_unrepaired

repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
report_setup 4_1_cts
