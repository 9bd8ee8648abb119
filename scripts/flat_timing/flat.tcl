# Flat timing of sdfec_top with its eight tiles, one mode and one corner a session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set tiles {u_tile_e0 u_tile_e1 u_tile_e2 u_tile_e3 u_tile_w0 u_tile_w1 u_tile_w2 u_tile_w3}
file mkdir $out
set figures [open $out/figures.txt w]

proc figure {key value} {
  puts $::figures "$key $value"
  flush $::figures
}

proc require {file what} {
  if {$file eq "" || ![file readable $file]} {
    error "$what '$file' is missing"
  }
}

sta::set_thread_count $::env(FLAT_THREADS)
# The platform's Liberty has timing groups on output pins, reported thousands of times.
sta::suppress_msg 1212
figure mode $mode
figure corner $corner

# libraries
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# The releases the flow reads; the platform also holds a later SIMPLE RVT.
foreach vt {L R SL} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      error "expected one $group ${vt}VT $corner_tag library of $release, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
require $lib_dir/fakeregfile_128x64.lib "SRAM Liberty"
read_liberty $lib_dir/fakeregfile_128x64.lib

# netlists
require $::env(FLAT_TILE_NETLIST) "tile netlist"
require $::env(FLAT_TOP_NETLIST) "top netlist"
figure tile_netlist $::env(FLAT_TILE_NETLIST)
figure top_netlist $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sdfec_top

# Every tile must be linked to the tile's own netlist. A tile that the top
# netlist lost, or one that linked as a black box, would drop its paths silently.
foreach tile $tiles {
  set instance [get_cells -quiet $tile]
  if {$instance eq ""} {
    error "the top netlist has no $tile"
  }
  if {[get_property $instance ref_name] ne "sdfec_tile" || ![get_property $instance is_hierarchical]} {
    error "$tile is not linked to the tile netlist"
  }
}
set linked [get_cells -quiet -filter {ref_name == sdfec_tile} *]
if {[llength $linked] != [llength $tiles]} {
  error "the top netlist has [llength $linked] tiles, expected [llength $tiles]"
}

# Leaf cells that no Liberty describes would time as open nets.
set masters [dict create]
foreach instance [get_cells -hierarchical -quiet *] {
  if {![get_property $instance is_hierarchical]} {
    dict incr masters [get_property $instance ref_name]
  }
}
set unlinked {}
dict for {master count} $masters {
  if {[get_lib_cells -quiet */$master] eq ""} {
    lappend unlinked "$master ($count)"
  }
}
figure leaf_cells [tcl::mathop::+ {*}[dict values $masters]]
figure unlinked_masters [llength $unlinked]
if {[llength $unlinked]} {
  error "cells without Liberty: $unlinked"
}

# parasitics
set parasitics $::env(FLAT_PARASITICS)
figure parasitics $parasitics
if {$parasitics eq "spef"} {
  require $::env(FLAT_TILE_SPEF) "tile SPEF"
  require $::env(FLAT_TOP_SPEF) "top SPEF"
  figure tile_spef $::env(FLAT_TILE_SPEF)
  figure top_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
  read_spef $::env(FLAT_TOP_SPEF)

  # OpenSTA takes a net's parasitics from its highest segment, which on a net
  # into a tile is the top's wire alone. Those nets are read again, each with
  # the port nets of the tiles it reaches.
  set boundary $out/boundary.spef
  puts [exec python3 [file join [file dirname [info script]] stitch_spef.py] \
    $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE_SPEF) $boundary {*}$tiles]
  read_spef $boundary
} elseif {$parasitics ne "none"} {
  error "FLAT_PARASITICS is '$parasitics', not spef or none"
}

# constraints
set ::env(SIGNOFF_MODE) $mode
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$::env(FLAT_CLOCKS) ne "ideal"} {
  error "FLAT_CLOCKS is '$::env(FLAT_CLOCKS)', not propagated or ideal"
}
figure clocks $::env(FLAT_CLOCKS)
require $::env(FLAT_SDC) "top SDC"
figure sdc $::env(FLAT_SDC)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
# A load set after read_spef is timed wrongly until the SPEF is read again,
# and the SDC sets the loads of the top's outputs.
if {$parasitics eq "spef"} {
  read_spef $::env(FLAT_TOP_SPEF)
  read_spef $boundary
}

# annotation
# Drivers with no load (unused ports, the tree's dummy loads) need no parasitics.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}]
}

if {$parasitics eq "spef"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set report [open $out/annotation.txt w]
  puts $report $annotation
  close $report
  if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found (\d+) partially} $annotation -> partial]} {
    error "no count in the parasitic annotation report"
  }
  set unannotated 0
  set section ""
  foreach line [split $annotation \n] {
    if {[string match "Found * partially*" $line]} {
      break
    }
    if {[string match "Found *" $line]} {
      set section full
    } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name] && [has_loads $name]} {
      incr unannotated
    }
  }
  figure unannotated_drivers $unannotated
  figure partially_annotated_drivers $partial
}

# slack
proc slack_figure {key value} {
  if {abs($value) > 1e20} {
    error "$key: no constrained path"
  }
  figure $key [format %.1f $value]
}
slack_figure setup_wns_ps [worst_slack -max]
slack_figure setup_tns_ps [total_negative_slack -max]
slack_figure hold_wns_ps [worst_slack -min]
slack_figure hold_tns_ps [total_negative_slack -min]

sta::redirect_file_begin $out/setup.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count 200 -format end -digits 1
sta::redirect_file_end
sta::redirect_file_begin $out/hold.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 200 -format end -digits 1
sta::redirect_file_end

# Clock arrival, in func mode with propagated clocks only. Ideal clocks keep
# the network's delays in their arrivals but time without them.
if {$mode eq "func" && $::env(FLAT_CLOCKS) eq "propagated"} {
  source [file join [file dirname [info script]] skew.tcl]
}

figure complete 1
close $figures
