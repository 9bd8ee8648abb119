# Nets through the top's channels, between neighbouring tiles and from the center to e0 and w0
source [file dirname [info script]]/common.tcl
source flow/sdfec_top/geometry.tcl

set check "sdfec_top channel nets"
set block [open_database $check]

# Tiles and channels
# Channel k of a side lies on the center side of tile position k.
set geometry [sdfec_saved_geometry]
set center_x0 [sdfec_dbu [dict get $geometry center_x0]]
set center_x1 [sdfec_dbu [dict get $geometry center_x1]]
foreach side {e w} {
  for {set position 0} {$position < 4} {incr position} {
    set inst [$block findInst u_tile_$side$position]
    if {$inst eq "NULL"} {
      give_up $check "u_tile_$side$position is missing"
    }
    if {![$inst isPlaced]} {
      give_up $check "u_tile_$side$position is not placed"
    }
    set tile($side$position) $inst
    set box [$inst getBBox]
    set edge($side$position) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach side {e w} {
  for {set position 0} {$position < 4} {incr position} {
    lassign $edge($side$position) x0 y0 x1 y1
    if {$side eq "e"} {
      set from [expr {$position == 0 ? $center_x1 : [lindex $edge(e[expr {$position - 1}]) 2]}]
      set channel($side$position) [list $from $y0 $x0 $y1]
    } else {
      set to [expr {$position == 0 ? $center_x0 : [lindex $edge(w[expr {$position - 1}]) 0]}]
      set channel($side$position) [list $x1 $y0 $to $y1]
    }
  }
}

# Pin of a tile's terminal as its layer and box, and whether it touches the edge at x
proc pin_of {iterm} {
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  set box [$iterm getBBox]
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc on_edge {pin x} {
  lassign $pin layer x0 y0 x1 y1
  return [expr {$x0 == $x || $x1 == $x}]
}

# Wires of a net in a channel: each shape that reaches into it must be a wire on the pin's
# layer and track, and those wires must cover the channel from side to side
proc straight {net pin box} {
  lassign $pin layer p0 q0 p1 q1
  set track [expr {($q0 + $q1) / 2}]
  lassign $box x0 y0 x1 y1
  set spans {}
  foreach shape [net_shapes $net] {
    lassign $shape kind shape_layer s0 t0 s1 t1
    if {![overlaps [lrange $shape 2 5] $x0 $y0 $x1 $y1]} continue
    if {$kind ne "wire" || $shape_layer ne $layer || ($t0 + $t1) / 2 != $track || $s1 - $s0 < $t1 - $t0} {
      return "leaves the track ($kind on $shape_layer)"
    }
    lappend spans [list $s0 $s1]
  }
  set reach $x0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span s0 s1
    if {$s0 > $reach} break
    set reach [expr {max($reach, $s1)}]
  }
  if {$reach < $x1} {
    return "does not cross the channel"
  }
  return ""
}

# Global route guides of a net in a channel, when it has no wires: any on another layer
proc guided {net pin box} {
  set layer [lindex $pin 0]
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    return none
  }
  lassign $box x0 y0 x1 y1
  foreach guide $guides {
    set rect [$guide getBox]
    if {[$rect xMin] >= $x0 && [$rect xMax] <= $x1 && [[$guide getLayer] getName] ne $layer} {
      return off
    }
  }
  return straight
}

# Channel nets, each taken once
set faults {}
set nets 0
set single 0
set unrouted 0
set guide_count [dict create none 0 off 0 straight 0]
foreach side {e w} {
  for {set position 0} {$position < 4} {incr position} {
    set inst $tile($side$position)
    lassign $edge($side$position) x0 y0 x1 y1
    # Inner pins face the center: the west edge of an east tile, the east edge of a west one
    set inner_x [expr {$side eq "e" ? $x0 : $x1}]
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match inner_* $name]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      # Tile outputs that nothing at the top loads join nothing and are left out: the inner
      # write-back lane 3 of tiles 1 to 3 (the next tile has three outer lanes) and a few decision
      # and correction bits.
      if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        incr single
        continue
      }
      incr nets
      set pin [pin_of $iterm]
      set label "[$inst getName]/$name"
      set box $channel($side$position)

      if {![on_edge $pin $inner_x]} {
        lappend faults "$label is not on the inner edge"
      }

      # Other pins on the net
      set tiles {}
      set cells {}
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        if {[[$other getInst] getMaster] eq [$inst getMaster]} {
          lappend tiles $other
        } else {
          lappend cells $other
        }
      }
      if {$position > 0} {
        # Tile to tile: only the facing outer pin of the next tile towards the center
        set partner $tile($side[expr {$position - 1}])
        set outer_x [expr {$side eq "e" ? [lindex $edge($side[expr {$position - 1}]) 2] : [lindex $edge($side[expr {$position - 1}]) 0]}]
        if {[llength $tiles] != 1 || [[lindex $tiles 0] getInst] ne $partner || [llength $cells] > 0 ||
            [llength [$net getBTerms]] > 0} {
          lappend faults "$label joins [llength $tiles] tile pins, [llength $cells] top-level cells and [llength [$net getBTerms]] ports"
          continue
        }
        set facing [lindex $tiles 0]
        set facing_pin [pin_of $facing]
        if {![string match outer_* [[$facing getMTerm] getName]] || ![on_edge $facing_pin $outer_x]} {
          lappend faults "$label faces [$partner getName]/[[$facing getMTerm] getName], not an outer pin on its edge"
        }
        if {[lindex $pin 0] ne [lindex $facing_pin 0] ||
            [lindex $pin 2] + [lindex $pin 4] != [lindex $facing_pin 2] + [lindex $facing_pin 4]} {
          lappend faults "$label and [$partner getName]/[[$facing getMTerm] getName] are not on one track"
        }
      } else {
        # Center to tile: no cell in the channel. The same net may reach the innermost tile of
        # the other side (reset and scan enable do), but no tile further out.
        foreach other $tiles {
          if {![regexp {^u_tile_[ew]0$} [[$other getInst] getName]]} {
            lappend faults "$label joins [[$other getInst] getName]"
          }
        }
        foreach other $cells {
          set cell_box [[$other getInst] getBBox]
          if {[overlaps [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]] {*}$box]} {
            lappend faults "$label has [[$other getInst] getName] in the channel"
          }
        }
      }

      # Wires, or failing those the guides
      if {[$net getWire] ne "NULL"} {
        set problem [straight $net $pin $box]
        if {$problem ne ""} {
          lappend faults "$label [$net getName] $problem"
        }
      } else {
        incr unrouted
        dict incr guide_count [guided $net $pin $box]
      }
    }
  }
}

