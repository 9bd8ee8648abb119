# Clock gate branches padded to one arrival
# The tree builder clocks the top's gates from a tree of their own and balances the gate pins,
# not the registers behind them, so a gate with three levels of buffers below it clocked its
# registers 100 ps after one with a single level, and hold repair put thousands of buffers into
# the feeder, and the ungated registers came 230 ps ahead of the gated ones. Each register is
# grouped by the gate it hangs from (or by the first buffer below the clock port), and each
# group's branch is padded at that pin until its mean arrival is within half a pad of the
# latest group's. An ungated root that also feeds gates is left alone.
source flow/common/procs.tcl
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set port_net [[$block findBTerm clk] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The pin where a register's branch starts: its gate's clock pin, or the input of the first
# buffer below the clock port for an ungated register
proc branch_root {iterm port_net} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver findITerm CLK]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    if {[$input getNet] eq $port_net} {
      return $input
    }
    set net [$input getNet]
  }
  return ""
}

proc group_means {block port_net} {
  set sums [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set root [branch_root $iterm $port_net]
    if {$root eq ""} continue
    set key [list [[$root getInst] getName] [[$root getMTerm] getName]]
    dict lappend sums $key $arrival
  }
  set means [dict create]
  dict for {key values} $sums {
    set sum 0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    dict set means $key [expr {$sum / [llength $values]}]
  }
  return $means
}

# Buffer inputs between the clock port and any gate
proc gate_ancestors {block port_net} {
  set ancestors [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && $net ne $port_net} {
      set driver [driver_of $net]
      if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
      set input [$driver findITerm A]
      dict set ancestors [list [$driver getName] A] 1
      set net [$input getNet]
    }
  }
  return $ancestors
}
set shared [gate_ancestors $block $port_net]

# The target is the latest group before any pad, since a pad on a gate also delays the gates
# nested below it.
set pad_count 0
estimate_parasitics -placement
set latest 0
dict for {key mean} [group_means $block $port_net] {
  set latest [expr {max($latest, $mean)}]
}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set means [group_means $block $port_net]
  set added 0
  dict for {key mean} $means {
    set count [expr {int(($latest - $mean) / 15.0 + 0.5)}]
    if {$count <= 0} continue
    lassign $key inst_name pin_name
    set gate [$block findInst $inst_name]
    if {![string match ICG* [[$gate getMaster] getName]] && [dict exists $shared $key]} continue
    set iterm [$gate findITerm $pin_name]
    lassign [center_of [$block findInst $inst_name]] x y
    for {set index 0} {$index < $count} {incr index} {
      set old [$iterm getNet]
      set net [odb::dbNet_create $block clknet_gate_pad_$pad_count]
      $net setSigType CLOCK
      $iterm disconnect
      add_buffer $block $pad_master clock_gate_pad_$pad_count $old $net $x $y
      $iterm connect $net
      incr pad_count
      incr added
    }
  }
  if {!$added} break
  detailed_placement
}
estimate_parasitics -placement
set means [group_means $block $port_net]
set values [lsort -real [dict values $means]]
puts [format "clock gate balance: %d branches, %d pads, branch means %.1f to %.1f ps" \
  [dict size $means] $pad_count [lindex $values 0] [lindex $values end]]
