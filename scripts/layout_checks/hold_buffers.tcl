# Area of the hold buffers of one level against its own cell area
source [file dirname [info script]]/common.tcl

set check "$::env(LEVEL) hold buffers"
set limit 8.0

set block [open_database $check]
set cells 0.0
set hold 0.0
set count 0
# repair_timing -hold names every buffer it inserts hold<n> under the hierarchy of its net
# (u_lanes/hold5235), and the top's hold fix after global route names its own hold_fix_<n>.
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} continue
  set area [area_um2 [$inst getMaster]]
  set cells [expr {$cells + $area}]
  if {[regexp {(^|/)hold(_fix_)?[0-9]+$} [$inst getName]]} {
    incr count
    set hold [expr {$hold + $area}]
  }
}
if {$cells == 0} {
  give_up $check "no standard cell in $::env(DB)"
}

# What the flow's logs say was inserted
# The logs guard the naming: if repair inserted buffers and none carries the name, the count
# below would read zero for the wrong reason. Only the logs of the database's own stage and
# those before it are read (4_1_cts.log for 4_cts.odb), since the flow may have gone on.
set logged 0
set logs {}
set stage 9
regexp {^([0-9])_} [file tail $::database] -> stage
if {[info exists ::env(LOGS)]} {
  foreach log $::env(LOGS) {
    if {![file exists $log] || ![regexp {^([0-9])_} [file tail $log] -> log_stage] || $log_stage > $stage} continue
    set file [open $log]
    foreach line [split [read $file] \n] {
      if {[regexp {Inserted ([0-9]+) hold buffers} $line -> inserted] ||
          [regexp {^hold fix: ([0-9]+) buffers kept} $line -> inserted]} {
        incr logged $inserted
        lappend logs [file tail $log]
      }
    }
    close $file
  }
}
if {$logged > 0 && $count == 0} {
  give_up $check "the logs report $logged hold buffers inserted ([join [lsort -unique $logs] {, }]),\
but no instance in $::env(DB) is named hold<n> or hold_fix_<n>"
}

set share [expr {100.0 * $hold / $cells}]
set inserted [expr {[llength $logs] ? "$logged inserted by the logs" : "no hold repair in the logs read"}]
verdict $check [expr {$share < $limit}] \
  [format "%.2f%% of cell area (%d buffers, %.1f of %.1f um2, limit under %.0f%%, %s)" \
    $share $count $hold $cells $limit $inserted]
