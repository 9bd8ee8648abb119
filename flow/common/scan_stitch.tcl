# Scan chains stitched by location after global placement
# The flops are cut into as many bands by height as there are chains, each band going to the
# chain whose input pin lies in it. Within a band the chain takes the flops of one clock net
# (one clock gate) at a time, since a shift between branches of the tree sees their skew as
# hold; the groups follow each other from the scan-in edge, and each group is swept in columns
# that run up and down alternately. SDFH has only QN, so every stage inverts.
source flow/common/procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set buffer [$db findMaster $::env(SCAN_BUFFER_CELL)]
set core [$block getCoreArea]
set column [expr {2 * [$block getDbUnitsPerMicron]}]

# Chains ordered by the height of their input pins
set inputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]
  lappend inputs [list $chain [lindex [center_of $pin] 1]]
}
set inputs [lsort -integer -index 1 $inputs]

# Flops in bands of equal count
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center_of $inst] [clock_net_name $inst]]
  }
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]

for {set band 0} {$band < $chains} {incr band} {
  set chain [lindex $inputs $band 0]
  set members [lrange $flops [expr {$band * $count / $chains}] [expr {($band + 1) * $count / $chains - 1}]]

  # Clock groups from the scan-in edge, each in serpentine order
  lassign [scan_order $members $column [$core xMin]] ordered group_count

  # Scan input, through a buffer at the pin
  set port [port_net $block "$::env(SCAN_IN_PORT)\[$chain\]"]
  lassign [center_of [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]] x y
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  add_buffer $block $buffer "scan_in_buffer_$chain" $port $previous [$core xMin] $y

  # Stages
  foreach stage $ordered {
    set inst [lindex $stage 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
    }
    set previous [$output getNet]
  }

  # Scan output, replacing the RTL's tie
  set name "$::env(SCAN_OUT_PORT)\[$chain\]"
  lassign [center_of [$block findBTerm $name]] x y
  add_buffer $block $buffer "scan_out_buffer_$chain" $previous [untie [port_net $block $name]] \
    [expr {[$core xMax] - [$buffer getWidth]}] $y
  puts "Scan chain $chain: [llength $ordered] flops in $group_count clock groups"
}
