# SLVT share of one level's own standard cells
source [file dirname [info script]]/common.tcl

set check "$::env(LEVEL) SLVT share"
set limit 25.0

set block [open_database $check]
set cells 0
set slvt 0
# Fill, decap and tap cells stay out, and so do the SRAMs and tiles; a tile's cells count in its
# own run.
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  give_up $check "no standard cell in $::env(DB)"
}

set share [expr {100.0 * $slvt / $cells}]
verdict $check [expr {$share <= $limit}] \
  [format "%.2f%% (%d of %d cells, limit %.0f%%)" $share $slvt $cells $limit]
