source $::env(TOP_FLOW_DIR)/displacement.tcl

# Rows and taps of the clock band under the tiles, for the tree's buffers
source $::env(TOP_FLOW_DIR)/geometry.tcl
sdfec_open_band
global_connect

# Clock wires are estimated on M5, which the tree's trunks use, not the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM clocks off the tree
# The tree builder puts SRAMs on the tiles' macro tree, which clocked them about 150 ps
# ahead of the registers that feed them. Their pins are hung on the register tree afterwards.
set block [ord::get_db_block]
set ::sdfec_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::sdfec_sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sdfec_sram_clock_pins]"

# Tile clocks off the tree
# The tiles get a trunk of their own after the tree is built (clock_trunk.tcl).
set ::sdfec_tile_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sdfec_tile"} continue
  set iterm [$inst findITerm clk]
  lappend ::sdfec_tile_clock_pins [list [$inst getName] clk [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "tile clock pins taken off the tree: [llength $::sdfec_tile_clock_pins]"

source $::env(TOP_FLOW_DIR)/gate_copies.tcl
