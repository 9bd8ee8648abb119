# Lane launch clocks later by a Vt swap, in the top's ECO pick step
# The lanes' launch registers (data_q, scale_q and bypass_q) drive the channel nets into tiles
# e0 and w0, which no repair may buffer. In top run 28 those nets missed hold at FF by up to
# 8.6 ps in sign-off, while the same registers had 10 to 28 ps of setup at SS on their inputs
# from the SRAMs and over 300 ps on their outputs. Each lane's launch clock leaves its own
# clock gate, and the tree's buffers right after the gate clock all of that lane's launch
# registers. Their RVT twins have the same geometry and are slower, by about 2 ps at FF for the
# buffer right after the gate in top run 28's ECO session: the outputs' hold and the inputs'
# setup gain that, and the inputs' hold gives it up. A lane's tree goes to RVT level by level
# while its outputs miss ECO_LANE_HOLD_MARGIN and its inputs keep it; a level that breaks the
# inputs' margin, or gains nothing, is undone.

proc eco_lane_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lappend registers {*}[eco_lane_registers $below]
      }
    } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
      lappend registers [$inst getName]
    }
  }
  return $registers
}

proc eco_sta_pin {name} {
  return [get_pins -quiet $name]
}

# Worst hold slack at the registers' outputs and at their data inputs
proc eco_lane_hold {registers} {
  set output 1e30
  set input 1e30
  foreach name $registers {
    foreach pin_name {QN Q} {
      set pin [eco_sta_pin $name/$pin_name]
      if {$pin eq ""} continue
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $output} {
        set output $slack
      }
    }
    set pin [eco_sta_pin $name/D]
    if {$pin ne ""} {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $input} {
        set input $slack
      }
    }
  }
  return [list $output $input]
}

# LVT buffers of a lane's launch tree, level by level from the gate
proc eco_lane_levels {net} {
  set levels {}
  set nets [list $net]
  while {[llength $nets]} {
    set level {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        lappend level $inst
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend next $below
        }
      }
    }
    if {[llength $level]} {
      lappend levels $level
    }
    set nets $next
  }
  return $levels
}

proc eco_swap_vt {insts from to} {
  set db [ord::get_db]
  foreach inst $insts {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $name]} continue
    $inst swapMaster [$db findMaster [regsub "_$from\$" $name "_$to"]]
  }
}

# Levels of the tree go to RVT from the gate down, one level at a time, while the outputs miss
# the margin and the inputs keep it. Returns the number of buffers swapped.
proc eco_lane_launch {margin} {
  set block [ord::get_db_block]
  set swapped 0
  set lanes 0
  foreach gate [$block getInsts] {
    if {![string match *u_lanes.gen_lane*u_icg_launch.u_cell [$gate getName]]} continue
    incr lanes
    set net [[$gate findITerm GCLK] getNet]
    set registers [eco_lane_registers $net]
    set levels [eco_lane_levels $net]
    if {![llength $registers] || ![llength $levels]} {
      utl::error FLW 842 "[$gate getName]: no register or no buffer after the gate"
    }
    lassign [eco_lane_hold $registers] output input
    if {$output > 1e29 || $input > 1e29} {
      utl::error FLW 843 "[$gate getName]: no hold slack at its registers"
    }
    set line [format "ECO lane %s: %d registers, hold %.1f ps out, %.1f ps in" \
      [$gate getName] [llength $registers] $output $input]
    set depth 0
    foreach level $levels {
      if {$output >= $margin} break
      eco_swap_vt $level L R
      lassign [eco_lane_hold $registers] new_output new_input
      if {$new_input < $margin || $new_output <= $output} {
        eco_swap_vt $level R L
        break
      }
      set output $new_output
      set input $new_input
      incr depth
      incr swapped [llength $level]
    }
    puts [format "%s; %d levels to RVT: %.1f ps out, %.1f ps in" $line $depth $output $input]
  }
  if {!$lanes} {
    utl::error FLW 841 "no lane launch gate found"
  }
  return $swapped
}


# Clock trims on the routed tree, ahead of the lanes' step: Vt swaps of clock buffers only, so
# every wire stays as routed
# The flat skew check bounds the earliest and latest register of the whole block at 100 ps. On
# top run 31's routed tree the center spread 97.4 ps at SS, from lane registers at 603.5 ps to
# four SRAMs at 690 to 700 ps, and the tiles' means fell by position from 637.7 to 614.9 ps,
# where the tree's estimate before routing had them within 2 ps: the flat check found 123.6 ps.

