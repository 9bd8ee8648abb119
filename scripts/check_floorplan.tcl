# Floorplan and scan targets of one level, on its placed database and its flow settings
# Usage: LEVEL=sdfec_tile SETTINGS=.../vars.tcl openroad -exit -no_init scripts/check_floorplan.tcl
# PLACED may name another placed database; the default is the global placement of the level.
set level $::env(LEVEL)
if {$level eq "sdfec_top"} {
  # The top's targets stand in a file of its own
  if {![file exists scripts/check_floorplan_top.tcl]} {
    puts "FAIL the top's floorplan check scripts/check_floorplan_top.tcl is missing"
    exit 1
  }
  source scripts/check_floorplan_top.tcl
  exit
}
source $::env(SETTINGS)
set results $::env(RESULTS_DIR)
if {[info exists ::env(PLACED)]} {
  set placed $::env(PLACED)
} else {
  set placed $results/3_3_place_gp.odb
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

# Plan of each level
set plan(sdfec_tile) {utilization 52 layer M6 chains 8}
if {![info exists plan($level)]} {
  puts "FAIL no floorplan plan for level $level"
  exit 1
}
set target [dict get $plan($level) utilization]
set layer [dict get $plan($level) layer]
set chains [dict get $plan($level) chains]

# Settings
expect {$::env(FLOORPLAN_UTILIZATION) == $target} "utilization setting $target%" \
  "utilization setting is $::env(FLOORPLAN_UTILIZATION)%, planned $target%"
expect {$::env(MAX_ROUTING_LAYER) eq $layer} "routing up to $layer" \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), planned $layer"
expect {$::env(SCAN_CHAINS) == $chains} "$chains scan chains set" \
  "SCAN_CHAINS is $::env(SCAN_CHAINS), planned $chains"

# Starting utilization, on the floorplan before taps, outside macros and their halos
set start [odb::dbDatabase_create]
odb::read_db $start $results/2_1_floorplan.odb
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set free [expr {double([$core dx]) * [$core dy]}]
set cells 0.0
lassign [concat $::env(MACRO_PLACE_HALO) 0 0] halo_x halo_y
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set free [expr {$free - ([$master getWidth] + 2 * $halo_x * $dbu) * ([$master getHeight] + 2 * $halo_y * $dbu)}]
  } elseif {[$master isCore]} {
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
}
set utilization [expr {100.0 * $cells / $free}]
expect {abs($utilization - $target) <= 1.0} [format "starting utilization %.1f%%" $utilization] \
  [format "starting utilization %.1f%%, planned %d%% within 1 point" $utilization $target]
odb::dbDatabase_destroy $start

# Placed database
read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_side {box} {
  set die [[ord::get_db_block] getDieArea]
  lassign $box layer x0 y0 x1 y1
  if {$x0 == [$die xMin]} {
    return west
  } elseif {$x1 == [$die xMax]} {
    return east
  } elseif {$y1 == [$die yMax]} {
    return north
  } elseif {$y0 == [$die yMin]} {
    return south
  }
  return inside
}

proc pin_y {box} {
  lassign $box layer x0 y0 x1 y1
  return [expr {($y0 + $y1) / 2}]
}

# Unplaced ports
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
expect {[llength $unplaced] == 0} "every port placed" "unplaced ports: [lrange $unplaced 0 9]"

