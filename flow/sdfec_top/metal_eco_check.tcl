# The router's checker over the touched nets of the spliced database
read_db $::env(RESULTS_DIR)/metal_eco_spliced.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set touched {}
foreach list {metal_eco_touched.txt metal_eco_rerouted.txt} {
  set file [open $::env(RESULTS_DIR)/$list]
  set touched [concat $touched [split [string trim [read $file]] "\n"]]
  close $file
}
set file [open $::env(RESULTS_DIR)/metal_eco_boxes.txt]
set boxes [split [string trim [read $file]] "\n"]
close $file

# The checker reports false markers at the edges of its worker tiles (seven gcells), so it runs
# at two tile sizes and only markers found at both count. The guides go first, since the
# checker reads them all; this session writes nothing back.
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
set grid [$block getGCellGrid]
set die [$block getDieArea]
set found {}
foreach tile {16 20} {
  set step [expr {$tile * $units / 7}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set markers [dict create]
  set index 0
  foreach box $boxes {
    set report $::env(REPORTS_DIR)/metal_eco_check_${tile}_[incr index].rpt
    drt::check_drc -box $box -output_file $report
    set file [open $report]
    set text [read $file]
    close $file
    foreach {- kind sources place} [regexp -all -inline -line \
      {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)$} $text] {
      dict set markers [list $kind [lsort [split [string trim $sources]]] $place] 1
    }
  }
  lappend found $markers
  puts "metal-eco check: [dict size $markers] markers in [llength $boxes] boxes at tiles of $tile um"
}

# A marker found at both sizes that names a touched or rerouted net counts, and the held nets it
# names stay routable in the next round. The others lie between held wires alone.
set ours 0
set others 0
set release {}
set report [open $::env(REPORTS_DIR)/metal_eco_check.rpt w]
dict for {marker flag} [lindex $found 0] {
  if {![dict exists [lindex $found 1] $marker]} continue
  lassign $marker kind sources place
  set nets {}
  foreach source $sources {
    if {[string match net:* $source]} {
      lappend nets [string range $source 4 end]
    }
  }
  set named 0
  foreach name $nets {
    if {$name in $touched} {
      set named 1
    }
  }
  if {!$named} {
    incr others
    continue
  }
  incr ours
  puts $report "$kind: $sources at $place"
  foreach name $nets {
    if {$name in $touched || $name in $release} continue
    lappend release $name
  }
}
close $report
set file [open $::env(RESULTS_DIR)/metal_eco_release_new.txt w]
puts -nonewline $file [join $release "\n"]
close $file
puts "metal-eco check: $ours markers on touched nets (metal_eco_check.rpt), $others between held nets only;\
  [llength $release] held nets to release"

if {$ours == 0} {
  file rename -force $::env(RESULTS_DIR)/metal_eco_spliced.odb $::env(RESULTS_DIR)/6_1_fill.odb
}
