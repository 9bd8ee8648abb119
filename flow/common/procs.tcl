# Procedures shared by the flow hooks of both levels

# Scan twin of a plain flop master, or "" for a cell that is no flop
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive flavor]} {
    return "SDFHx${drive}_ASAP7_75t_${flavor}"
  }
  if {[regexp {^(DFF|DHL|DLL|ASYNC|SDFL)} $master_name]} {
    error "$master_name has no scan twin; the RTL must use rising-edge flops without asynchronous reset"
  }
  return ""
}

# Centre of an instance or a port in database units
proc center_of {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net on a port, created when the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Place a new buffer that drives net 'load' from net 'source'
proc add_buffer {block master name source load x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $load
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Remove tie cells from a net and return it undriven
proc untie {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]] && [$iterm isOutputSignal]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      error "[$net getName] is driven by [[$iterm getInst] getName], not by a tie"
    }
  }
  return $net
}

# Setup slack at the slow corner, as the flow constrains it and in func with the scan enable low
proc report_setup {stage} {
  set file [open $::env(REPORTS_DIR)/${stage}_slack.txt w]
  foreach mode {flow func} {
    if {$mode eq "func"} {
      set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
    }
    set scene [sta::find_scene slow]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    puts $file [format "%-5s slow setup WNS %8.1f ps TNS %10.1f ps (%s)" $mode $wns $tns $stage]
  }
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  close $file
  puts [exec cat $::env(REPORTS_DIR)/${stage}_slack.txt]
}

# Scan order of {inst x y clock_net} members: one clock group at a time, groups by their mean
# x, each group in columns of the given width that run up and down alternately
proc scan_order {members column x_origin} {
  set groups [dict create]
  foreach member $members {
    dict lappend groups [lindex $member 3] $member
  }
  set placed_groups {}
  dict for {clock_name group} $groups {
    set sum 0
    foreach member $group {
      incr sum [lindex $member 1]
    }
    lappend placed_groups [list [expr {$sum / [llength $group]}] $group]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $placed_groups] {
    set keyed {}
    foreach member [lindex $entry 1] {
      lassign $member inst x y
      set index [expr {($x - $x_origin) / $column}]
      lappend keyed [list $inst $index [expr {$index % 2 ? -$y : $y}]]
    }
    lappend ordered {*}[lsort -integer -index 1 [lsort -integer -index 2 $keyed]]
  }
  return [list $ordered [dict size $groups]]
}

# The net on a flop's clock pin, by name, before the tree is built
proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}
