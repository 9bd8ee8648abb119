# Spare cell groups of one level: reach, share, ties and scan
source [file dirname [info script]]/common.tcl

set check "$::env(LEVEL) spare cells"
set reach 25.0
set share_low 0.75
set share_high 1.5
set roles {inv0 inv1 buf0 nand2 nor2 aoi21 oai21 ao22 xor2 flop0 flop1 tie}

set block [open_database $check]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top [expr {$::env(LEVEL) eq "sdfec_top"}]

set faults {}
set kinds [dict create]
proc fault {kind text} {
  lappend ::faults $text
  dict incr ::kinds $kind
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Region: the tile's core, the top's center span
if {$top} {
  source flow/sdfec_top/geometry.tcl
  if {[catch {sdfec_saved_geometry} geometry]} {
    give_up $check "the strip geometry cannot be read ($geometry)"
  }
  set band [sdfec_dbu [dict get $geometry band]]
  set region [list [sdfec_dbu [dict get $geometry center_x0]] [$core yMin] \
    [sdfec_dbu [dict get $geometry center_x1]] [$core yMax]]
} else {
  set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}
lassign $region region_x0 region_y0 region_x1 region_y1

# Keep-outs: macros with their halo, and hard placement blockages
# The flow cuts the rows around the macros but leaves no halo on them, so the halo comes from
# MACRO_PLACE_HALO (HALO) when an instance has none of its own.
set halo_x 0
set halo_y 0
if {[info exists ::env(HALO)] && $::env(HALO) ne ""} {
  lassign [concat $::env(HALO) $::env(HALO)] halo_x halo_y
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]
}
set keepouts {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    give_up $check "macro [$inst getName] is not placed"
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  } else {
    set margins [list $halo_x $halo_y $halo_x $halo_y]
  }
  lassign $margins left bottom right up
  set keepout [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $up}]]
  lappend keepouts $keepout
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set density [$blockage getMaxDensity]
  if {[$blockage isSoft] || ($density > 0 && $density < 100)} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Placeable spans: each row inside the region, at its centre line, less the keep-outs
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$y < $region_y0 || $y > $region_y1} continue
  set pieces [list [list [expr {max([$box xMin], $region_x0)}] [expr {min([$box xMax], $region_x1)}]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$y <= $ky0 || $y >= $ky1} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece a b
      if {$b <= $kx0 || $a >= $kx1} {
        lappend kept $piece
        continue
      }
      if {$a < $kx0} {
        lappend kept [list $a $kx0]
      }
      if {$b > $kx1} {
        lappend kept [list $kx1 $b]
      }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lassign $piece a b
    if {$b >= $a} {
      lappend spans [list $y $a $b]
    }
  }
}
if {[llength $spans] == 0} {
  give_up $check "no placeable row in the region [lmap value $region {um $value}] um"
}

# Level's own cells and the spares among them, by group
set cells 0
set area 0.0
set spare_cells 0
set spare_area 0.0
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[logic_cell $inst]} {
    incr cells
    set area [expr {$area + [area_um2 [$inst getMaster]]}]
  }
  if {![string match spare_* $name]} continue
  if {![regexp {^(spare_g[0-9][0-9]+)_([a-z0-9]+)$} $name -> group role] || $role ni $roles} {
    fault names "$name is not named spare_gNN_ROLE with a known role"
    continue
  }
  incr spare_cells
  set spare_area [expr {$spare_area + [area_um2 [$inst getMaster]]}]
  dict lappend groups $group $role $inst
}
if {$cells == 0} {
  give_up $check "no standard cell in $::env(DB)"
}
if {$spare_cells == 0} {
  give_up $check "no spare cell (spare_gNN_ROLE) in $::env(DB)"
}

