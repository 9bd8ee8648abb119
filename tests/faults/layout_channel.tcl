# Deliberate test bug: a buffer placed in the channel between u_tile_e0 and u_tile_e1, on the net
# from e0's outer read lane into e1
read_db $::env(IN)
set block [ord::get_db_block]
set tile [$block findInst u_tile_e1]
set pin [$tile findITerm {inner_rd_data[0]}]
set source [$pin getNet]

set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] channel_fault]
set net [odb::dbNet_create $block channel_fault_out]
$pin disconnect
[$buffer findITerm A] connect $source
[$buffer findITerm Y] connect $net
$pin connect $net

# in the channel, level with the pin
set box [$pin getBBox]
$buffer setLocation [expr {[[$tile getBBox] xMin] - 2000}] [[$tile getBBox] yMin]
$buffer setPlacementStatus PLACED
puts "channel_fault at x [expr {[[$tile getBBox] xMin] - 2000}] on [$source getName]"
write_db $::env(OUT)
