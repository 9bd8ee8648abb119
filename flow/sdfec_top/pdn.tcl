# Power grid: rails, M5 and M7 straps for the top's cells, M8 and M9 mesh over everything

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 and M7 both run north-south, so each meets the rails by its own vias.
# No M6 in the top: the center leaves it to the lane and bank buses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
# The outermost tiles cut the end margins' rows off from the rest of the grid. The west margin
# holds the first M5 pair, and the east margin gets one of its own at the same distance.
set die [[ord::get_db_block] getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset [expr {$die_width - 0.612}] \
  -number_of_straps 1
# Each gap between SRAM columns gets an M5 pair in its middle, since the regular pitch leaves
# some gaps without one and their rails unfed (PDN-0179).
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set sram_x {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  lappend sram_x [list [$box xMin] [$box xMax]]
}
set sram_x [lsort -unique -integer -index 0 $sram_x]
foreach left [lrange $sram_x 0 end-1] right [lrange $sram_x 1 end] {
  set middle [expr {([lindex $left 1] + [lindex $right 0]) / 2.0 / $dbu}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset [expr {$middle - 0.156}] \
    -number_of_straps 1
}
# M7 at twice the M8 density: at 10.8 um, a strap pair fell into the halo of the west SRAM, and
# the lane column between it and tile w0 hung on M2 rails fed from 9 um away (top run 9 dropped
# 73 mV there, against 13 to 21 mV elsewhere in the center). Where an M7 strap lies over an M5
# strap of the same net, pdngen drops its via stack to the rails, and at an offset of 2.016 um
# that hit the only VDD M7 strap of both 7 um lane columns of the two-row center (221 mV at the
# floorplan). At 3.096 um every M7 pair clears the M5 pairs there.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.352 -pitch 5.4 -offset 3.096
add_pdn_stripe -grid core -layer M8 -width 0.96 -spacing 1.04 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 0.96 -spacing 1.04 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M2 M7}
# Above M6 the default via arrays break the cut spacing rules, so every
# connection there gets an explicit cut pitch (V8 is 40 nm with 57 nm spacing).
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.096 0.096}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# Upright, the SRAM's M4 supply bars run east-west. M5 straps cross every bar,
# M6 straps over the SRAM rows tie them to M7, and M7 goes on to the mesh. M5
# and M7 both run north-south, so without M6 an M5 strap would reach the mesh
# only where M7 happens to lie over it. The buses stay in the band between the
# rows, so M6 over the SRAMs is free for power.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_stripe -grid sram -layer M7 -width 0.288 -spacing 0.352 -pitch 5.12 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch {0.096 0.096}

# tiles: their M6 straps are the supply pins, met by M7 where it crosses
define_pdn_grid -name tile -macro -cells sdfec_tile -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width 0.288 -spacing 0.352 -pitch 10.8 -offset 2.016
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid tile -layers {M7 M8} -cut_pitch {0.096 0.096}
