# Scan flops and clock gate test pins, before placement
# Yosys maps plain flops, and execute_dft_plan mishandles this kit, so each flop is rebuilt
# here as its scan twin with SE on the scan enable. SI stays open until the chains are stitched.
source flow/common/procs.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [port_net $block $::env(SCAN_ENABLE_PORT)]

# Flops
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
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

# Inferred clock gates
# Yosys tied their SE low; the gates from the RTL wrapper already have the scan enable.
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net ne "NULL" && $net ne $scan_enable} {
    set tied 0
    foreach iterm [$net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      continue
    }
    $test disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      untie $net
      odb::dbNet_destroy $net
    }
  }
  if {$net eq "NULL" || $net ne $scan_enable} {
    $test connect $scan_enable
    incr joined
  }
}

puts "Scan: $swapped flops swapped for their scan twins, $joined clock gates joined to $::env(SCAN_ENABLE_PORT)"
