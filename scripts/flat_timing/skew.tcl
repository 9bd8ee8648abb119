# Clock arrival at every register clock pin, by block

# The late arrival of clk's edge at each pin, the edge being read from the path
# tag because a pin behind an inverter sees the falling edge of the source.
proc clk_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {(\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark] || $clock ne "clk"} {
      continue
    }
    set edge_time [[sta::find_clock clk] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    set arrival [expr {([$path arrival] - $edge_time) * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

set blocks [concat center $tiles]
foreach block $blocks {
  set arrivals($block) {}
}
# Every clock pin of the SRAMs counts, although only rclk has timing checks.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
set sram_clocks {}
foreach lib_pin [get_lib_pins */fakeregfile_128x64/*] {
  if {[get_property $lib_pin is_clock]} {
    lappend sram_clocks [get_name $lib_pin]
  }
}
foreach sram [get_cells -hierarchical -quiet -filter "ref_name == fakeregfile_128x64" *] {
  foreach pin [get_pins -of_objects $sram] {
    if {[get_name $pin] in $sram_clocks} {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
}

set clock_gates 0
set srams 0
set other_clocks 0
dict for {name pin} $clock_pins {
  set cell [[[$pin instance] cell] name]
  if {[string match ICG* $cell]} {
    incr clock_gates
    continue
  }
  set arrival [clk_arrival $pin]
  if {$arrival eq ""} {
    incr other_clocks
    continue
  }
  if {$cell eq "fakeregfile_128x64"} {
    incr srams
  }
  set block [lindex [split $name /] 0]
  if {$block ni $tiles} {
    set block center
  }
  lappend arrivals($block) $arrival
}
figure clock_gate_pins $clock_gates
figure sram_clock_pins $srams
figure pins_without_clk $other_clocks
if {!$srams} {
  error "no SRAM clock pin among the registers"
}

proc stats {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

set everything {}
foreach block $blocks {
  set count [llength $arrivals($block)]
  figure registers_$block $count
  if {!$count} {
    error "no register of $block is clocked by clk"
  }
  lassign [stats $arrivals($block)] low mean high
  figure arrival_${block}_ps [format "%.1f %.1f %.1f" $low $mean $high]
  set block_stats($block) [list $low $mean $high]
  lappend everything {*}$arrivals($block)
}
lassign [stats $everything] low mean high
figure arrival_all_ps [format "%.1f %.1f %.1f" $low $mean $high]
figure skew_ps [format %.1f [expr {$high - $low}]]

# Neighbours: the difference of their mean arrivals, and the spread over both
set neighbours {
  center u_tile_e0 u_tile_e0 u_tile_e1 u_tile_e1 u_tile_e2 u_tile_e2 u_tile_e3
  center u_tile_w0 u_tile_w0 u_tile_w1 u_tile_w1 u_tile_w2 u_tile_w2 u_tile_w3
}
foreach {near far} $neighbours {
  lassign $block_stats($near) near_low near_mean near_high
  lassign $block_stats($far) far_low far_mean far_high
  set offset [expr {$far_mean - $near_mean}]
  set spread [expr {max($near_high, $far_high) - min($near_low, $far_low)}]
  figure neighbour_${near}_${far}_ps [format "%.1f %.1f" $offset $spread]
}

sta::redirect_file_begin $out/clock.txt
report_clock_latency -include_internal_latency -digits 1
sta::redirect_file_end