# Late arrival (the slow corner's) at every clock pin of the center on clk: registers and the
# SRAMs' clock pins, without the clock gates and the tiles
proc eco_center_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {$ref eq "sdfec_tile" || [string match ICG* $ref]} continue
    lappend pins $pin
  }
  foreach sram [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64" *] {
    foreach pin [get_pins -of_objects $sram] {
      if {[get_name $pin] in {rclk wclk}} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc eco_latest {pins {skip {}}} {
  set latest ""
  foreach pin $pins {
    if {[get_full_name $pin] in $skip} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  if {$latest eq ""} {
    utl::error FLW 844 "no clock arrival at the center's clock pins"
  }
  return $latest
}

# SRAM clock buffers to SLVT where their SRAM stands above the rest of the center
# Each SRAM has a clock buffer of its own (post_cts.tcl), and on top run 31 four of them put
# their SRAMs 3 to 13 ps after the latest register at SS. The SLVT twin takes 12 ps off at SS
# and 5 ps at FF, and as much from the write paths' setup, which the setup repair after it then
# restores. A swap that puts its SRAM's inputs below the design's worst setup before the swaps
# is undone: in top run 31 the extraction gave -29.6 ps before the repair.
proc eco_sram_clocks {} {
  set block [ord::get_db_block]
  set floor [worst_slack -max]
  set pins [eco_center_clock_pins]
  set sram_pins {}
  foreach pin $pins {
    if {[get_name $pin] in {rclk wclk}} {
      lappend sram_pins [get_full_name $pin]
    }
  }
  set rest [eco_latest $pins $sram_pins]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_sram_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set sram ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "rclk"} {
        set sram [[$iterm getInst] getName]
      }
    }
    if {$sram eq ""} {
      utl::error FLW 845 "[$inst getName] clocks no SRAM's rclk"
    }
    set rclk [get_pins $sram/rclk]
    set arrival [get_property $rclk arrival_max_rise]
    if {$arrival <= $rest} continue
    eco_swap_vt [list $inst] L SL
    set after [get_property $rclk arrival_max_rise]
    set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input"]
    set setup 1e30
    foreach pin $inputs {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $setup} {
        set setup $slack
      }
    }
    if {$setup < $floor} {
      eco_swap_vt [list $inst] SL L
      set note [format "undone, input setup %.1f ps below the design's %.1f ps" $setup $floor]
    } else {
      incr swapped
      set note [format "input setup %.1f ps, the design's %.1f ps" $setup $floor]
    }
    puts [format "ECO SRAM clock %s (%s): rclk %.1f -> %.1f ps against the center's latest register at %.1f ps; %s" \
      [$inst getName] $sram $arrival $after $rest $note]
  }
  return $swapped
}

# The tile's register clock arrivals by the slew at its clk pin
source $::env(TOP_FLOW_DIR)/tile_table.tcl
proc eco_tile_table {} {
  set path $::env(TILE_VIEWS)/sdfec_tile_clock.txt
  if {![file readable $path]} {
    utl::error FLW 846 "no $path: the tile's register clock arrivals come from tile_clock.tcl"
  }
  if {[llength [tile_clock_read $path]] < 2} {
    utl::error FLW 847 "$path holds fewer than two rows"
  }
}

# Mean late arrival at a tile's registers, and how far its earliest register lies below it
proc eco_tile_arrival {inst_name} {
  set pin [get_pins $inst_name/clk]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  if {$arrival eq "" || $slew eq ""} {
    utl::error FLW 848 "no clock arrival or slew at $inst_name/clk"
  }
  set mean [tile_insertion $slew 2]
  return [list [expr {$arrival + $mean}] [expr {$mean - [tile_insertion $slew 1]}]]
}

