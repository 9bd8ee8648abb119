# sdfec_top in ORFS, run from the project root through top.mk

export DESIGN_NAME = sdfec_top
export DESIGN_NICKNAME = sdfec_top
export PLATFORM = asap7

export TOP_FLOW_DIR = flow/sdfec_top

# hardened tile and SRAM views
export TILE_VIEWS ?= build/sdfec_top/views
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_VIEWS)/sdfec_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/sdfec_tile_slow.lib

# synthesis
# The tile's RTL stays out: the tile is a black box from its Liberty.
TOP_RTL ?= rtl/common/sdfec_pkg.sv $(filter-out %/sdfec_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_FLOW_DIR)/sdfec_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 833
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_SCRIPT = flow/common/synth.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4

# corners for placement and repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/sdfec_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/sdfec_tile_fast.lib

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
# One row of SRAMs across the middle of the center (top runs 9, 10 and 18a). 2 gives two rows
# against the north and south edges (top runs 11 to 17), whose band between the rows overflowed
# at global route by 28,000 horizontal and 35,000 vertical gcell tracks (top run 17).
export TOP_SRAM_ROWS ?= 1
# cells may stand in the gaps between SRAM columns (closed keeps them for pin access alone)
export TOP_SRAM_GAPS = closed
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/keepouts.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/obstructions.tcl

# placement
# With two SRAM rows the logic fills the band between them, the lane columns and the gaps
# between SRAM columns, about 56% of that area after placement; at a target density of 0.80
# the first two-row center (top run 1) packed its feeder into the north middle, and once hold
# repair had added its buffers there, global route overflowed by 2,000 gcells. Its clock band
# under the tiles has no rows until the clock tree, so no cell is placed there.
# Routability-driven placement inflated the cells by 12 to 25% (top runs 11 and 12), more than
# the band holds; congestion is judged at global route instead. The one-row center is placed at
# 0.55 as in top run 10, where its logic spread. On the taller tiles, placement with routability
# inflation diverged (GPL-0305, top runs 15 and 18, the band closed before placement and after);
# without it, it converged (top run 18a). Without timing-driven placement the scan stitch found a
# resizer buffer on a chain's end (top runs 18b and 18c).
ifeq ($(TOP_SRAM_ROWS),1)
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
else
export PLACE_DENSITY = 0.80
export GPL_ROUTABILITY_DRIVEN = 0
endif
# Legalization reaches 60 um up and down: cells that global placement leaves beside a pin
# of the north SRAM row (din port buffers, the SRAMs' tie cells) then go to the band 31 um
# below. With a reach of 27 um they went 54 um sideways into the lane columns, and
# legalization cost 144 ps (top run 16, -26.1 to -170.1 ps on din_llr into the feeder).
export DETAIL_PLACEMENT_ARGS = -max_displacement {220 60}
# the same reach for every legalization from the clock tree on (displacement.tcl)
export TOP_DPL_MAX_DISPLACEMENT = 220 60
# The port buffers were HB3xp67, a hold delay cell, which took 196 ps on din_llr (top run 16).
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4_ASAP7_75t_R
# The improvement pass after legalization stopped (DPL-0201, then a crash)
# with the SRAMs turned R90. It stays off until it has been tried again with
# the SRAMs upright.
export ENABLE_DPO = 0
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
# din registers under their pins, in the top rows of the center, before global placement
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/input_place.tcl
export TOP_INPUT_REACH = 6.0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl
# Spare groups in the center span: a lattice of 30 groups of 12 cells is about 1% of the routed
# top's 36,314 cells (release 1.1). The gaps between SRAM columns are too narrow for a group, so
# groups added along the SRAM row's edges bring every gap within SPARE_COVER (um) of one (six
# more in base run B1).
export SPARE_GROUPS = 30
export SPARE_COVER = 22
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/detail_place.tcl
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
# four chains on clk and one on apb_pclk (0 to 15 run through the tiles)
export TOP_SCAN_CHAINS = clk {16 17 18 19} apb_pclk {20}

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
# clock gates copied beside each 40 um square of their registers before the tree (gate_copies.tcl)
export TOP_GATE_COPIES = u_window.u_icg_read_address.u_cell u_scheduler.u_icg_history.u_cell \
  u_input.u_icg_llr.u_cell
export TOP_GATE_COPY_BIN = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# leaf buffers farther than this (um) from their sinks' middle move there after the tree
export TOP_CLOCK_LEAF_REACH = 15
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl
# Channel nets as fixed straight wires between tiles, the center channels closed but for M4 and
# M6. With 3 um strips free of cells inside the center's edges the center placed differently and
# setup after global route fell to -2.7 ps (top run 29, against +20.0 ps in top run 28); without
# them the stage routed top run 28's placement globally to +19.8 ps with fewer hold buffers (top
# run 30). With the stage on, the detailed route of top run 31 sat at about 412 violations beside
# tile w0 from iteration 7 to 10 and reached 0 at iteration 14 (3 h 35 min at 8 threads), with
# every channel net straight.
export TOP_CHANNEL_STAGE ?= 1
export TOP_FANOUT_STRIP = 0
# guides for the stage's fixed wires, which global route saves none for (pre_detail_route.tcl)
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_detail_route.tcl
# hold checks left by the repair after global route, fixed at their endpoints
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/hold_fix.tcl
export TOP_HOLD_FIX_CELL = HB2xp67_ASAP7_75t_R
# extra hold margin (ps) at global route for endpoints at a tile's pin (hold_fix.tcl)
export TOP_CHANNEL_HOLD_MARGIN = 10
export TOP_SDC = $(SDC_FILE)
# Top run 9 met setup by 0.3 ps at global route and missed it by 55 ps at sign-off, on long
# lane-to-SRAM nets that the router took round the center; its slew missed by 40 ps on the
# feeder's scan enable nets. The repairs aim at margins that cover such a gap.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export TNS_END_PERCENT = 20

# routing: signals on M2 to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
# The estimate after global route had the worst setup path 46 ps better than the extraction
# (top run 10), mostly coupling in the dense center and the detailed route's extra vias; the
# fitted layer values bring it to 14 ps.
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/parasitics.tcl

# The tiles' own GDS goes into the top's; the SRAMs have none.
TILE_GDS ?= build/sdfec_tile/results/asap7/sdfec_tile/eco/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export SKIP_REPORT_METRICS = 1