if {$level eq "sdfec_tile"} {
  set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  set first $::env(PIN_FIRST_TRACK)

  # Read lanes: bit i of lane m on M4 track first + 16i + 4m, the same track on both edges
  set bad {}
  foreach prefix {inner_rd outer_rd} side {west east} {
    set lanes 0
    foreach bterm [$block getBTerms] {
      if {[string match "${prefix}_valid*" [$bterm getName]]} {
        incr lanes
      }
    }
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set bit 0
      foreach field {data valid start scale pass bypass} width {128 1 1 4 1 1} {
        for {set k 0} {$k < $width} {incr k} {
          set name "${prefix}_${field}\[[expr {$lane * $width + $k}]\]"
          set box [pin_box $name]
          set track [expr {$first + 16 * $bit + 4 * $lane}]
          if {$box eq "" || [lindex $box 0] ne "M4" || [pin_side $box] ne $side || [pin_y $box] != [lindex $m4_tracks $track]} {
            lappend bad $name
          }
          incr bit
        }
      }
    }
  }
  expect {[llength $bad] == 0} "read lanes on their M4 tracks" \
    "[llength $bad] read lane pins off their M4 track or edge: [lrange $bad 0 4]"

  # Write-back lanes: M6, slot 4i + m rising along the edge, clear of the straps, the same y on both edges
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
            lappend straps [list [$box yMin] [$box yMax]]
          }
        }
      }
    }
  }
  set clearance [expr {$dbu * 0.128}]
  set bad {}
  foreach prefix {inner_wb outer_wb} side {west east} {
    set lanes 0
    foreach bterm [$block getBTerms] {
      if {[string match "${prefix}_valid*" [$bterm getName]]} {
        incr lanes
      }
    }
    set slots {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set bit 0
      foreach field {data decision valid start corrections} width {128 16 1 1 4} {
        for {set k 0} {$k < $width} {incr k} {
          set name "${prefix}_${field}\[[expr {$lane * $width + $k}]\]"
          set box [pin_box $name]
          if {$box eq "" || [lindex $box 0] ne "M6" || [pin_side $box] ne $side} {
            lappend bad $name
          } else {
            lassign $box layer x0 y0 x1 y1
            foreach strap $straps {
              if {$y1 > [lindex $strap 0] - $clearance && $y0 < [lindex $strap 1] + $clearance} {
                lappend bad $name
              }
            }
            lappend slots [list [expr {4 * $bit + $lane}] [pin_y $box] $lane $bit]
            set write_y($prefix,$lane,$bit) [pin_y $box]
          }
          incr bit
        }
      }
    }
    set previous -1
    foreach slot [lsort -integer -index 0 $slots] {
      if {[lindex $slot 1] <= $previous} {
        lappend bad "$prefix slot [lindex $slot 0]"
      }
      set previous [lindex $slot 1]
    }
    set span [expr {[lindex [lsort -integer -index 0 $slots] end 1] - [lindex [lsort -integer -index 0 $slots] 0 1]}]
    if {$span < 0.9 * [$die dy]} {
      lappend bad "$prefix spans [expr {$span / $dbu}] um of the edge"
    }
  }
  foreach key [array names write_y outer_wb,*] {
    set facing [string map {outer_wb inner_wb} $key]
    if {![info exists write_y($facing)] || $write_y($facing) != $write_y($key)} {
      lappend bad "$key faces no inner pin"
    }
  }
  expect {[llength $bad] == 0} "write-back lanes on M6 between the straps" \
    "write-back pins off plan: [lrange $bad 0 4]"

  # Reset and scan: M4 between lanes 0 and 1, facing pairs on one track
  set bad {}
  set pairs {inner_rst outer_rst inner_scan_en outer_scan_en}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend pairs "inner_scan_in\[$chain\]" "outer_scan_out\[$chain\]"
    lappend pairs "inner_scan_out\[$chain\]" "outer_scan_in\[$chain\]"
  }
  foreach {inner outer} $pairs {
    set a [pin_box $inner]
    set b [pin_box $outer]
    if {$a eq "" || $b eq "" || [lindex $a 0] ne "M4" || [lindex $b 0] ne "M4" || [pin_side $a] ne "west" ||
        [pin_side $b] ne "east" || [pin_y $a] != [pin_y $b] ||
        ([lsearch -exact $m4_tracks [pin_y $a]] - $first) % 16 != 2} {
      lappend bad $inner
    }
  }
  expect {[llength $bad] == 0} "reset and scan pins paired on M4" "reset or scan pins off plan: $bad"

  # Clock at the south end of the inner edge
  set box [pin_box clk]
  expect {$box ne "" && [lindex $box 0] eq "M4" && [pin_side $box] eq "west" &&
          [lsearch -exact $m4_tracks [pin_y $box]] < $first} \
    "clk at the south end of the inner edge" "clk is not below the lanes on the inner edge"

  # Keep-outs: no row in the bands along the inner and outer edges
  set band [expr {$::env(CORE_EDGE_SITES) * 54 * $dbu / 1000}]
  set intruding 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < [$die xMin] + $band || [$box xMax] > [$die xMax] - $band} {
      incr intruding
    }
  }
  expect {$intruding == 0 && [llength [$block getRows]] > 0} "edge bands free of rows" \
    "$intruding rows reach into the edge bands"

  # No macros in a tile
  set macros 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr macros
    }
  }
  expect {$macros == 0} "no macros" "$macros macros in the tile"
}

# Scan: every flop an SDFH, and each chain traced from its input port to its output port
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
  } elseif {[regexp {^(DFF|SDFL|ASYNC)} $master]} {
    lappend plain [$inst getName]
  }
}
expect {[llength $plain] == 0 && [llength $flops] > 0} "[llength $flops] flops, all SDFH, and $spare_flops unused spare flops" \
  "[llength $plain] flops are not SDFH: [lrange $plain 0 4]"

proc next_stage {net out_port} {
  # The scan input or output port that a net reaches, through buffers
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

if {$level eq "sdfec_tile"} {
  set complete 0
  set stitched 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
    set out_port "$::env(SCAN_OUT_PORT)\[$chain\]"
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    while {$net ne "NULL"} {
      set found [next_stage $net $out_port]
      if {[llength $found] != 1} {
        break
      }
      lassign [lindex $found 0] kind object
      if {$kind eq "port"} {
        incr complete
        break
      }
      if {[info exists seen($object)] || $length > [llength $flops]} {
        break
      }
      set seen($object) 1
      incr length
      set net [[$object findITerm QN] getNet]
    }
    incr stitched $length
  }
  expect {$complete == $chains && $stitched == [llength $flops]} "$chains chains hold all $stitched flops" \
    "$complete of $chains chains complete, holding $stitched of [llength $flops] flops"
}

foreach item $passed {
  puts "pass $item"
}
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "Floorplan check of $level: [llength $faults] faults"
  exit 1
}
puts "Floorplan check of $level: [llength $passed] items pass"
