# Scan chains and their return paths, then the slack after global placement
source flow/common/scan_stitch.tcl

# Return paths
# The outer tiles' chains come back through this tile, one buffer each, halfway across.
set die [$block getDieArea]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set name "inner_scan_out\[$chain\]"
  lassign [center_of [$block findBTerm $name]] x y
  add_buffer $block $buffer "scan_return_buffer_$chain" [port_net $block "outer_scan_in\[$chain\]"] \
    [untie [port_net $block $name]] [expr {([$die xMin] + [$die xMax]) / 2}] $y
}

# Spare groups, added after the chains so that none joins one
source flow/common/spares.tcl
spare_insert [spare_core_region] $::env(SPARE_GROUPS) $::env(SPARE_COVER)

global_connect
estimate_parasitics -placement
report_setup 3_3_place_gp
