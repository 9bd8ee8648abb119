# Shared steps of the timing ECO on a routed database

# Extraction with the flow's RCX rules, one SPEF for every corner
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  file delete $::env(DESIGN_NAME).totCap
  read_spef $::env(RESULTS_DIR)/$name.spef
}

# SLVT share of the level's own logic cells, by count and by area
proc eco_slvt_share {} {
  set cells 0
  set slvt 0
  set area 0.0
  set slvt_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
      set slvt_area [expr {$slvt_area + $size}]
    }
  }
  return [format "SLVT %.2f%% of %d cells, %.2f%% of their area" \
    [expr {100.0 * $slvt / $cells}] $cells [expr {100.0 * $slvt_area / $area}]]
}

# Worst and total slack of each corner, in the flow's mode and with scan off
proc eco_report {stage} {
  set path $::env(REPORTS_DIR)/eco_${stage}.txt
  set file [open $path w]
  set scan [get_ports $::env(SCAN_ENABLE_PORT)]
  foreach mode {flow func} {
    if {$mode eq "func"} {
      set_case_analysis 0 $scan
    }
    foreach {corner side} {slow max fast min slow min} {
      set scene [sta::find_scene $corner]
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      set label [expr {$side eq "max" ? "setup" : "hold"}]
      puts $file [format "%-4s %-4s %-5s worst %8.1f ps, total %10.1f ps (%s)" \
        $mode $corner $label $worst $total $stage]
    }
    foreach side {max min} {
      puts $file [format "%-4s %s endpoints under 0: %d" $mode $side [sta::endpoint_violation_count $side]]
    }
  }
  unset_case_analysis $scan
  puts $file "slew violations [sta::max_slew_violation_count]"
  puts $file [eco_slvt_share]
  close $file
  puts [exec cat $path]
}

# Master, origin, orientation and the net on each pin of every cell
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] $pins]
  }
  return $cells
}

# Wire of every routed net, by layer lengths and via counts
proc eco_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set wires [$net getName] [list [$wire count] [drt::route_layer_lengths $wire]]
  }
  return $wires
}

proc eco_boxes {boxes} {
  set shapes {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      set name [[$box getTechVia] getName]
    } elseif {[$layer getType] eq "IMPLANT"} {
      set name implant
    } else {
      set name [$layer getName]
    }
    lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Outline, site, pin shapes and obstructions of a master. Shapes on the implant layers
# keep their place but lose their layer's name, since the Vt implant (LVTN, RVTN, SLVTN
# and the P layers) is the one thing in which a cell's Vt variants differ.
proc eco_footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      lappend shapes [eco_boxes [$mpin getGeometry]]
    }
    lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
  }
  return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
    [lsort $pins] [eco_boxes [$master getObstructions]]]
}

# Fails unless every cell kept its place, orientation and nets, no cell came or went, and each
# new master has exactly the footprint of the old one. Returns the swaps: cell, old and new master.
proc eco_check_swaps {before} {
  set db [ord::get_db]
  set after [eco_cells]
  set faults {}
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend faults "$name removed"
    }
  }
  set swaps {}
  dict for {name cell} $after {
    if {![dict exists $before $name]} {
      lappend faults "$name added ([lindex $cell 0])"
      continue
    }
    set old [dict get $before $name]
    if {[lrange $old 1 end] ne [lrange $cell 1 end]} {
      lappend faults "$name moved, turned or reconnected"
    }
    if {[lindex $old 0] eq [lindex $cell 0]} continue
    set from [$db findMaster [lindex $old 0]]
    set to [$db findMaster [lindex $cell 0]]
    if {[eco_stem [$from getName]] ne [eco_stem [$to getName]]} {
      lappend faults "$name [$from getName] to [$to getName]: not a Vt twin"
    }
    if {[eco_footprint $from] ne [eco_footprint $to]} {
      lappend faults "$name [$from getName] to [$to getName]: the geometry differs"
    }
    lappend swaps [list $name [$from getName] [$to getName]]
  }
  foreach fault [lrange $faults 0 19] {
    puts "ECO fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "ECO: [llength $faults] cells changed beyond a swap within identical geometry"
  }
  return $swaps
}

# Cell name and Vt of a master: INVx2 and L for INVx2_ASAP7_75t_L
proc eco_stem {master} {
  return [regsub {_ASAP7_75t_[A-Z]+$} $master ""]
}

proc eco_vt {master} {
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
  return $vt
}

proc eco_swap_summary {swaps} {
  set counts [dict create]
  foreach swap $swaps {
    dict incr counts "[eco_vt [lindex $swap 1]] to [eco_vt [lindex $swap 2]]"
  }
  set text "ECO: [llength $swaps] Vt swaps"
  dict for {kind count} $counts {
    append text ", $kind $count"
  }
  return $text
}

proc eco_write_swaps {path swaps} {
  set file [open $path w]
  foreach swap $swaps {
    puts $file $swap
  }
  close $file
}

# Each line names a cell, its master as routed and its new master.
proc eco_apply_swaps {path} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set file [open $path]
  while {[gets $file line] >= 0} {
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "ECO: $name is not a $from in the routed database"
    }
    if {![$inst swapMaster [$db findMaster $to]]} {
      error "ECO: $name could not take $to"
    }
  }
  close $file
}

# Fails unless every net kept exactly its wire and the design is still routed.
proc eco_check_route {kept} {
  set after [eco_wires]
  set changed 0
  dict for {name wire} $kept {
    if {[dict exists $after $name] && [dict get $after $name] eq $wire} continue
    if {[incr changed] <= 10} {
      set now [expr {[dict exists $after $name] ? [dict get $after $name] : "no wire"}]
      puts "ECO fault: net $name was $wire, now $now"
    }
  }
  puts "ECO route: [dict size $kept] routed nets, $changed changed or lost their wire"
  if {$changed > 0 || [dict size $after] != [dict size $kept] || ![design_is_routed]} {
    error "ECO: the routed wires changed"
  }
}

# Pins over the slew limit, as report_check_types lists them
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# The driver of each pin over the slew limit takes its SLVT twin, which has the same geometry.
# Hold buffers keep their Vt. Returns the number of drivers swapped.
proc eco_slew_swaps {} {
  set db [ord::get_db]
  set swapped 0
  foreach name [eco_slew_pins] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      error "ECO: slew pin $name not found"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set master [[$inst getMaster] getName]
      if {[string match HB* $master] || [eco_vt $master] eq "SL"} continue
      set twin [$db findMaster "[eco_stem $master]_ASAP7_75t_SL"]
      if {$twin eq "NULL"} continue
      if {[$inst swapMaster $twin]} {
        incr swapped
      }
    }
  }
  return $swapped
}
