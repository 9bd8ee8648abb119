# Static drop of the top's grid on the floorplan, before placement

foreach name {TOP_IR_DB TOP_IR_SOURCES TOP_IR_OUT TOP_IR_LIMIT_PCT TOP_IR_SUPPLY TOP_IR_SRAM_MW TOP_IR_TILE_MW
    TOP_IR_LOGIC_MW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "floorplan_ir: $name is not set"
    exit 1
  }
}
set out $::env(TOP_IR_OUT)
set supply $::env(TOP_IR_SUPPLY)
set limit_pct $::env(TOP_IR_LIMIT_PCT)

read_db $::env(TOP_IR_DB)
source [file join [file dirname [info script]] layer_rc.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# loads
# No Liberty is read, so every current below is set here and nothing is added by the power engine.
set center_x0 ""
set center_x1 ""
set srams {}
set tiles {}
set taps {}
set loose {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeregfile_128x64"} {
    lappend srams $inst
  } elseif {$master eq "sdfec_tile"} {
    lappend tiles $inst
    if {[$inst getName] eq "u_tile_w0"} {
      set center_x0 [[$inst getBBox] xMax]
    } elseif {[$inst getName] eq "u_tile_e0"} {
      set center_x1 [[$inst getBBox] xMin]
    }
  } elseif {[string match TAPCELL_* $master]} {
    lappend taps $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend loose $inst
  }
}

# The floorplan's tie cells sit by their loads on the tile pins, off the rails, and the
# connectivity check stops on them. They are unplaced here, and the database is never written.
foreach inst $loose {
  $inst setPlacementStatus NONE
}
if {[llength $srams] != 16 || [llength $tiles] != 8 || $center_x0 eq "" || $center_x1 eq ""} {
  puts "floorplan_ir: expected 16 SRAMs and tiles u_tile_e0 to u_tile_w3, found [llength $srams] and [llength $tiles]"
  exit 1
}

foreach inst $srams {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TOP_IR_SRAM_MW) * 1e-3}]
}
foreach inst $tiles {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TOP_IR_TILE_MW) * 1e-3}]
}

# The top's own cells are not placed yet, so their power is spread evenly over the center's
# rows outside every placement blockage. A stand-in tap cell is placed every 2.16 um along each
# such row and loaded with its share. The real taps are 25 um apart, and a row's power put on
# them alone drops 15 to 20 mV along the rails to the nearest strap, which no placed row sees.
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set open_rows {}
set total_length 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= $center_x0 || $x >= $center_x1} continue
  set blocked 0
  foreach area $blockages {
    lassign $area x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set blocked 1
      break
    }
  }
  if {!$blocked} {
    lappend open_rows $row
    incr total_length [expr {[$box xMax] - [$box xMin]}]
  }
}
if {![llength $open_rows]} {
  puts "floorplan_ir: no open rows in the center"
  exit 1
}

set stand_in [[lindex $taps 0] getMaster]
set pitch [expr {round(2.16 * $dbu)}]
set logic_power [expr {$::env(TOP_IR_LOGIC_MW) * 1e-3}]
set count 0
foreach row $open_rows {
  set box [$row getBBox]
  set length [expr {[$box xMax] - [$box xMin]}]
  set cells [expr {max(1, $length / $pitch)}]
  set step [expr {$length / $cells}]
  for {set index 0} {$index < $cells} {incr index} {
    set inst [odb::dbInst_create $block $stand_in ir_load_$count]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$box xMin] + $index * $step + ($step - [$stand_in getWidth]) / 2}] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$logic_power * $length / $total_length / $cells}]
    incr count
  }
}
puts [format "loads: %d SRAMs at %.2f mW, %d tiles at %.2f mW, %.2f mW on %d stand-ins over %d open rows of the center (x %.1f to %.1f um)" \
  [llength $srams] $::env(TOP_IR_SRAM_MW) [llength $tiles] $::env(TOP_IR_TILE_MW) $::env(TOP_IR_LOGIC_MW) $count \
  [llength $open_rows] [expr {$center_x0 / double($dbu)}] [expr {$center_x1 / double($dbu)}]]

# sources
# Each point of the sign-off file becomes a 2 um square, so together they cover the M9 strap
# under the whole pad, as the points every 2 um stand for.
set toml [open $::env(TOP_IR_SOURCES)]
set net ""
set points [dict create VDD 0 VSS 0]
foreach rail {VDD VSS} {
  set vsrc($rail) [open $out/$rail.vsrc w]
}
while {[gets $toml line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[} $line -> net]} continue
  if {[regexp {^\s*\[\"M9\", ([-0-9.]+), ([-0-9.]+)\]} $line -> x y] && $net in {VDD VSS}} {
    puts $vsrc($net) "$x,$y,2.0,[expr {$net eq "VDD" ? $supply : 0.0}]"
    dict incr points $net
  }
}
close $toml
foreach rail {VDD VSS} {
  close $vsrc($rail)
  if {[dict get $points $rail] == 0} {
    puts "floorplan_ir: no M9 sources for $rail in $::env(TOP_IR_SOURCES)"
    exit 1
  }
}
puts "sources: [dict get $points VDD] VDD and [dict get $points VSS] VSS points on M9"

# analysis
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -vsrc $out/$rail.vsrc -voltage_file $out/$rail.voltage.csv
}

# worst drop per rail
set failed 0
set report [open $out/drop.txt w]
foreach rail {VDD VSS} {
  set file [open $out/$rail.voltage.csv]
  gets $file
  set worst -1.0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    set drop [expr {$rail eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y um)"
    }
  }
  close $file
  if {$worst < 0} {
    puts "floorplan_ir: no voltages written for $rail"
    exit 1
  }
  set pct [expr {100.0 * $worst / $supply}]
  set verdict [expr {$pct > $limit_pct ? "FAIL" : "pass"}]
  if {$pct > $limit_pct} {
    set failed 1
  }
  set line [format "%s %s: worst drop %.2f mV, %.2f%% of %.2f V (limit %.2f%%), at %s" \
    $verdict $rail [expr {$worst * 1e3}] $pct $supply $limit_pct $where]
  puts $line
  puts $report $line
}
close $report
exit $failed