proc eco_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Tile tree trims: each tile's riser and the chain buffer that feeds its pair of risers take
# their LVT, RVT or SLVT twin, the combination that brings both tiles' register means nearest
# above a target. The target puts the tiles' earliest registers ECO_SKEW_MARGIN inside the skew
# limit below the center's latest clock pin. Twins of one buffer moved a tile by 8 to 13 ps at
# SS (RVT) and -5 to -6 ps (SLVT) in a trial on top run 31, and by about 40% of that at FF.
proc eco_tile_tree {} {
  set block [ord::get_db_block]
  eco_tile_table
  set latest [eco_latest [eco_center_clock_pins]]
  set limit $::env(ECO_SKEW_LIMIT)
  set margin $::env(ECO_SKEW_MARGIN)
  # groups of tiles by the buffer that feeds their risers
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sdfec_tile"} continue
    set riser [eco_driver [$inst findITerm clk]]
    if {$riser eq "" || ![string match clock_riser_* [$riser getName]]} {
      utl::error FLW 849 "[$inst getName]/clk is not driven by its riser"
    }
    set feed [eco_driver [$riser findITerm A]]
    if {$feed eq "" || ![string match clock_* [$feed getName]]} {
      utl::error FLW 850 "the riser of [$inst getName] has no tree buffer above it"
    }
    dict lappend groups [$feed getName] [list [$inst getName] $riser]
  }
  set swapped 0
  dict for {feed_name members} $groups {
    set feed [$block findInst $feed_name]
    set tiles {}
    set buffers [list $feed]
    foreach member $members {
      lappend tiles [lindex $member 0]
      lappend buffers [lindex $member 1]
    }
    set base [dict create]
    set goal [dict create]
    foreach tile $tiles {
      lassign [eco_tile_arrival $tile] mean offset
      dict set base $tile $mean
      dict set goal $tile [expr {$latest - $limit + $margin + $offset}]
    }
    # each buffer's twins, measured alone on every tile of the group
    set options {}
    foreach buffer $buffers {
      set choices [list [list L [lrepeat [llength $tiles] 0.0]]]
      if {[string match *_ASAP7_75t_L [[$buffer getMaster] getName]]} {
        foreach vt {R SL} {
          eco_swap_vt [list $buffer] L $vt
          set moves {}
          foreach tile $tiles {
            lappend moves [expr {[lindex [eco_tile_arrival $tile] 0] - [dict get $base $tile]}]
          }
          eco_swap_vt [list $buffer] $vt L
          lappend choices [list $vt $moves]
        }
      }
      lappend options $choices
    }
    # every combination, the moves taken as additive
    set best ""
    set best_cost 1e30
    set combos [list [list {} [lrepeat [llength $tiles] 0.0]]]
    foreach choices $options {
      set next {}
      foreach combo $combos {
        lassign $combo vts sum
        foreach choice $choices {
          lassign $choice vt moves
          lappend next [list [concat $vts $vt] [lmap a $sum b $moves {expr {$a + $b}}]]
        }
      }
      set combos $next
    }
    foreach combo $combos {
      lassign $combo vts sum
      set cost [expr {0.01 * ([llength $vts] - [llength [lsearch -all -exact $vts L]])}]
      foreach tile $tiles move $sum {
        set predicted [expr {[dict get $base $tile] + $move}]
        set gap [expr {$predicted - [dict get $goal $tile]}]
        set cost [expr {$cost + ($gap < 0.0 ? 1000.0 - 100.0 * $gap : $gap)}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $combo
      }
    }
    lassign $best vts sum
    foreach buffer $buffers vt $vts {
      if {$vt ne "L"} {
        eco_swap_vt [list $buffer] L $vt
        incr swapped
      }
    }
    foreach tile $tiles move $sum {
      puts [format "ECO tile tree %s: registers' mean %.1f -> %.1f ps (predicted %.1f), goal %.1f ps" $tile \
        [dict get $base $tile] [lindex [eco_tile_arrival $tile] 0] [expr {[dict get $base $tile] + $move}] \
        [dict get $goal $tile]]
    }
    puts "ECO tile tree $feed_name and its risers: [join $vts {, }]"
  }
  puts [format "ECO tile tree: center's latest clock pin %.1f ps, skew limit %s ps, margin %s ps" $latest $limit $margin]
  return $swapped
}

# Lane launch registers to RVT where their outputs still miss the margin
# The twin's clock-to-output delay is about 8 ps longer at FF; in a trial on top run 31 that took
# the flat hold of lane 2 into u_tile_e0 from -2.4 to +5.3 ps. The margin is wider than the
# trees' because the flat run put these paths 2 to 3 ps under the stage's own timing. A
# register whose inputs lose the trees' hold margin or their setup, or whose outputs gain
# nothing, is undone. The kept ones are not touched by the setup repair.
proc eco_lane_registers_vt {margin} {
  set block [ord::get_db_block]
  set swapped 0
  foreach gate [$block getInsts] {
    if {![string match *u_lanes.gen_lane*u_icg_launch.u_cell [$gate getName]]} continue
    foreach name [eco_lane_registers [[$gate findITerm GCLK] getNet]] {
      set inst [$block findInst $name]
      if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} continue
      lassign [eco_lane_hold [list $name]] output input
      if {$output >= $margin} continue
      eco_swap_vt [list $inst] L R
      lassign [eco_lane_hold [list $name]] new_output new_input
      set setup [get_property [eco_sta_pin $name/D] slack_max]
      if {$new_output <= $output || $new_input < $::env(ECO_LANE_HOLD_MARGIN) || $setup eq "" || $setup < 0.0} {
        eco_swap_vt [list $inst] R L
        continue
      }
      set cell [get_cells -quiet $name]
      if {$cell eq ""} {
        utl::error FLW 851 "no cell $name in the timer"
      }
      set_dont_touch $cell
      incr swapped
      puts [format "ECO lane register %s to RVT: hold %.1f -> %.1f ps out, %.1f ps in, setup %.1f ps in" \
        $name $output $new_output $new_input $setup]
    }
  }
  return $swapped
}

puts "ECO SRAM clocks: [eco_sram_clocks] buffers to SLVT"
puts "ECO tile tree: [eco_tile_tree] buffers swapped"
puts "ECO lanes: [eco_lane_launch $::env(ECO_LANE_HOLD_MARGIN)] buffers after launch gates to RVT"
puts "ECO lane registers: [eco_lane_registers_vt $::env(ECO_LANE_REGISTER_MARGIN)] to RVT"
