# Gate on a placed database: constraints that match nothing, unconstrained endpoints, macros
# off the die or overlapping, and supply pins off the grid. Exits 1 when any is found.
source $::env(SETTINGS)
set database $::env(RESULTS_DIR)/$::env(STAGE).odb
set faults {}

# Libraries, database and the committed constraints
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $database
utl::redirectStringBegin
read_sdc $::env(SDC_FILE)
set log [utl::redirectStringEnd]
foreach line [split $log "\n"] {
  if {[string match {*WARNING STA*} $line] || [string match {*ERROR*} $line]} {
    lappend faults "constraints: $line"
  }
}

# Endpoints
utl::redirectStringBegin
check_setup -unconstrained_endpoints -verbose
set log [utl::redirectStringEnd]
if {[string match {*unconstrained endpoint*} $log]} {
  lappend faults "timing: [string trim $log]"
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro [$inst getName] lies outside the die"
  }
  foreach other $macros {
    set area [$other getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      lappend faults "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supplies
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
    if {[llength [$net getBTerms]] == 0} {
      lappend faults "supply [$net getName] has no block pin"
    }
  }
}
if {[llength $supplies] == 0} {
  lappend faults "no supply net"
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        incr loose
      }
    }
  }
}
if {$loose} {
  lappend faults "$loose supply pins are on no supply net of their kind"
}
foreach net $supplies {
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    lappend faults "supply [$net getName]: $message"
  }
}

foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "Placed check of $database: [llength $faults] faults"
  exit 1
}
puts "Placed check of $database: constraints, endpoints, [llength $macros] macros and [llength $supplies] supplies clean"
