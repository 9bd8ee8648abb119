# Deliberate test bug: straight wires drawn on every channel net, and with JOG=1 a step through M5
# on the net into u_tile_e2/inner_rd_data[0]
# The top has no detailed route yet, so drawn wires are what the wire part of the check can see.
source flow/sdfec_top/geometry.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set geometry [sdfec_saved_geometry]
set center_x0 [sdfec_dbu [dict get $geometry center_x0]]
set center_x1 [sdfec_dbu [dict get $geometry center_x1]]

proc middle {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each net's segments as one wire, a path a segment
proc draw {net layer segments} {
  set tech [ord::get_db_tech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach segment $segments {
    lassign $segment start end y jog
    $encoder newPath $layer ROUTED
    $encoder addPoint $start $y
    if {$jog} {
      set step [expr {($start + $end) / 2}]
      set up [expr {$y + 2 * [$layer getPitchY]}]
      $encoder addPoint $step $y
      $encoder addTechVia [$tech findVia VIA45]
      $encoder addPoint $step $up
      $encoder addPoint [expr {$step + 200}] $up
      $encoder addTechVia [$tech findVia VIA45]
      $encoder addPoint [expr {$step + 200}] $y
    }
    $encoder addPoint $end $y
  }
  $encoder end
}

set segments [dict create]
foreach side {e w} {
  for {set position 0} {$position < 4} {incr position} {
    set inst [$block findInst u_tile_$side$position]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {![string match inner_* $name] || $net eq "NULL"} continue
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      lassign [middle [$iterm getBBox]] x y
      if {$position == 0} {
        set end [expr {$side eq "e" ? $center_x1 - 1000 : $center_x0 + 1000}]
      } else {
        set end ""
        foreach other [$net getITerms] {
          if {$other ne $iterm && [[[$other getInst] getMaster] getName] eq "sdfec_tile"} {
            set end [lindex [middle [$other getBBox]] 0]
          }
        }
        if {$end eq ""} continue
      }
      set jog [expr {$::env(JOG) && "[$inst getName]/$name" eq "u_tile_e2/inner_rd_data\[0\]"}]
      dict lappend segments $net [list $layer [list $x $end $y $jog]]
    }
  }
}
set drawn 0
dict for {net items} $segments {
  draw $net [lindex $items 0 0] [lmap item $items {lindex $item 1}]
  incr drawn
}
puts "$drawn channel nets drawn"
write_db $::env(OUT)
