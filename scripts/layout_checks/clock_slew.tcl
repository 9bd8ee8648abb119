# Slew and Liberty limit of every clock pin of one level in one mode, for clock_slew.py
source [file dirname [info script]]/common.tcl

set check "$::env(LEVEL) clock-pin slew, $::env(MODE)"
foreach name {SETTINGS SDC RESULT} {
  if {![info exists ::env($name)] || ![file exists [file dirname $::env($name)]]} {
    give_up $check "$name is not set or its folder is missing"
  }
}
if {![file exists $::env(SETTINGS)] || ![file exists $::env(SDC)]} {
  give_up $check "settings $::env(SETTINGS) or constraints $::env(SDC) missing"
}
source $::env(SETTINGS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Libraries by corner
define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIB_FILES FAST_LIB_FILES} {
  foreach lib $::env($variable) {
    if {![file exists $lib]} {
      give_up $check "library $lib is missing"
    }
    read_liberty -corner $corner $lib
  }
}
set block [open_database $check]

set ::env(SIGNOFF_MODE) $::env(MODE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# Parasitics: extracted from the wires when the database is routed, else from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(RESULT)].spef
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Clock pins: inputs in the clock network, on anything but a buffer or an inverter
set pins {}
foreach pin [get_pins -hierarchical -filter "is_clock==1 && direction==input" *] {
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
  lappend pins $pin
  set clock_pin([get_full_name $pin]) 1
}
if {[llength $pins] == 0} {
  give_up $check "no clock pin found"
}
set nets [lsort -unique [lmap pin $pins {get_full_name [get_nets -of_objects $pin]}]]

# Slew and Liberty limit of every clock pin, from the timer's own report on each clock net
# The report leaves out the SDC's set_max_transition -clock_path, so clock_slew.py applies the
# SDC's limits itself.
set file [open $::env(RESULT) w]
puts $file "database $::database"
puts $file "parasitics $parasitics"
puts $file "pins [llength $pins]"
foreach corner {slow fast} {
  foreach net $nets {
    sta::redirect_string_begin
    report_check_types -max_slew -verbose -net [get_nets $net] -max_count 1000000 -scenes $corner
    set report [sta::redirect_string_end]
    foreach {match pin limit slew} [regexp -all -inline \
        {Pin (\S+) [\^v][^\n]*\nmax slew\s+([-0-9.]+)\nslew\s+([-0-9.]+)} $report] {
      if {![info exists clock_pin($pin)] || [info exists seen($corner,$pin)]} continue
      set seen($corner,$pin) 1
      puts $file "pin $corner $pin $slew $limit"
    }
  }
  # Pins with no limit get the worst slew of both corners, which the property gives
  foreach pin [array names clock_pin] {
    if {![info exists seen($corner,$pin)]} {
      puts $file "unlimited $corner $pin [get_property [get_pins $pin] slew_max]"
    }
  }
}
close $file
puts "clock-pin slew of $::env(LEVEL) in $::env(MODE) written to $::env(RESULT)"
