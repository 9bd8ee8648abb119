# Tile pins, placed once the grid stands so that the M6 pins can keep clear of its straps
# The inner edge is west and the outer edge east. Both edges use the same tracks, and a west
# tile is placed MY, which keeps every y, so facing pins of neighbouring tiles always meet.

# Lane pins as {lane bit port}, bits counted through the fields in the order given
proc lane_pins {block prefix fields} {
  set lanes 0
  foreach bterm [$block getBTerms] {
    if {[string match "${prefix}_valid*" [$bterm getName]]} {
      incr lanes
    }
  }
  set widths {}
  foreach field $fields {
    set bits 0
    foreach bterm [$block getBTerms] {
      if {[string match "${prefix}_${field}\\\[*" [$bterm getName]]} {
        incr bits
      }
    }
    lappend widths [expr {$bits / $lanes}]
  }
  set pins {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set bit 0
    foreach field $fields width $widths {
      for {set k 0} {$k < $width} {incr k} {
        lappend pins [list $lane $bit "${prefix}_${field}\[[expr {$lane * $width + $k}]\]"]
        incr bit
      }
    }
  }
  return $pins
}

# One pin on the inner or outer edge, centred on y
proc edge_pin {block name layer side y} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set die [$block getDieArea]
  set length [expr {[$block getDbUnitsPerMicron] / 5}]
  set half [expr {[$layer getWidth] / 2}]
  if {$side eq "inner"} {
    set x0 [$die xMin]
  } else {
    set x0 [expr {[$die xMax] - $length}]
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x0 [expr {$y - $half}] [expr {$x0 + $length}] [expr {$y + $half}]
  $pin setPlacementStatus FIRM
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set m6 [$tech findLayer M6]
set m4_tracks [[$block findTrackGrid $m4] getGridY]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set first $::env(PIN_FIRST_TRACK)

# Read lanes
# Bit i of lane m on M4 track first + 16i + 4m, counted from the south end of the edge.
set read_fields {data valid start scale pass bypass}
set read_pins [lane_pins $block inner_rd $read_fields]
set read_lanes [expr {[lindex $read_pins end 0] + 1}]
set lane_bits [expr {[llength $read_pins] / $read_lanes}]
foreach side {inner outer} prefix {inner_rd outer_rd} {
  foreach pin [lane_pins $block $prefix $read_fields] {
    lassign $pin lane bit name
    set track [expr {$first + 4 * ($read_lanes * $bit + $lane)}]
    edge_pin $block $name $m4 $side [lindex $m4_tracks $track]
  }
}

# Reset and scan
# Pairs that face each other share a track, midway between a lane 0 and a lane 1 pin.
set control(inner) {inner_rst inner_scan_en}
set control(outer) {outer_rst outer_scan_en}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend control(inner) "inner_scan_in\[$chain\]"
  lappend control(outer) "outer_scan_out\[$chain\]"
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend control(inner) "inner_scan_out\[$chain\]"
  lappend control(outer) "outer_scan_in\[$chain\]"
}
set slots [llength $control(inner)]
foreach side {inner outer} {
  set slot 0
  foreach name $control($side) {
    set bit [expr {int(($slot + 0.5) * $lane_bits / $slots)}]
    set track [expr {$first + 4 * $read_lanes * $bit + 2}]
    edge_pin $block $name $m4 $side [lindex $m4_tracks $track]
    incr slot
  }
}

# Clock at the south end of the inner edge, below every lane
edge_pin $block clk $m4 inner [lindex $m4_tracks $::env(CLOCK_PIN_TRACK)]

# Free M6 tracks
# A track is free when a pin on it keeps 0.128 um from every M6 strap of the grid.
set clearance [expr {[$block getDbUnitsPerMicron] * 128 / 1000 + [$m6 getWidth] / 2}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m6} {
        lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
}
set core [$block getCoreArea]
set free {}
foreach y $m6_tracks {
  if {$y < [$core yMin] || $y > [$core yMax]} {
    continue
  }
  set clear 1
  foreach strap $straps {
    if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} {
      set clear 0
    }
  }
  if {$clear} {
    lappend free $y
  }
}

# Write-back lanes
# Bit i of lane m takes slot 4i + m, and the slots are spread evenly over the free M6 tracks.
set write_fields {data decision valid start corrections}
set write_pins [lane_pins $block inner_wb $write_fields]
set write_lanes [expr {[lindex $write_pins end 0] + 1}]
set write_slots [llength $write_pins]
if {[llength $free] < $write_slots} {
  error "[llength $free] free M6 tracks for $write_slots write-back pins"
}
foreach side {inner outer} prefix {inner_wb outer_wb} {
  foreach pin [lane_pins $block $prefix $write_fields] {
    lassign $pin lane bit name
    set slot [expr {$write_lanes * $bit + $lane}]
    edge_pin $block $name $m6 $side [lindex $free [expr {$slot * [llength $free] / $write_slots}]]
  }
}

# Every port must have its place in the plan
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
puts "Pins: $read_lanes read lanes of $lane_bits bits on M4, $write_lanes write-back lanes on [llength $free] free M6 tracks"
