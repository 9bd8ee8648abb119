# The base's netlist and a table of its cells with their centres in um
source flow/sdfec_top/metal_eco.tcl
read_db $::env(METAL_ECO_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
write_verilog -remove_cells [metal_eco_physical] $::env(METAL_ECO_OUT)/metal_eco_base.v
set file [open $::env(METAL_ECO_OUT)/metal_eco_cells.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $file [format "%s %s %.3f %.3f" [$inst getName] [$master getName] \
    [expr {([$box xMin] + [$box xMax]) / 2 / $units}] [expr {([$box yMin] + [$box yMax]) / 2 / $units}]]
}
close $file
