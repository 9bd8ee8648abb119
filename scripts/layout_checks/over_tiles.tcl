# Routed signal wires of the top over its tiles
source [file dirname [info script]]/common.tcl

set check "sdfec_top wires over tiles"
set block [open_database $check]
set tech [ord::get_db_tech]

set tiles [tile_insts $block]
if {[llength $tiles] != 8} {
  give_up $check "[llength $tiles] of the 8 tiles in the top"
}
foreach inst $tiles {
  if {![$inst isPlaced]} {
    give_up $check "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set footprint([$inst getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Landing boxes of each net on the tiles
# A wire may enter a tile only where it lands on a pin of its own net, and by at most one pitch
# of the pin's layer, which holds the wire end and a via on the pin.
proc landings {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sdfec_tile"} continue
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set pitch [expr {max([$layer getPitchX], [$layer getPitchY])}]
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
      [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
  }
  return $boxes
}

proc inside {shape box} {
  lassign $shape s0 t0 s1 t1
  lassign $box x0 y0 x1 y1
  return [expr {$s0 >= $x0 && $t0 >= $y0 && $s1 <= $x1 && $t1 <= $y1}]
}

set nets 0
set shapes 0
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set net_shapes [net_shapes $net]
  if {[llength $net_shapes] == 0} continue
  incr nets
  incr shapes [llength $net_shapes]
  set allowed {}
  set looked 0
  foreach shape $net_shapes {
    set box [lrange $shape 2 5]
    foreach name [array names footprint] {
      if {![overlaps $box {*}$footprint($name)]} continue
      if {!$looked} {
        set allowed [landings $net]
        set looked 1
      }
      # only the part inside the footprint must land
      lassign $box s0 t0 s1 t1
      lassign $footprint($name) x0 y0 x1 y1
      set part [list [expr {max($s0, $x0)}] [expr {max($t0, $y0)}] [expr {min($s1, $x1)}] [expr {min($t1, $y1)}]]
      set landed 0
      foreach landing $allowed {
        if {[inside $part $landing]} {
          set landed 1
          break
        }
      }
      if {!$landed} {
        lappend over "[$net getName] [lindex $shape 0] on [lindex $shape 1] over $name"
      }
    }
  }
}

# Global route guides over a tile, for a database that is not routed yet
if {$nets == 0} {
  set guides 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      incr guides
      set rect [$guide getBox]
      foreach name [array names footprint] {
        if {[inside [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $footprint($name)]} {
          incr guided
        }
      }
    }
  }
  give_up $check "no signal net is routed in $::database\
([expr {$guides ? "$guided of $guides global route guides lie wholly inside a tile" : "no global route guides either"}])"
}

set summary [format "%d routed signal nets, %d shapes" $nets $shapes]
write_faults $over
if {[llength $over]} {
  verdict $check 0 "[llength $over] shapes over tiles in $summary (first: [lindex $over 0]; all in\
[file rootname $::env(DB)].faults.txt)"
}
verdict $check 1 "no shape over the 8 tiles but the landings on their pins, $summary"
