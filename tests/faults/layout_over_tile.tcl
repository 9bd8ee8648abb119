# Deliberate test bug: an M5 wire of a top-level net run north across u_tile_e2
read_db $::env(IN)
set block [ord::get_db_block]
set tile [[$block findInst u_tile_e2] getBBox]
set net [[[$block findInst u_tile_e2] findITerm {inner_rd_data[0]}] getNet]
set x [expr {([$tile xMin] + [$tile xMax]) / 2}]

set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED
$encoder addPoint $x [expr {[$tile yMin] - 1000}]
$encoder addPoint $x [expr {[$tile yMax] + 1000}]
$encoder end
puts "M5 wire of [$net getName] at x $x"
write_db $::env(OUT)
