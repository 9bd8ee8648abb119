# Top scan chains by clock domain, stitched by location after global placement
# Each domain's flops are cut into bands by x, one band a chain. A chain takes the
# flops of one clock gate at a time, each group in 2 um columns that run up and
# down, as in the tile. SDFH has only QN, so every stage inverts.
source flow/common/procs.tcl

set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster $::env(SCAN_BUFFER_CELL)]
set core [$block getCoreArea]
set column [expr {2 * [$block getDbUnitsPerMicron]}]

foreach {clock chains} $::env(TOP_SCAN_CHAINS) {
  set flops {}
  foreach inst [get_cells [all_registers -clock $clock -cells]] {
    set inst [sta::sta_to_db_inst $inst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[center_of $inst] [clock_net_name $inst]]
    }
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set chain_count [llength $chains]

  for {set band 0} {$band < $chain_count} {incr band} {
    set chain [lindex $chains $band]
    set members [lrange $flops [expr {$band * $count / $chain_count}] \
      [expr {($band + 1) * $count / $chain_count - 1}]]

    lassign [scan_order $members $column [$core xMin]] ordered group_count

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach the scan port as well as the second stage.
    for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
      if {![string match *metastable* [[lindex $ordered $index 0] getName]]} break
    }
    set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

    # scan input, through a buffer at the pin
    set port [port_net $block "$::env(SCAN_IN_PORT)\[$chain\]"]
    lassign [center_of [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]] x y
    set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
    add_buffer $block $buffer "scan_in_buffer_$chain" $port $previous $x [$core yMin]

    foreach stage $ordered {
      set inst [lindex $stage 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
      }
      set previous [$output getNet]
    }

    # scan output, replacing the RTL's tie
    set name "$::env(SCAN_OUT_PORT)\[$chain\]"
    lassign [center_of [$block findBTerm $name]] x y
    add_buffer $block $buffer "scan_out_buffer_$chain" $previous [untie [port_net $block $name]] \
      $x [$core yMin]
    puts "Scan chain $chain ($clock): [llength $ordered] flops in $group_count clock groups"
  }
}