# Scan neighbours of a flop, through buffers and inverters: what drives its SI, what its QN reaches
proc passes_through {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc inst_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_source {net {depth 0}} {
  if {$net eq "NULL" || $depth > 16} {
    return ""
  }
  if {[llength [$net getBTerms]] > 0} {
    return "port [[lindex [$net getBTerms] 0] getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" ||
        ([$master isBlock] && [string match *scan_out* [[$iterm getMTerm] getName]])} {
      return [$inst getName]
    }
    if {[passes_through $inst]} {
      set input [inst_input $inst]
      if {$input ne "NULL"} {
        return [scan_source [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return ""
}

proc scan_sink {net {depth 0}} {
  if {$net eq "NULL" || $depth > 16} {
    return ""
  }
  if {[llength [$net getBTerms]] > 0} {
    return "port [[lindex [$net getBTerms] 0] getName]"
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match *scan_in* $pin])} {
      return [$inst getName]
    }
    if {[passes_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [scan_sink [$output getNet] [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# Clock and scan enable nets of the level's own flops, read only when a spare flop is used
proc flop_nets {} {
  if {[info exists ::flop_nets]} {
    return $::flop_nets
  }
  set ::flop_nets [dict create CLK {} SE {}]
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] findMTerm SI] eq "NULL"} continue
    foreach pin {CLK SE} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set ::flop_nets $pin [$iterm getNet] 1
      }
    }
  }
  return $::flop_nets
}

proc output_free {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

# Rows by height, for the legality of each spare
set row_list [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  dict lappend row_list $row_y [list $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] \
    $site_width [$row getOrient]]
}
set spare_rows [dict create]
dict for {group members} $groups {
  foreach {role inst} $members {
    dict set spare_rows [lindex [$inst getLocation] 1] 1
  }
}
set neighbours [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[dict exists $spare_rows [$box yMin]]} {
    dict lappend neighbours [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}

proc legal_problem {inst} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  if {![dict exists $::row_list $y]} {
    return "stands on no row"
  }
  set site ""
  foreach row [dict get $::row_list $y] {
    lassign $row x0 x1 site_width orient
    if {$x >= $x0 && $x + $width <= $x1} {
      set site $row
      break
    }
  }
  if {$site eq ""} {
    return "stands off the rows at its height"
  }
  lassign $site x0 x1 site_width orient
  if {($x - $x0) % $site_width != 0} {
    return "stands off the site grid"
  }
  set flips {R0 {R0 MY} MX {MX R180} MY {MY R0} R180 {R180 MX}}
  set allowed [expr {[dict exists $flips $orient] ? [dict get $flips $orient] : [list $orient]}]
  if {[$inst getOrient] ni $allowed} {
    return "is [$inst getOrient] in an $orient row"
  }
  set box [$inst getBBox]
  if {![dict exists $::neighbours [$box yMin]]} {
    return ""
  }
  foreach other [dict get $::neighbours [$box yMin]] {
    lassign $other ox0 ox1 other_inst
    if {$other_inst ne $inst && $ox0 < [$box xMax] && $ox1 > [$box xMin]} {
      return "overlaps [$other_inst getName]"
    }
  }
  return ""
}

# Where a spare stands outside the top's center span
proc top_place {box} {
  global band region_x0 region_x1 macros
  lassign $box x0 y0 x1 y1
  if {$x0 >= $region_x0 && $x1 <= $region_x1} {
    return ""
  }
  foreach macro $macros {
    lassign $macro name mx0 my0 mx1 my1
    if {[string match u_tile_* $name] && $x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
      return "over $name"
    }
  }
  if {$y0 < $band} {
    return "in the clock band under the tiles"
  }
  set tiles [lsort -integer -index 1 [lsearch -all -inline -glob -index 0 $macros u_tile_*]]
  if {[llength $tiles] > 0 && ($x1 <= [lindex $tiles 0 1] || $x0 >= [lindex $tiles end 3])} {
    return "in an end margin"
  }
  return "in a channel"
}

# Groups: members, centroid, ties and use
set centres {}
set spread 0.0
set spread_group ""
set used 0
set used_flops 0
set details {}
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set present [dict create]
  foreach {role inst} $members {
    dict incr present $role
  }
  foreach role $roles {
    if {![dict exists $present $role]} {
      fault names "$group has no $role"
    } elseif {[dict get $present $role] > 1} {
      fault names "$group has [dict get $present $role] cells named $role"
    }
  }

  # Tie net of the group
  set tie_net [$block findNet ${group}_low]
  if {$tie_net eq "NULL"} {
    fault ties "$group has no net ${group}_low"
  } elseif {[dict exists $present tie]} {
    set tie [$block findInst ${group}_tie]
    set driven 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq $tie_net} {
        set driven 1
      }
    }
    if {!$driven} {
      fault ties "${group}_tie does not drive the net ${group}_low"
    }
  }

  set sum_x 0.0
  set sum_y 0.0
  set placed {}
  set group_used 0
  foreach {role inst} $members {
    set name [$inst getName]
    set master [$inst getMaster]
    set flop [string match flop* $role]

    # dont_touch on gates and the tie, never on flops
    if {$flop && [$inst isDoNotTouch]} {
      fault dont_touch "$name is dont_touch, which no flop may be"
    } elseif {!$flop && ![$inst isDoNotTouch]} {
      fault dont_touch "$name is not dont_touch"
    }

    # Placement
    if {![$inst isPlaced]} {
      fault placement "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set problem [legal_problem $inst]
    if {$problem ne ""} {
      fault legality "$name $problem"
    }
    if {$top} {
      set where [top_place [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {$where ne ""} {
        fault placement "$name is $where"
      }
    } elseif {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
              [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fault placement "$name is outside the core"
    }
    foreach keepout $keepouts {
      if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {*}$keepout]} {
        fault placement "$name lies in a macro halo or a placement blockage"
        break
      }
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x [expr {$sum_x + $centre_x}]
    set sum_y [expr {$sum_y + $centre_y}]
    lappend placed $name $centre_x $centre_y

    if {$role eq "tie"} continue
    if {$flop && ([$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL" ||
                  [$master findMTerm CLK] eq "NULL")} {
      fault scan "$name is a [$master getName], not a scan flop with SI, SE and CLK"
      continue
    }

    # Unused: every input on the group's tie net, every output free
    # A spare counts as used once an output drives anything.
    set inputs {}
    set is_used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      if {[$iterm getIoType] eq "INPUT"} {
        lappend inputs $iterm
      } elseif {[$iterm getIoType] eq "OUTPUT" && ![output_free $iterm]} {
        set is_used 1
      }
    }
    if {!$is_used} {
      foreach iterm $inputs {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL"} {
          fault ties "$name/$pin is unconnected, not on ${group}_low"
        } elseif {$tie_net eq "NULL" || $net ne $tie_net} {
          fault ties "$name/$pin is on [$net getName], not on ${group}_low"
        }
      }
      continue
    }
    incr used
    incr group_used
    foreach iterm $inputs {
      if {[$iterm getNet] eq "NULL"} {
        fault ties "$name is used but its [[$iterm getMTerm] getName] is unconnected"
      }
    }

    # Used flop: on a chain, clocked by a clock net of the level's own flops
    if {!$flop} continue
    incr used_flops
    set nets [flop_nets]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || !([dict exists [dict get $nets CLK] $clock] || [$clock getSigType] eq "CLOCK")} {
      fault scan "$name is used but its CLK is on no clock net"
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![dict exists [dict get $nets SE] $enable]} {
      fault scan "$name is used but its SE is not on the scan enable"
    }
    set source [scan_source [[$inst findITerm SI] getNet]]
    set sink [scan_sink [[$inst findITerm QN] getNet]]
    if {$source eq "" || $sink eq ""} {
      fault scan "$name is used but on no scan chain (SI from [expr {$source eq "" ? "no flop or port" : $source}],\
QN to [expr {$sink eq "" ? "no SI or port" : $sink}])"
    }
  }

  # Centroid and the farthest cell from it
  set count [expr {[llength $placed] / 3}]
  if {$count == 0} continue
  set gx [expr {$sum_x / $count}]
  set gy [expr {$sum_y / $count}]
  set far 0.0
  foreach {name x y} $placed {
    set far [expr {max($far, hypot($x - $gx, $y - $gy))}]
  }
  if {$far > $spread} {
    set spread $far
    set spread_group $group
  }
  lappend centres [list $group $gx $gy]
  lappend details [format "%-10s %9.3f %9.3f %3d cells %6.2f um %2d used" $group [um $gx] [um $gy] \
    $count [um $far] $group_used]
}
if {[llength $centres] == 0} {
  give_up $check "no spare group is placed"
}

