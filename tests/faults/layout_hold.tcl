# Deliberate test bug: hold buffers, named as repair_timing -hold names them, spliced in front of
# flop D pins until they hold a tenth of the cell area
read_db $::env(IN)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight]}]

set area 0.0
set number 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[regexp {hold([0-9]+)$} [$inst getName] -> index]} {
    set number [expr {max($number, $index)}]
  }
}

set added 0.0
set count 0
foreach inst [$block getInsts] {
  if {$added > 0.1 * ($area + $added)} break
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  set source [$data getNet]
  set hold [odb::dbInst_create $block $buffer hold[incr number]]
  set net [odb::dbNet_create $block net_hold$number]
  $data disconnect
  [$hold findITerm A] connect $source
  [$hold findITerm Y] connect $net
  $data connect $net
  $hold setLocation {*}[$inst getLocation]
  $hold setPlacementStatus PLACED
  set added [expr {$added + $buffer_area}]
  incr count
}
puts "$count hold buffers added"
write_db $::env(OUT)
