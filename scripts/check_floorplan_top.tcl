# Floorplan, keep-outs, grid and scan of the top, on its placed database
# Usage: RESULTS=... SETTINGS=.../vars.tcl openroad -exit -no_init scripts/check_floorplan_top.tcl
# PLACED may name another placed database; the default is the detailed placement.
source $::env(SETTINGS)
source flow/sdfec_top/geometry.tcl
source flow/common/procs.tcl

set results $::env(RESULTS)
if {[info exists ::env(PLACED)]} {
  set placed $::env(PLACED)
} else {
  set placed $results/3_place.odb
}
set faults {}
set passed {}

proc expect {condition good bad} {
  if {[uplevel 1 [list expr $condition]]} {
    lappend ::passed $good
  } else {
    lappend ::faults $bad
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set geometry [sdfec_saved_geometry]
set center_x0 [sdfec_dbu [dict get $geometry center_x0]]
set center_x1 [sdfec_dbu [dict get $geometry center_x1]]
set band [sdfec_dbu [dict get $geometry band]]
set tile_width [sdfec_dbu [dict get $geometry tile_width]]

# die
expect {[sdfec_dbu [dict get $geometry width]] == [$die dx] && [sdfec_dbu [dict get $geometry height]] == [$die dy]} \
  [format "die %.3f x %.3f um as planned" [um [$die dx]] [um [$die dy]]] "die differs from the recorded plan"

# center utilization, flops counted as their scan twins
set sram_area 0.0
set logic_area 0.0
set halo [sdfec_dbu 1.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeregfile_128x64"} {
    set sram_area [expr {$sram_area + double([$master getWidth] + 2 * $halo) * ([$master getHeight] + 2 * $halo)}]
  } elseif {[$master isCore] && ![string match TAPCELL* [$master getName]]} {
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set center_area [expr {double($center_x1 - $center_x0) * [$die dy]}]
set utilization [expr {100.0 * $logic_area / ($center_area - $sram_area)}]
puts [format "info center %.1f um wide, logic %.0f um2, %.1f%% of the free center" \
  [um [expr {$center_x1 - $center_x0}]] [expr {$logic_area / $dbu / $dbu}] $utilization]

# tiles
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m6_grid [$block findTrackGrid [$tech findLayer M6]]
set bad {}
set tiles 0
foreach side {e w} {
  for {set position 0} {$position < 4} {incr position} {
    set inst [$block findInst u_tile_$side$position]
    if {$inst eq "NULL"} {
      lappend bad "u_tile_$side$position missing"
      continue
    }
    incr tiles
    lassign [dict get $geometry tile $side$position] x y orientation
    set box [$inst getBBox]
    if {[$box xMin] != [sdfec_dbu $x] || [$box yMin] != [sdfec_dbu $y] || [$inst getOrient] ne $orientation} {
      lappend bad "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient]"
    }
    # channel on the center side
    if {$side eq "e"} {
      set channel [expr {[$box xMin] - ($position == 0 ? $center_x1 : [[[$block findInst u_tile_e[expr {$position - 1}]] getBBox] xMax])}]
    } else {
      set channel [expr {($position == 0 ? $center_x0 : [[[$block findInst u_tile_w[expr {$position - 1}]] getBBox] xMin]) - [$box xMax]}]
    }
    if {$channel < [sdfec_dbu $::sdfec_channel] || $channel > [sdfec_dbu [expr {$::sdfec_channel + $::sdfec_site_width}]]} {
      lappend bad "[$inst getName] channel [um $channel] um"
    }
    # signal pins on the top's M4 and M6 tracks; R0 and MY both keep every y
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [[$shape getTechLayer] getName]
          if {$layer ni {M4 M6}} continue
          set center_y [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
          set grid [expr {$layer eq "M4" ? $m4_grid : $m6_grid}]
          set tracks [$grid getGridY]
          if {($center_y - [lindex $tracks 0]) % ([lindex $tracks 1] - [lindex $tracks 0]) != 0} {
            lappend bad "[$inst getName]/[[$iterm getMTerm] getName] off the $layer tracks"
          }
        }
      }
    }
  }
}
expect {$tiles == 8 && [llength $bad] == 0} "8 tiles in place, west ones MY, 4 um channels, pins on the top's tracks" \
  "tiles off plan: [lrange $bad 0 4]"

# SRAM row: 16 upright SRAMs in the plan's pair order, pins west, pin centers on M4 tracks
proc on_tracks {value tracks} {
  set offset [lindex $tracks 0]
  return [expr {($value - $offset) % ([lindex $tracks 1] - $offset) == 0}]
}
set placed_banks {}
set row_y {}
set bad {}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  lappend srams $inst
  set bank [lindex [regexp -all -inline {\d+} [$inst getName]] end]
  set box [$inst getBBox]
  lappend placed_banks [list [$box xMin] $bank]
  lappend row_y [$box yMin]
  if {[$inst getOrient] ne $::sdfec_sram_orientation} {
    lappend bad "bank $bank [$inst getOrient]"
  }
  if {[$box xMin] < $center_x0 || [$box xMax] > $center_x1} {
    lappend bad "bank $bank outside the center"
  }
  lassign [center_of [$inst findITerm {rdata_out[0]}]] pin_x pin_y
  if {![on_tracks $pin_y [$m4_grid getGridY]]} {
    lappend bad "bank $bank pins off the M4 tracks"
  }
  if {$pin_x - [$box xMin] > [sdfec_dbu 0.1]} {
    lappend bad "bank $bank pins not on its west edge"
  }
}
set order {}
foreach item [lsort -integer -index 0 $placed_banks] {
  lappend order [lindex $item 1]
}
if {[llength [lsort -unique $row_y]] != 1} {
  lappend bad "SRAMs on [llength [lsort -unique $row_y]] rows"
}
set planned {0 1 8 9 4 5 12 13 2 3 10 11 6 7 14 15}
expect {[llength $srams] == 16 && $order eq $planned && [llength $bad] == 0} \
  "16 SRAMs $::sdfec_sram_orientation in one row, banks $planned from west, pins on M4 tracks" \
  "SRAMs off plan: banks $order [lrange $bad 0 4]"

