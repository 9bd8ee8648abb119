# Copies of clock gates whose registers spread over the center
# The gates of the window's read addresses and of the scheduler's history each clock registers
# across most of the center (140 x 50 um and 123 x 76 um in top run 18a). The tree below such a
# gate took 231 ps, so the gate's clock pin ran that far ahead of its registers, and its enable,
# which comes from din_row_start through the scheduler, missed its setup by 56.8 and 43.8 ps
# after the clock tree. Each gate named in TOP_GATE_COPIES gets one copy for every square of
# TOP_GATE_COPY_BIN um that holds its registers, placed among them, so that each tree below a
# gate is short. A copy shares the gate's clock, enable and test enable; sign-off's equivalence
# proves clock gates as enables, copies included.
source flow/common/procs.tcl
set block [ord::get_db_block]
set bin [expr {round($::env(TOP_GATE_COPY_BIN) * [$block getDbUnitsPerMicron])}]
set copies 0
foreach name $::env(TOP_GATE_COPIES) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLW 830 "clock gate $name is not in the netlist"
  }
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    utl::error FLW 831 "$name is a [$master getName], not a clock gate"
  }
  set gated [[$gate findITerm GCLK] getNet]
  set bins [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lassign [center_of [$iterm getInst]] x y
    dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] $iterm
  }
  if {[dict size $bins] < 2} {
    utl::error FLW 832 "$name clocks registers in one square of $::env(TOP_GATE_COPY_BIN) um; it needs no copy"
  }
  set index 0
  dict for {key iterms} $bins {
    set xs 0
    set ys 0
    foreach iterm $iterms {
      lassign [center_of [$iterm getInst]] x y
      incr xs $x
      incr ys $y
    }
    set x [expr {$xs / [llength $iterms]}]
    set y [expr {$ys / [llength $iterms]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master ${name}_copy_$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_copy_$index]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "%s: %d registers around (%.1f, %.1f)" [$copy getName] [llength $iterms] \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    incr index
  }
}
puts "clock gate copies: $copies"
