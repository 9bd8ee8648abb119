# Clock branches to one arrival
# The tree builder balances the clock gates' pins rather than the registers behind them, and
# the SRAMs hang on taps of their own, so every register and SRAM clock pin of the top is
# grouped by the pin where its branch can be delayed alone: its gate's clock pin, its SRAM's
# clock buffer, or for an ungated register the highest buffer above it that clocks no gate.
# Late branches are shortened at their cause first. The latest of the others sets the top's
# target, and a branch more than 20 ps ahead of it is padded with the tree's own buffer.
source flow/common/procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set port_net [[$block findBTerm clk] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc pin_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Buffers between the clock port and any gate
proc gate_ancestors {block port_net} {
  set ancestors [dict create]
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && $net ne $port_net} {
      set driver [driver_of $net]
      if {$driver eq "" || ![is_buffer $driver] || [dict exists $ancestors [$driver getName]]} break
      dict set ancestors [$driver getName] 1
      set net [[$driver findITerm A] getNet]
    }
  }
  return $ancestors
}

# The pin where a sink's branch starts, or "" for an ungated sink right on a buffer that also
# clocks a gate
proc branch_root {iterm shared port_net} {
  set net [$iterm getNet]
  set root ""
  set open 1
  while {$net ne "NULL" && $net ne $port_net} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[is_gate $driver]} {
      return [$driver findITerm CLK]
    }
    if {![is_buffer $driver]} {
      return ""
    }
    set input [$driver findITerm A]
    if {[string match clkbuf_sram_* [$driver getName]]} {
      return $input
    }
    if {[dict exists $shared [$driver getName]]} {
      set open 0
    }
    if {$open} {
      set root $input
    }
    set net [$input getNet]
  }
  return $root
}

# Register clock pins on clk, and the SRAMs' rclk and wclk
proc clock_sinks {} {
  set sinks [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict set sinks [get_full_name $pin] $pin
  }
  foreach sram [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64" *] {
    foreach pin [get_pins -of_objects $sram] {
      if {[get_name $pin] in {rclk wclk}} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  return $sinks
}

# Groups by root pin: {root iterm, arrivals, sink iterms}, and the sinks left without a root,
# by net
proc branch_groups {block port_net} {
  set shared [gate_ancestors $block $port_net]
  set groups [dict create]
  set loose [dict create]
  dict for {name pin} [clock_sinks] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    set root [branch_root $iterm $shared $port_net]
    if {$root eq ""} {
      dict lappend loose [[$iterm getNet] getName] $iterm
      continue
    }
    set key [pin_key $root]
    if {![dict exists $groups $key]} {
      dict set groups $key [list $root {} {}]
    }
    lassign [dict get $groups $key] root arrivals iterms
    dict set groups $key [list $root [lappend arrivals $arrival] [lappend iterms $iterm]]
  }
  return [list $groups $loose]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Roots of other groups between a root and the clock port
proc root_ancestors {iterm groups port_net} {
  set found {}
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne $port_net} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    if {[is_gate $driver]} {
      set input [$driver findITerm CLK]
    } elseif {[is_buffer $driver]} {
      set input [$driver findITerm A]
    } else {
      break
    }
    if {[dict exists $groups [pin_key $input]]} {
      lappend found [pin_key $input]
    }
    set net [$input getNet]
  }
  return $found
}

# Clock cells from a root down to the sinks, each with the sinks it drives
proc branch_cells {iterm} {
  set inst [$iterm getInst]
  set output [expr {[is_gate $inst] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
  set cells [list $inst]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return $cells
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} continue
    set child [$load getInst]
    if {[is_buffer $child]} {
      lappend cells {*}[branch_cells [$child findITerm A]]
    }
  }
  return $cells
}

proc legal_timing {} {
  detailed_placement
  estimate_parasitics -placement
}

# Ungated sinks right on a shared buffer get a leaf buffer of their own.
estimate_parasitics -placement
lassign [branch_groups $block $port_net] groups loose
set splits 0
dict for {net_name iterms} $loose {
  set net [$block findNet $net_name]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [center_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set leaf [odb::dbNet_create $block clknet_split_$splits]
  $leaf setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf
  }
  add_buffer $block $pad_master clock_split_$splits $net $leaf \
    [expr {int([mean_of $xs])}] [expr {int([mean_of $ys])}]
  incr splits
}
if {$splits} {
  legal_timing
  lassign [branch_groups $block $port_net] groups loose
}

