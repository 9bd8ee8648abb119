# Clock leaves beside their sinks
# The tree builder left some leaf buffers far from the flops they clock: in top run 21 a lane
# capture leaf stood 50 um east of its 9 flops, and its far flops saw 87 ps of clock slew at TT
# against 60 ps. Each leaf buffer whose sinks' middle lies more than TOP_CLOCK_LEAF_REACH um away
# moves to that middle before the branches are balanced.
source flow/common/procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(TOP_CLOCK_LEAF_REACH) * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_sram_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    lassign [center_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || ![llength $xs]} continue
  set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [center_of $inst] x y
  if {abs($middle_x - $x) + abs($middle_y - $y) <= $reach} continue
  $inst setLocation [expr {$middle_x - [[$inst getMaster] getWidth] / 2}] [expr {$middle_y - [[$inst getMaster] getHeight] / 2}]
  incr moved
}
if {$moved} {
  detailed_placement
}
puts "clock leaves moved beside their sinks: $moved"
