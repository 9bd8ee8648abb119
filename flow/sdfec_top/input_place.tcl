# din registers under their pins
# Global placement pulls the input registers towards the feeder, which leaves a long wire in
# the port's budget and spreads the registers over several leaves of the tree. Each register
# whose D pin a din port drives stands in one of the top 20 rows of the center below its pin
# instead, FIRM, so that no later legalization moves it.
source flow/common/procs.tcl
source $::env(TOP_FLOW_DIR)/geometry.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(TOP_INPUT_REACH) * $dbu)}]

set registers {}
foreach bterm [$block getBTerms] {
  if {![string match din_* [$bterm getName]]} continue
  set flop ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    utl::error FLW 850 "port [$bterm getName] drives no register's D pin"
  }
  lassign [center_of $bterm] pin_x
  lappend registers [list $pin_x $flop]
}
set registers [lsort -integer -index 0 $registers]

# rows under the north edge that reach every din pin, top first
set pins_x0 [lindex $registers 0 0]
set pins_x1 [lindex $registers end 0]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_x1 [expr {$row_x + [$row getSiteCount] * [[$row getSite] getWidth]}]
  if {$row_x <= $pins_x0 - $reach && $row_x1 >= $pins_x1 + $reach} {
    lappend rows [list $row_y $row]
  }
}
set rows [lrange [lsort -integer -decreasing -index 0 $rows] 0 19]

# The band rows are cut at the center span's edges after global placement and get new taps
# at their ends, so each register keeps 20 sites inside the span even where its pin lies at the
# span's edge.
lassign [sdfec_band_spans] - center_x0 center_x1 -
set edge_margin [expr {20 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set center_x0 [expr {$center_x0 + $edge_margin}]
set center_x1 [expr {$center_x1 - $edge_margin}]

# fixed cells in those rows (taps, end caps) as x spans
set frontier [dict create]
set taken [dict create]
foreach entry $rows {
  lassign $entry row_y row
  dict set frontier $row_y [expr {max([lindex [$row getOrigin] 0], $center_x0)}]
  dict set taken $row_y {}
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry row_y row
    set row_box [$row getBBox]
    if {[$box yMin] >= [$row_box yMax] || [$box yMax] <= [$row_box yMin]} continue
    dict lappend taken $row_y [list [$box xMin] [$box xMax]]
  }
}
dict for {row_y spans} $taken {
  dict set taken $row_y [lsort -integer -index 0 $spans]
}
set used 0

# Each register, west to east, goes to the highest row that has room within reach of its pin.
foreach register $registers {
  lassign $register pin_x flop
  set width [[$flop getMaster] getWidth]
  set placed 0
  foreach entry $rows {
    lassign $entry row_y row
    set site_width [[$row getSite] getWidth]
    set row_x [lindex [$row getOrigin] 0]
    set x [expr {max($pin_x - $width / 2, [dict get $frontier $row_y])}]
    set x [expr {$row_x + (($x - $row_x + $site_width - 1) / $site_width) * $site_width}]
    foreach span [dict get $taken $row_y] {
      lassign $span span_x0 span_x1
      if {$x < $span_x1 && $x + $width > $span_x0} {
        set x [expr {$row_x + (($span_x1 - $row_x + $site_width - 1) / $site_width) * $site_width}]
      }
    }
    if {$x + $width > $center_x1} {
      set x [expr {$row_x + (($center_x1 - $width - $row_x) / $site_width) * $site_width}]
      if {$x < [dict get $frontier $row_y]} continue
    }
    if {abs($x - ($pin_x - $width / 2)) > $reach} continue
    $flop setOrient [$row getOrient]
    $flop setLocation $x $row_y
    $flop setPlacementStatus FIRM
    dict set frontier $row_y [expr {$x + $width}]
    set used [expr {max($used, [lsearch -exact -index 0 $rows $row_y] + 1)}]
    set placed 1
    break
  }
  if {!$placed} {
    utl::error FLW 851 "no room for [$flop getName] within $::env(TOP_INPUT_REACH) um of its pin"
  }
}
puts "din registers under their pins: [llength $registers] in the top $used rows"