# Reach: every placeable point within reach of a group's centroid
# Points lie on every row's centre line, at most 1 um apart and at both ends of each span.
set points 0
set over 0
set worst -1.0
set worst_at {}
foreach span $spans {
  lassign $span y a b
  set offsets {}
  foreach centre $centres {
    lassign $centre group gx gy
    lappend offsets $group $gx [expr {($gy - $y) * ($gy - $y)}]
  }
  set steps [expr {max(1, int(ceil(($b - $a) / double($dbu))))}]
  set pitch [expr {($b - $a) / double($steps)}]
  for {set index 0} {$index <= $steps} {incr index} {
    set x [expr {$a + $index * $pitch}]
    set best 1e300
    foreach {group gx dy2} $offsets {
      set distance [expr {($x - $gx) * ($x - $gx) + $dy2}]
      if {$distance < $best} {
        set best $distance
        set nearest $group
      }
    }
    set best [expr {sqrt($best)}]
    incr points
    if {[um $best] > $reach} {
      incr over
    }
    if {$best > $worst} {
      set worst $best
      set worst_at [list [um $x] [um $y] $nearest]
    }
  }
}
set worst [um $worst]
lassign $worst_at worst_x worst_y worst_group
set where [format "%.2f, %.2f um, nearest %s" $worst_x $worst_y $worst_group]
if {$over > 0} {
  set reached [format "%d placeable points, %d of them over %.0f um from a group, the farthest %.2f um (at %s)" \
    $points $over $reach $worst $where]
  # the reach leads the list, since it is what the groups are for
  set faults [linsert $faults 0 "$over of $points placeable points lie over [format %.0f $reach] um from a group"]
  dict set kinds reach 1
} else {
  set reached [format "every one of %d placeable points within %.2f um of a group (farthest at %s)" \
    $points $worst $where]
}

# Share of the level's cells
set share [expr {100.0 * $spare_cells / $cells}]
set area_share [expr {100.0 * $spare_area / $area}]
if {$share < $share_low || $share > $share_high} {
  fault share [format "spares are %.2f%% of the cells, outside %.2f%% to %.1f%%" $share $share_low $share_high]
}

# Group table beside the database
set file [open [file rootname $::env(DB)].groups.txt w]
puts $file "group      centroid x, y (um)   cells  farthest  used"
foreach line $details {
  puts $file $line
}
close $file

set summary [format "%d groups, %d cells (%.2f%% of %d cells, %.2f%% of %.1f um2 of cells), %s, cells at most\
%.2f um from their group's centroid (%s), %d used (%d flops)" [llength $centres] $spare_cells $share $cells \
  $area_share $area $reached [um $spread] $spread_group $used $used_flops]
write_faults $faults
if {[llength $faults]} {
  set counts [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] ", "]
  verdict $check 0 "[llength $faults] faults ($counts) with $summary (first: [lindex $faults 0]; all in\
[file rootname $::env(DB)].faults.txt)"
}
verdict $check 1 $summary
