# Shared by the layout checks: database, cell classes and the verdict line

# A check that cannot read its input fails, with the reason on its one line.
proc give_up {check reason} {
  puts "FAIL $check: $reason"
  exit 1
}

# The database named by DB, read as it is; SOURCE names where the copy came from
proc open_database {check} {
  if {![info exists ::env(DB)] || $::env(DB) eq ""} {
    give_up $check "no database named (DB)"
  }
  if {![file exists $::env(DB)]} {
    give_up $check "database $::env(DB) is missing"
  }
  read_db $::env(DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    give_up $check "database $::env(DB) holds no block"
  }
  if {[info exists ::env(SOURCE)] && $::env(SOURCE) ne ""} {
    set ::database $::env(SOURCE)
  } else {
    set ::database $::env(DB)
  }
  return $block
}

# Fill, decap and tap cells carry no logic and stay out of every count
proc physical_only {master} {
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    return 1
  }
  return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

# Standard cells of the block's own level: no macro, no hardened tile, nothing physical only
proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && ![physical_only $master]}]
}

proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Every fault found, one a line, beside the database that the check read
proc write_faults {faults} {
  set file [open [file rootname $::env(DB)].faults.txt w]
  foreach fault $faults {
    puts $file $fault
  }
  close $file
}

# One line with the figure and the database, and the exit status
proc verdict {check passed text} {
  puts "[expr {$passed ? "pass" : "FAIL"}] $check: $text, on $::database"
  exit [expr {$passed ? 0 : 1}]
}

# Hardened tiles of the top, by name
proc tile_insts {block} {
  set tiles {}
  foreach side {e w} {
    for {set position 0} {$position < 4} {incr position} {
      set inst [$block findInst u_tile_$side$position]
      if {$inst ne "NULL"} {
        lappend tiles $inst
      }
    }
  }
  return $tiles
}

# Routed shapes of a net, each as {wire LAYER x0 y0 x1 y1} or {via BOTTOM-TOP x0 y0 x1 y1}
proc net_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        set kind via
      } else {
        set layer [[$shape getTechLayer] getName]
        set kind wire
      }
      lappend shapes [list $kind $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box b0 c0 b1 c1
  return [expr {$b1 > $x0 && $b0 < $x1 && $c1 > $y0 && $c0 < $y1}]
}
