# Hold checks that the flow's repair left after global route, fixed at their endpoints
# The resizer backs out a hold buffer whenever it raises the slew at the driver, and a feeder
# flop's D pin is the only load of its input buffer; in top run 21 it kept 4 buffers and left
# din_llr into the feeder at -37.3 ps by its own estimate (-29.8 ps at FF in sign-off). Here
# each endpoint still under the hold margin whose setup slack covers the buffer gets a delay
# buffer next to it, driving that pin alone. A buffer that leaves its endpoint under the setup
# margin is taken out again. Rounds go on until no endpoint is left or none can take a buffer;
# the new nets get global routes and the guides are written again.
source flow/common/procs.tcl
set block [ord::get_db_block]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set master [[ord::get_db] findMaster $::env(TOP_HOLD_FIX_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 840 "hold fix: no cell $::env(TOP_HOLD_FIX_CELL)"
}

proc hold_failures {margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    lappend found [list [get_property $path_end endpoint] [get_property $path_end slack]]
  }
  return $found
}

# The database pin of an STA pin, or "" for a port, a tile's pin (channel nets take no top
# cell) or a net kept from repair
proc fixable {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] getName] eq "sdfec_tile"} {
    return ""
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
    return ""
  }
  return $iterm
}

set inserted 0
set removed 0
for {set round 0} {$round < 4} {incr round} {
  set added {}
  global_route -start_incremental
  foreach failure [hold_failures $hold_margin] {
    lassign $failure pin slack
    set iterm [fixable $pin]
    if {$iterm eq ""} continue
    if {[get_property $pin slack_max] - $setup_margin < $hold_margin - $slack} continue
    set old [$iterm getNet]
    set net [odb::dbNet_create $block hold_fix_net_$inserted]
    $iterm disconnect
    lassign [center_of $iterm] x y
    set buffer [add_buffer $block $master hold_fix_$inserted $old $net $x $y]
    $iterm connect $net
    lappend added [list $buffer $iterm $old $net]
    incr inserted
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {![llength $added]} break

  # setup at the endpoint after the buffer
  global_route -start_incremental
  set taken 0
  foreach entry $added {
    lassign $entry buffer iterm old net
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin slack_max] >= $setup_margin} continue
    $iterm disconnect
    $iterm connect $old
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr taken
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  incr removed $taken
  puts [format "hold fix round %d: %d buffers of %s, %d taken out for setup" \
    $round [llength $added] [$master getName] $taken]
  if {$taken == [llength $added]} break
}

set left [hold_failures 0]
puts [format "hold fix: %d buffers kept, %d endpoints still under 0 ps, worst %s" \
  [expr {$inserted - $removed}] [llength $left] \
  [expr {[llength $left] ? [format "%.1f ps at %s" [lindex $left 0 1] [get_full_name [lindex $left 0 0]]] : "none"}]]
write_guides $::env(RESULTS_DIR)/route.guide