# keep-outs: tiles and channels above the clock band, and until the clock tree no row in the band under them
set above 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] yMin] == $band} {
    incr above
  }
}
lassign [sdfec_band_spans] west_x0 west_x1 east_x0 east_x1
set below 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band && [string match band_row_* [$row getName]]} {
    incr below
  } elseif {[$box yMax] <= $band && ([overlaps $box $west_x0 0 $west_x1 $band] || [overlaps $box $east_x0 0 $east_x1 $band])} {
    incr below
  }
}
set m7 [$tech findLayer M7]
set covered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sdfec_tile"} continue
  set box [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape getTechLayer] eq $m7 && [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax] &&
        [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
      incr covered
    }
  }
}
expect {$above == 16 && $below == 0 && $covered == 8} "keep-outs over 8 tiles and 8 channels, clock band closed, M7 blocked over tiles" \
  "keep-outs: $above over tiles and channels, $below rows in the band under the tiles, $covered tiles under an M7 obstruction"

set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $center_x0 || [$box xMin] >= $center_x1} {
    set x [$box xMin]
    if {$x >= [sdfec_dbu $::sdfec_end_margin] && $x < [$die xMax] - [sdfec_dbu $::sdfec_end_margin]} {
      lappend intruders [$inst getName]
    }
  }
}
expect {[llength $intruders] == 0} "no cell over a tile, in a channel or in the clock band" \
  "[llength $intruders] cells over tiles, in channels or in the clock band: [lrange $intruders 0 4]"

# ports
set bad {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend bad "[$bterm getName] unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set north [expr {[$box yMax] == [$die yMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set inside [expr {$middle >= $center_x0 && $middle <= $center_x1}]
  if {!$inside || ([string match din_* [$bterm getName]] ? !$north : !$south)} {
    lappend bad [$bterm getName]
  }
}
expect {[llength $bad] == 0} "din on the north edge of the center, other ports on its south edge" \
  "ports off their edge: [lrange $bad 0 4]"

# grid: M6 in the center only over the SRAMs, where their grid drops onto the supply bars
set center_m6 0
set layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      dict incr layers $layer
      if {$layer eq "M6" && [$box getDX] > [sdfec_dbu 1.0] && [$box xMin] >= $center_x0 && [$box xMax] <= $center_x1} {
        set over_sram 0
        foreach sram $srams {
          set sram_box [$sram getBBox]
          if {[$box xMin] >= [$sram_box xMin] - $halo && [$box xMax] <= [$sram_box xMax] + $halo &&
              [$box yMin] >= [$sram_box yMin] - $halo && [$box yMax] <= [$sram_box yMax] + $halo} {
            set over_sram 1
          }
        }
        if {!$over_sram} {
          incr center_m6
        }
      }
    }
  }
}
expect {$center_m6 == 0 && [dict exists $layers M7] && [dict exists $layers M8] && [dict exists $layers M9]} \
  "M7, M8 and M9 mesh, M6 in the center only over the SRAMs" "grid layers $layers, $center_m6 M6 straps in the center off the SRAMs"