# Outer pins towards a next tile must all be on nets taken above
foreach side {e w} {
  for {set position 0} {$position < 3} {incr position} {
    set next $tile($side[expr {$position + 1}])
    foreach iterm [$tile($side$position) getITerms] {
      if {![string match outer_* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set reached 0
      foreach other [$net getITerms] {
        if {[$other getInst] eq $next && [string match inner_* [[$other getMTerm] getName]]} {
          set reached 1
        }
      }
      if {!$reached} {
        lappend faults "u_tile_$side$position/[[$iterm getMTerm] getName] reaches no inner pin of [$next getName]"
      }
    }
  }
}

if {$nets == 0} {
  give_up $check "no net on the tiles' inner pins"
}
set summary "$nets nets through 8 channels ($single unloaded tile outputs left out)"
write_faults $faults
if {[llength $faults]} {
  verdict $check 0 "[llength $faults] faults in $summary (first: [lindex $faults 0]; all in\
[file rootname $::env(DB)].faults.txt)"
}
# Without detailed routing the pins and cells are judged and the guides counted, but the check
# fails, since the wires are what it is for.
if {$unrouted > 0} {
  verdict $check 0 [format "%s, pins aligned and no cell on any, but %d are not routed\
(global route guides: %d on the pin layer only, %d on another layer, %d without guides)" \
    $summary $unrouted [dict get $guide_count straight] [dict get $guide_count off] [dict get $guide_count none]]
}
verdict $check 1 "$summary, pins aligned, straight wires, no cell on any"
