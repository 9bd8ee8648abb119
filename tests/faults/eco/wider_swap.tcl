# Deliberate test bug: one inverter swapped for the next drive strength, which is wider
set db [ord::get_db]
set planted 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^INVx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive tail]} continue
  set wider [$db findMaster INVx[expr {$drive + 1}]_$tail]
  if {$wider eq "NULL" || [$wider getWidth] == [[$inst getMaster] getWidth]} continue
  puts "planted: [$inst getName] [[$inst getMaster] getName] to [$wider getName]"
  $inst swapMaster $wider
  set planted 1
  break
}
if {!$planted} {
  error "no inverter with a wider twin to plant the fault on"
}
