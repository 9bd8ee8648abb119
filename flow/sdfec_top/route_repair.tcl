# Route repair ahead of the ECO stage: the nets in the router's last violations are routed again.
# The detailed route can end with a few violations that its own passes no longer clear (top run
# 35: one M3 spacing to a supply via from iteration 32 to 64). This step reads the routed
# database and the router's report of it, removes the wires of every signal net named in a
# violation and lets the router route them again; every other wire stays. With no violation in
# the report it writes the routed database unchanged. It stops if a violation names no net that
# it may reroute (only supply, fixed or do-not-touch nets), or if any remain after it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] route_steps.tcl]

set report $::env(RESULTS_DIR)/eco_routed_drc.rpt
set out $::env(RESULTS_DIR)/eco_start.odb
if {![file exists $report]} {
  utl::error FLW 870 "No router report $report"
}

# Each violation of the report: its type line, then "srcs: net:NAME ... obstruction: ...".
set violations {}
set stream [open $report r]
set kind {}
while {[gets $stream line] >= 0} {
  if {[regexp {^violation type:\s*(.*)$} $line -> kind]} {
    continue
  }
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set names {}
    foreach word $sources {
      if {[string match net:* $word]} {
        lappend names [string range $word 4 end]
      }
    }
    lappend violations [list $kind $names]
  } elseif {[regexp {^\s*bbox} $line] || [string trim $line] eq ""} {
    continue
  } else {
    close $stream
    utl::error FLW 871 "Unparsed line in $report: $line"
  }
}
close $stream

if {[llength $violations] == 0} {
  utl::info FLW 872 "Route repair: the router's report has no violation, the routed database goes on as it is"
  file copy -force $::env(RESULTS_DIR)/eco_routed.odb $out
  exit
}

load_design eco_routed.odb eco_start.sdc
set block [ord::get_db_block]
set reroute {}
foreach violation $violations {
  lassign $violation kind names
  set picked 0
  foreach name $names {
    # The report drops the escapes of bus brackets that the database keeps in flat names.
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set name [string map {[ \\[ ] \\]} $name]
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      utl::error FLW 873 "The report names net $name, which the database does not hold"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getWireType] eq "FIXED"} {
      continue
    }
    if {[lsearch -exact $reroute $name] < 0} {
      lappend reroute $name
    }
    set picked 1
  }
  if {!$picked} {
    utl::error FLW 874 "A violation ($kind) names no net that may be routed again: $names"
  }
}

foreach name $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 875 "Route repair: wires of $name removed"
}
utl::info FLW 876 "Route repair: [llength $violations] violations, [llength $reroute] nets to route again"

set_propagated_clock [all_clocks]
source_step_tcl PRE DETAIL_ROUTE
# the options of the flow's detailed route step, from the same settings
set options {}
append_env_var options dbProcessNode -db_process_node 1
append_env_var options OR_SEED -or_seed 1
append_env_var options OR_K -or_k 1
append_env_var options VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var options VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var options DISABLE_VIA_GEN -disable_via_gen 0
append_env_var options REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend options -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_route_repair_drc.rpt

set left [route_steps $options $::env(TOP_ROUTE_REPAIR_PASSES)]
utl::info FLW 877 "Route repair: $left violations after the router"
if {$left > 0} {
  utl::error FLW 878 "Route repair left $left violations ($::env(REPORTS_DIR)/6_0_route_repair_drc.rpt)"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_route_repair_antennas.log
if {![design_is_routed]} {
  utl::error FLW 879 "The design has unrouted nets after the route repair"
}
orfs_write_db $out