# Late branches, shortened at their cause
# The builder balances the gates' clock pins with chains of delay buffers, and a gate behind
# a long chain clocked its registers 40 ps after the median register. A delay buffer is taken
# out when every group below it stays at or after the median without it. A group still more
# than 25 ps after the median then gets each clock cell of its branch moved to the middle of
# the pins it drives, and its gate and buffers sized up to the tree's own buffer.
proc median_of {groups} {
  set values {}
  dict for {key group} $groups {
    lappend values {*}[lindex $group 1]
  }
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

# Clock cells from a pin up to the clock port, or up to a stop instance
proc cells_above {iterm port_net {stop ""}} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && $net ne $port_net} {
    set driver [driver_of $net]
    if {$driver eq "" || $driver eq $stop} break
    lappend cells $driver
    if {[is_gate $driver]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $cells
}

proc bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set bypassed 0
for {set round 0} {$round < 10} {incr round} {
  set median [median_of $groups]
  set earliest [dict create]
  dict for {key group} $groups {
    lassign $group root arrivals iterms
    set mean [mean_of $arrivals]
    set cells [cells_above $root $port_net]
    foreach iterm $iterms {
      lappend cells {*}[cells_above $iterm $port_net [$root getInst]]
    }
    foreach cell $cells {
      set name [$cell getName]
      if {![string match delaybuf_* $name]} continue
      if {![dict exists $earliest $name] || $mean < [dict get $earliest $name]} {
        dict set earliest $name $mean
      }
    }
  }
  set chosen {}
  dict for {name mean} $earliest {
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    if {$mean - $delay >= $median} {
      lappend chosen $name
    }
  }
  # one buffer of a chain each round, the one nearest the port
  set removed 0
  foreach name $chosen {
    set inst [$block findInst $name]
    set nested 0
    foreach cell [cells_above [$inst findITerm A] $port_net] {
      if {[$cell getName] in $chosen} {
        set nested 1
        break
      }
    }
    if {$nested} continue
    bypass $inst
    incr removed
  }
  if {!$removed} break
  incr bypassed $removed
  estimate_parasitics -placement
  lassign [branch_groups $block $port_net] groups loose
}

set median [median_of $groups]
set late_limit [expr {$median + 25.0}]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set moved 0
set resized 0
dict for {key group} $groups {
  lassign $group root arrivals
  if {[mean_of $arrivals] <= $late_limit} continue
  foreach cell [branch_cells $root] {
    set output [expr {[is_gate $cell] ? [$cell findITerm GCLK] : [$cell findITerm Y]}]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [center_of [$load getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs] || [string match clkbuf_sram_* [$cell getName]]} continue
    lassign [center_of $cell] x y
    set target_x [expr {int([mean_of $xs])}]
    set target_y [expr {int([mean_of $ys])}]
    if {abs($target_x - $x) + abs($target_y - $y) > 10 * $dbu} {
      $cell setLocation $target_x $target_y
      incr moved
    }
    if {[is_gate $cell]} {
      if {[[$cell getMaster] getName] in {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R}} {
        $cell swapMaster $gate_master
        incr resized
      }
    } elseif {[[$cell getMaster] getName] ne [$pad_master getName]} {
      $cell swapMaster $pad_master
      incr resized
    }
  }
}
puts [format "clock branches: median sink at %.1f ps, %d delay buffers taken out, %d cells of late branches moved, %d sized up" \
  $median $bypassed $moved $resized]
if {$moved || $resized} {
  legal_timing
  lassign [branch_groups $block $port_net] groups loose
}

# Late SRAM branches, raised a level
# An SRAM's buffer is a sibling of its nearest leaf buffer and stands at the SRAM's clock pins,
# up to 68 um from that leaf. In the release 1.2 top (top run 34) 12 of the 16 SRAMs stayed 28
# to 40 ps after the target below, so their write ports, with 50 ps of hold in the SRAM's view,
# met registers on earlier branches, such as the lanes' capture registers, with a hold miss, and
# the hold buffers that the repair put into the write-data cones took setup from the
# write-select paths that share them. A late SRAM's buffer is moved from its leaf's input net to
# the net above the leaf's parent buffer, which skips that buffer's delay; one that comes out
# early is padded below like any group.
set raised 0
dict for {key group} $groups {
  lassign $group root arrivals
  if {[mean_of $arrivals] <= $late_limit} continue
  set sram_buffer [$root getInst]
  if {![string match clkbuf_sram_* [$sram_buffer getName]]} continue
  set parent [driver_of [$root getNet]]
  if {$parent eq "" || ![is_buffer $parent]} continue
  set upper [[$parent findITerm A] getNet]
  if {$upper eq "NULL" || $upper eq $port_net} continue
  $root disconnect
  $root connect $upper
  incr raised
}
if {$raised} {
  puts "clock branches: $raised late SRAM buffers raised above their leaf's parent"
  legal_timing
  lassign [branch_groups $block $port_net] groups loose
}

# Target: the latest group that is not still late
set target 0
set left_late {}
dict for {key group} $groups {
  set mean [mean_of [lindex $group 1]]
  if {$mean > $late_limit} {
    lappend left_late [format "%s (%d pins) %.1f ps" $key [llength [lindex $group 1]] $mean]
  } else {
    set target [expr {max($target, $mean)}]
  }
}
foreach entry $left_late {
  puts "  still late: $entry"
}

# Pads in rounds, measured each time; a pad on a root also delays the groups nested below it.
# A group within 20 ps of the target is left as it is. A gated group gets its pads behind
# its gate, where they stop with it: in top run 21 all 203 pads stood before gates and drew
# 3.08 of the top's 9.16 mW at idle.
set window 20.0
set pad_delay 20.0
set pad_count 0
for {set round 0} {$round < 6} {incr round} {
  set wanted [dict create]
  set depth [dict create]
  dict for {key group} $groups {
    lassign $group root arrivals
    dict set wanted $key [expr {$target - [mean_of $arrivals]}]
    dict set depth $key [root_ancestors $root $groups $port_net]
  }
  set order {}
  dict for {key above} $depth {
    lappend order [list $key [llength $above]]
  }
  set added [dict create]
  set total 0
  foreach entry [lsort -integer -index 1 $order] {
    set key [lindex $entry 0]
    set need [dict get $wanted $key]
    foreach above [dict get $depth $key] {
      if {[dict exists $added $above]} {
        set need [expr {$need - [dict get $added $above] * $pad_delay}]
      }
    }
    if {$need <= $window} continue
    set count [expr {int(ceil(($need - $window) / $pad_delay))}]
    set root [lindex [dict get $groups $key] 0]
    set inst [$root getInst]
    lassign [center_of $inst] x y
    for {set index 0} {$index < $count} {incr index} {
      set net [odb::dbNet_create $block clknet_branch_pad_$pad_count]
      $net setSigType CLOCK
      if {[is_gate $inst]} {
        set output [$inst findITerm GCLK]
        set old [$output getNet]
        $output disconnect
        $output connect $net
        add_buffer $block $pad_master clock_branch_pad_$pad_count $net $old $x $y
      } else {
        set old [$root getNet]
        $root disconnect
        add_buffer $block $pad_master clock_branch_pad_$pad_count $old $net $x $y
        $root connect $net
      }
      incr pad_count
    }
    dict set added $key $count
    incr total $count
  }
  if {!$total} break
  legal_timing
  lassign [branch_groups $block $port_net] groups loose
  set delays {}
  for {set index [expr {$pad_count - $total}]} {$index < $pad_count} {incr index} {
    set input [get_property [get_pins clock_branch_pad_$index/A] arrival_max_rise]
    set output [get_property [get_pins clock_branch_pad_$index/Y] arrival_max_rise]
    lappend delays [expr {$output - $input}]
  }
  set pad_delay [mean_of $delays]
  puts [format "  round %d: %d pads of %.1f ps" $round $total $pad_delay]
}

set means {}
dict for {key group} $groups {
  lappend means [mean_of [lindex $group 1]]
}
set means [lsort -real $means]
puts [format "clock branches: %d groups, %d leaf splits, %d pads, target %.1f ps, group means %.1f to %.1f ps" \
  [dict size $groups] $splits $pad_count $target [lindex $means 0] [lindex $means end]]
