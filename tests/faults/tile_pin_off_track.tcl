# Deliberate test bug: one read lane pin of the placed tile moved up by one M4 track
set database build/sdfec_tile/results/asap7/sdfec_tile/base/3_3_place_gp.odb
read_db $database
set block [ord::get_db_block]
set bterm [$block findBTerm {outer_rd_data[5]}]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
lassign $shape x0 y0 x1 y1
odb::dbBox_create $pin $layer $x0 [expr {$y0 + [$layer getPitchY]}] $x1 [expr {$y1 + [$layer getPitchY]}]
$pin setPlacementStatus FIRM
write_db $database
