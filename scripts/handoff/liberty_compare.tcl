# Tile's own timing at one corner, arc by arc, for the comparison with its Liberty view
source [file dirname [info script]]/../../flow/sdfec_top/tile_timing.tcl

set corner $::env(VIEW_CORNER)
tile_read_liberty $corner
read_db $::env(TILE_DB)

# Constraints
# As the view writer reads them (tile_view_commands), without driving cells. Port delays come
# out too, since every arc is timed from a port at 0 ps, and the port loads are kept for the
# tile's own timing.
set sdc_lines [tile_view_commands $::env(TILE_SDC)]
if {[string first "-waveform" [join $sdc_lines \n]] >= 0} {
  error "$::env(TILE_SDC) sets a clock waveform; fall edges are taken at half the period"
}
set sdc_out [open $::env(STA_OUT).sdc w]
set clock_driver ""
set sdc_loads [dict create]
foreach line $sdc_lines {
  set command ""
  regexp {^\s*(\S+)} $line -> command
  if {$command eq "set_driving_cell" && [string match "*get_ports {clk}*" $line]} {
    set clock_driver $line
  }
  if {$command eq "set_load" && [regexp {set_load\s+-pin_load\s+(\S+)\s+\[get_ports \{(.+)\}\]} $line -> load port]} {
    dict set sdc_loads $port $load
  }
  if {$command ni {set_driving_cell set_input_delay set_output_delay}} {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $::env(STA_OUT).sdc

# Parasitics
# Every driver that reaches a load must be annotated; the clock tree's dummy loads drive nothing.
read_spef $::env(TILE_SPEF)
set block [ord::get_db_block]
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set dangling 0
foreach line [split $unannotated \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [[$block findITerm $name] getNet]
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    error "$name drives a load but has no parasitics in $::env(TILE_SPEF)"
  }
  incr dangling
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set clock [get_clocks clk]
set fall_edge [expr {[get_property $clock period] / 2.0}]

set out [open $::env(STA_OUT).new w]
puts $out "# corner $corner"
puts $out "# database $::env(TILE_DB)"
puts $out "# constraints $::env(TILE_SDC)"
puts $out "# parasitics $::env(TILE_SPEF)"
puts $out "# unannotated $dangling drivers, each reaching no load"
puts $out "kind,pin,related,edge,path,state,value_ps,data_ps,clock_ps,margin_ps,load_ff,node"

proc ps {seconds} {
  return [format %.4f [expr {$seconds * 1e12}]]
}

proc row {args} {
  puts $::out [join $args ,]
}

# Output loads
# Each output is timed at the view's own load index nearest the SDC's condition, the port
# net's wire and the SDC's load, with an external load making up the rest. A load set after
# read_spef is timed as the old one until the parasitics are read again, so every change of
# load below is followed by read_spef.
set liberty_in [open $::env(LIBERTY)]
if {![regexp {lu_table_template[^\{]*\{[^\}]*index_1\s*\(\s*"([^"]+)"} [read $liberty_in] -> axis]} {
  error "$::env(LIBERTY) has no load index"
}
close $liberty_in
set indexes [lmap value [split $axis ,] {string trim $value}]
set ui_per_ff [sta::capacitance_sta_ui 1e-15]
set outputs [all_outputs]
foreach port $outputs {
  set name [get_full_name $port]
  set net [get_nets [[[$block findBTerm $name] getNet] getName]]
  set wire [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  set wanted $wire
  if {[dict exists $sdc_loads $name]} {
    set wanted [expr {$wire + [dict get $sdc_loads $name]}]
  }
  set chosen ""
  foreach index $indexes {
    if {$index >= $wire && ($chosen eq "" || abs($index - $wanted) < abs($chosen - $wanted))} {
      set chosen $index
    }
  }
  if {$chosen eq ""} {
    error "$name: its wire alone ($wire fF) is above the view's last load index"
  }
  dict set loads $name $chosen
  dict set external $name [expr {($chosen - $wire) * $ui_per_ff}]
  row output_load $name "" "" "" "" [format %.4f $wire] "" "" "" $chosen ""
}

# Setup and hold of every input against clk
# Each is the worst over the input's endpoints of the data arrival less the capture clock's
# arrival plus the check, which is what write_timing_model puts in the view.
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock $clock $inputs

proc input_checks {state} {
  foreach port $::inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set worst [dict create]
      foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        if {!([$end is_check] || [$end is_gated_clock] || [$end is_latch_check])} {
          continue
        }
        set data [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set check [$end margin]
        if {[$end min_max] eq "max"} {
          set kind setup
          set value [expr {$data - $latency + $check}]
        } else {
          set kind hold
          set value [expr {$latency - $data + $check}]
        }
        if {![dict exists $worst $kind] || $value > [lindex [dict get $worst $kind] 0]} {
          dict set worst $kind [list $value $data $latency $check \
            "[get_full_name [$end pin]] [$end check_role]"]
        }
      }
      dict for {kind found} $worst {
        lassign $found value data latency check node
        row $kind $name clk $edge [expr {$kind eq "setup" ? "max" : "min"}] $state \
          [ps $value] [ps $data] [ps $latency] [ps $check] "" $node
      }
    }
  }
}

# Tile's own timing, with derates and port loads as its SDC sets them
input_checks derated

# Writer's timing, since write_timing_model sets derates and port loads aside
unset_timing_derate
set_load 0 [all_outputs]
read_spef $::env(TILE_SPEF)
input_checks underated

# Clock to output, from registers only, without derates: the top derates the view's delay arcs
# with the same 5% as the tile's own cells.
dict for {name load} $external {
  set_load $load [get_ports $name]
}
read_spef $::env(TILE_SPEF)
unset_input_delay -clock $clock $inputs
set_output_delay 0 -clock $clock $outputs
foreach edge {rise fall} {
  foreach end [find_timing_paths -${edge}_to $outputs -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    row clock_to_output $name clk $edge [$end min_max] underated \
      [ps [$end data_arrival_time]] "" "" "" [dict get $loads $name] [get_full_name [get_property $end startpoint]]
  }
}

# Feedthroughs, input to output with no register between
set_input_delay 0 -clock $clock $inputs
set through [dict create]
foreach end [find_timing_paths -from $inputs -to $outputs -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
  dict set through [get_full_name [$end pin]] 1
}
foreach name [dict keys $through] {
  set port [get_ports $name]
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property -quiet $start direction] ne "input" || [get_full_name $start] eq "clk"} {
      continue
    }
    foreach edge {rise fall} {
      foreach end [find_timing_paths -from $start -${edge}_to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        row feedthrough $name [get_full_name $start] $edge [$end min_max] underated \
          [ps [$end data_arrival_time]] "" "" "" [dict get $loads $name] ""
      }
    }
  }
}

# Clock tree: the earliest and latest register clock arrivals
proc clock_tree {kind} {
  set clock_pins [all_registers -clock_pins]
  foreach edge {rise fall} {
    set offset [expr {$edge eq "rise" ? 0 : $::fall_edge}]
    foreach {path pick} {min 0 max end} {
      set arrivals {}
      foreach pin $clock_pins {
        set arrival [get_property $pin arrival_${path}_${edge}]
        if {$arrival ne ""} {
          lappend arrivals $arrival
        }
      }
      set arrival [lindex [lsort -real $arrivals] $pick]
      row $kind clk "" $edge $path underated [format %.4f [expr {$arrival - $offset}]] "" "" "" "" \
        "[llength $arrivals] registers"
    }
  }
}
clock_tree clock_tree

# The same with the SDC's driver on clk, whose delay and slew the view would carry in every
# arc if the writer kept it
if {$clock_driver ne ""} {
  eval $clock_driver
  read_spef $::env(TILE_SPEF)
  clock_tree clock_driven
}

puts $out "# complete"
close $out
file rename -force $::env(STA_OUT).new $::env(STA_OUT)
puts "tile timing at $corner written to $::env(STA_OUT)"