# SRAM supply: every M4 supply bar of every SRAM meets a via from the grid
# The bars are moved by the SRAM's origin only, which holds for R0 alone.
set upright 1
set m4 [$tech findLayer M4]
set bars 0
set fed 0
foreach sram $srams {
  if {[$sram getOrient] ne "R0"} {
    set upright 0
  }
  lassign [$sram getLocation] origin_x origin_y
  set sram_box [$sram getBBox]
  foreach net_name {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || ![overlaps $box [$sram_box xMin] [$sram_box yMin] [$sram_box xMax] [$sram_box yMax]]} continue
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M4"} {
          lappend vias $box
        }
      }
    }
    foreach mpin [[[$sram getMaster] findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m4} continue
        incr bars
        set x0 [expr {$origin_x + [$shape xMin]}]
        set y0 [expr {$origin_y + [$shape yMin]}]
        set x1 [expr {$origin_x + [$shape xMax]}]
        set y1 [expr {$origin_y + [$shape yMax]}]
        foreach via $vias {
          if {[overlaps $via $x0 $y0 $x1 $y1]} {
            incr fed
            break
          }
        }
      }
    }
  }
}
expect {$bars > 0 && $fed == $bars && $upright} \
  "all $bars SRAM supply bars meet the grid" "$fed of $bars SRAM supply bars meet the grid[expr {$upright ? "" : ", and bars are only checked on upright SRAMs"}]"

# scan: every flop but the reset synchronizers is an SDFH on one of the top's or the tiles' chains
# An unused spare flop drives nothing and stays off the chains; a used one is counted.
set flops {}
set plain {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_g* [$inst getName]] && [string match SDFH* $master] && [[$inst findITerm QN] getNet] eq "NULL"} {
    incr spare_flops
  } elseif {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDFL|ASYNC)} $master] && ![string match DFFASRHQN* $master]} {
    lappend plain [$inst getName]
  }
}
expect {[llength $plain] == 0} "[llength $flops] flops, all SDFH but the reset synchronizers, and $spare_flops unused spare flops" \
  "[llength $plain] flops are not SDFH: [lrange $plain 0 4]"

proc clock_source {iterm} {
  # Port that clocks a pin, back through buffers and clock gates
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc next_stage {net out_port} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* $master] && [$iterm isInputSignal]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_stage $output $out_port]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $out_port} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set bad {}
set stitched 0
set chains 0
foreach {clock indices} $::env(TOP_SCAN_CHAINS) {
  foreach chain $indices {
    set port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set out_port "$::env(SCAN_OUT_PORT)\[$chain\]"
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last ""
    set complete 0
    while {$net ne "NULL"} {
      set found [next_stage $net $out_port]
      if {[llength $found] != 1} break
      lassign [lindex $found 0] kind object
      if {$kind eq "port"} {
        set complete 1
        break
      }
      if {[info exists seen($object)]} break
      set seen($object) 1
      incr length
      set last $object
      if {[clock_source [$object findITerm CLK]] ne $clock} {
        lappend bad "chain $chain: [$object getName] is not on $clock"
      }
      set net [[$object findITerm QN] getNet]
    }
    if {!$complete} {
      lappend bad "chain $chain is open after $length flops"
    } elseif {[string match *metastable* [$last getName]]} {
      lappend bad "chain $chain ends on a synchronizer's first stage"
    }
    incr stitched $length
    incr chains
  }
}
expect {[llength $bad] == 0 && $stitched == [llength $flops]} "$chains top chains hold all $stitched flops, one clock each" \
  "scan: $stitched of [llength $flops] flops on $chains chains; [lrange $bad 0 4]"

# lane registers near their side's edge of the center
set reach [sdfec_dbu 15.0]
set near 0
set lanes 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^gen_side\[([01])\]\.u_lanes\.} $name -> side] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  incr lanes
  set box [$inst getBBox]
  if {$side == 0 ? [$box xMin] >= $center_x1 - $reach : [$box xMax] <= $center_x0 + $reach} {
    incr near
  }
}
puts [format "info %d of %d lane flops within 15 um of their edge" $near $lanes]

foreach item $passed {
  puts "pass $item"
}
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "Floorplan check of sdfec_top: [llength $faults] faults"
  exit 1
}
puts "Floorplan check of sdfec_top: [llength $passed] items pass"
