# Spare cell groups on a lattice over a level's placeable area
# Each group holds the cells of spare_masters with every input on the group's own tie-low net
# (spare_gNN_low, driven by spare_gNN_tie)
# and every output free. Gates and ties are dont_touch. Flops stay free, since a dont_touch flop
# stops the tree builder, and their tied clock pins keep them off every clock tree.

# role, master: the commonest drive and flavour of each function in release 1.1's routed
# netlists (doc/integration.rst, Spare cells). The kit has no MUX2, so AO22 with an inverter
# stands in for one.
set ::spare_masters {
  inv0 INVx1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  buf0 BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_L
  flop1 SDFHx1_ASAP7_75t_L
}
set ::spare_tie TIELOx1_ASAP7_75t_L

# Placeable sample points of a region (um): row centres every fourth row, one a micron along,
# outside macros with their halo and outside placement blockages. A point on a row piece
# narrower than a group (a gap between SRAMs) is marked so that no group is centred there.
proc spare_samples {region} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $region rx0 ry0 rx1 ry1

  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set left 0; set bottom 0; set right 0; set top 0
    if {$halo ne "NULL"} {
      set left [$halo xMin]; set bottom [$halo yMin]; set right [$halo xMax]; set top [$halo yMax]
    }
    lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set levels [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend levels [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }

  set samples {}
  set index 0
  foreach level [lsort -integer [dict keys $levels]] {
    if {[incr index] % 4 != 1} continue
    foreach segment [dict get $levels $level] {
      lassign $segment sx0 sx1 sy1
      set wide [expr {$sx1 - $sx0 >= 5 * $dbu}]
      set y [expr {($level + $sy1) / 2}]
      if {$y < $ry0 * $dbu || $y > $ry1 * $dbu} continue
      set x0 [expr {max($sx0, round($rx0 * $dbu))}]
      set x1 [expr {min($sx1, round($rx1 * $dbu))}]
      for {set x [expr {$x0 + $dbu / 2}]} {$x < $x1} {incr x $dbu} {
        set free 1
        foreach keepout $keepouts {
          lassign $keepout kx0 ky0 kx1 ky1
          if {$x >= $kx0 && $x <= $kx1 && $y >= $ky0 && $y <= $ky1} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend samples [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $wide]
        }
      }
    }
  }
  return $samples
}

proc spare_nearest {point points} {
  lassign $point x y
  set best 1e30
  foreach other $points {
    lassign $other ox oy
    set distance [expr {hypot($x - $ox, $y - $oy)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc spare_wide_nearest {point samples} {
  lassign $point x y wide
  if {$wide} {
    return [list $x $y]
  }
  set best {}
  set best_distance 1e30
  foreach sample $samples {
    if {![lindex $sample 2]} continue
    set distance [expr {hypot([lindex $sample 0] - $x, [lindex $sample 1] - $y)}]
    if {$distance < $best_distance} {
      set best [lrange $sample 0 1]
      set best_distance $distance
    }
  }
  return $best
}

# Group centres: a lattice of about count points over the region, each moved to the nearest
# placeable sample and dropped when another centre lies within half a pitch. Groups are then
# added at the worst covered sample until every sample lies within cover (um) of one.
proc spare_centres {region count cover samples} {
  lassign $region x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set columns [expr {max(1, round(sqrt($count * $width / $height)))}]
  set rows [expr {int(ceil($count / double($columns)))}]
  set pitch_x [expr {$width / $columns}]
  set pitch_y [expr {$height / $rows}]
  set merge [expr {min($pitch_x, $pitch_y) / 2}]

  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set point [list [expr {$x0 + ($column + 0.5) * $pitch_x}] [expr {$y0 + ($row + 0.5) * $pitch_y}]]
      set best {}
      set best_distance 1e30
      foreach sample $samples {
        if {![lindex $sample 2]} continue
        set distance [expr {hypot([lindex $sample 0] - [lindex $point 0], [lindex $sample 1] - [lindex $point 1])}]
        if {$distance < $best_distance} {
          set best $sample
          set best_distance $distance
        }
      }
      if {$best ne {} && ($centres eq {} || [spare_nearest $best $centres] >= $merge)} {
        lappend centres [lrange $best 0 1]
      }
    }
  }

  while 1 {
    set worst {}
    set worst_distance 0
    foreach sample $samples {
      set distance [spare_nearest $sample $centres]
      if {$distance > $worst_distance} {
        set worst $sample
        set worst_distance $distance
      }
    }
    if {$worst_distance <= $cover} break
    set added [spare_wide_nearest $worst $samples]
    if {[lsearch -exact $centres $added] >= 0} {
      utl::error FLW 812 "spares: the point [lrange $worst 0 1] lies [format %.1f $worst_distance] um from the nearest group, and no free place for a group is nearer"
    }
    lappend centres $added
  }
  return [list $centres $worst_distance]
}

# Cells of one group side by side from its centre, four to a row
proc spare_group {name centre} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  lassign $centre x y
  set x [expr {round($x * $dbu) / $site_width * $site_width}]
  set y [expr {round($y * $dbu) / $row_height * $row_height}]

  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${name}_tie]
  set net [odb::dbNet_create $block ${name}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "OUTPUT"} {
      $iterm connect $net
    }
  }
  set cells [list $tie]
  foreach {role master} $::spare_masters {
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getIoType] eq "INPUT"} {
        $iterm connect $net
      }
    }
    lappend cells $inst
  }
  # global_connect skips dont_touch cells, so their supply pins are joined here.
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type in {POWER GROUND}} {
        $iterm connect [spare_supply $type]
      }
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $net setDoNotTouch 1

  set cursor $x
  set line 0
  foreach inst $cells {
    if {$line % 4 == 0 && $line > 0} {
      set cursor $x
      incr y $row_height
    }
    $inst setLocation $cursor $y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    incr line
  }
  return [llength $cells]
}

proc spare_insert {region count cover} {
  set samples [spare_samples $region]
  if {[llength $samples] == 0} {
    utl::error FLW 811 "spares: no placeable point in the region $region"
  }
  lassign [spare_centres $region $count $cover $samples] centres worst
  set cells 0
  set index 0
  foreach centre $centres {
    incr cells [spare_group [format spare_g%02d $index] $centre]
    incr index
  }
  puts [format "Spares: %d groups, %d cells, every one of %d placeable points within %.1f um of a group centre" \
    [llength $centres] $cells [llength $samples] $worst]
}

proc spare_supply {type} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq $type && [$net isSpecial]} {
      return $net
    }
  }
  utl::error FLW 813 "spares: the block has no $type net"
}

proc spare_core_region {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  return [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
    [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
}
