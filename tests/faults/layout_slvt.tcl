# Deliberate test bug: every third logic cell swapped for its SLVT twin, past the quarter allowed
read_db $::env(IN)
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
  if {[incr index] % 3 != 0 || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(OUT)
