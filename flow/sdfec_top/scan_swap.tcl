# Scan flops and clock gate test pins, before placement
# As the tile's swap, except that the reset synchronizers keep their asynchronous
# flops: they have no scan twin and stay out of the chains.
source flow/common/procs.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [port_net $block $::env(SCAN_ENABLE_PORT)]

# flops
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master_name]} {
    incr kept
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# inferred clock gates
# Yosys tied their SE low. The gates of the RTL wrapper already have the scan enable.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    $test disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      untie $net
      odb::dbNet_destroy $net
    }
  }
  $test connect $scan_enable
  incr joined
}

puts "Scan: $swapped flops swapped, $kept reset synchronizer flops kept, $joined clock gates joined to $::env(SCAN_ENABLE_PORT)"
