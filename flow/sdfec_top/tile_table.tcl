# The tile's register clock arrivals by the slew at its clk pin
# tile_clock.tcl writes the table beside the views: rows of slew, earliest, mean and latest late
# arrival (ps) at the tile's registers at the slow corner. The clock trunk at the tree and the
# ECO stage's trims on the routed tree both read it.

proc tile_clock_read {table_file} {
  set table [open $table_file]
  set ::tile_clock {}
  foreach line [split [read $table] \n] {
    if {[string match "#*" $line] || [llength $line] < 3} continue
    lappend ::tile_clock [lrange $line 0 3]
  }
  close $table
  return $::tile_clock
}

# One column of the table (1 earliest, 2 mean, 3 latest) at a slew, interpolated
proc tile_insertion {slew {column 2}} {
  set rows $::tile_clock
  if {$slew <= [lindex $rows 0 0]} {
    return [lindex $rows 0 $column]
  }
  foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
    set low_slew [lindex $low 0]
    set high_slew [lindex $high 0]
    if {$slew <= $high_slew} {
      set low_value [lindex $low $column]
      set high_value [lindex $high $column]
      return [expr {$low_value + ($high_value - $low_value) * ($slew - $low_slew) / double($high_slew - $low_slew)}]
    }
  }
  return [lindex $rows end $column]
}
