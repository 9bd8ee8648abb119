# Decoder tile, settings for OpenROAD-flow-scripts by stage

export DESIGN_NAME = sdfec_tile
export PLATFORM = asap7
export WORK_HOME ?= build/sdfec_tile

# Sources and constraints
TILE_RTL ?= $(sort $(wildcard rtl/tile/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/tile/*.sv)))
export VERILOG_FILES = rtl/common/sdfec_pkg.sv rtl/common/sdfec_icg.sv $(TILE_RTL)
export SDC_FILE = flow/sdfec_tile/sdfec_tile.sdc

# Libraries and corners
# LVT first gives the flops and clock buffers; SLVT is held to a quarter of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/common/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 833
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
# ABC maps for delay and gave a third of the cells SLVT. It maps to LVT and RVT only, and the
# resizer's Vt swap takes SLVT where a path needs it.
export ABC_DONT_USE = *_ASAP7_75t_SL
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
export FLOORPLAN_UTILIZATION = 52
# about 6:1 for the strip of eight tiles and the center
export TILE_HEIGHT = 120
export CORE_EDGE_SITES = 20
export PIN_FIRST_TRACK = 12
export CLOCK_PIN_TRACK = 4
export PRE_FLOORPLAN_TCL = flow/sdfec_tile/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export SCAN_ENABLE_PORT = inner_scan_en
export PDN_TCL = flow/sdfec_tile/pdn.tcl
export POST_PDN_TCL = flow/sdfec_tile/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = 8
export SCAN_IN_PORT = inner_scan_in
export SCAN_OUT_PORT = outer_scan_out
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = flow/sdfec_tile/global_place.tcl
# Spare groups: 32 of 12 cells are about 1% of the routed tile's 36,875 cells (release 1.1),
# and a group lies within SPARE_COVER (um) of every placeable point before legalization moves
# it, which leaves room under the 25 um that a metal-only fix can reach.
export SPARE_GROUPS = 32
export SPARE_COVER = 22
export POST_DETAIL_PLACE_TCL = flow/sdfec_tile/detail_place.tcl

# Clock tree
# Flat timing across the hierarchy reads a tile's hold 4 to 6 ps worse than the tile alone.
# Sign-off found scan enable pins 2 ps over the slew limit and four paths 12 ps short after
# routing, so repair keeps margins for both. The narrower tile of run H missed output hold at
# FF by 4.4 ps on 63 read-lane feedthroughs after routing, hence 12 ps.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 10
export SLEW_MARGIN = 10
export PRE_CTS_TCL = flow/sdfec_tile/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/sdfec_tile/post_cts.tcl

# Hooks as prerequisites of their stages, so that a changed script rebuilds from its stage on
# The source list is kept in a file that changes with it, since make sees only dates.
STAGES = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base
SOURCE_LIST = $(WORK_HOME)/sources.txt
$(shell mkdir -p $(WORK_HOME) && echo "$(VERILOG_FILES)" | cmp -s - $(SOURCE_LIST) || echo "$(VERILOG_FILES)" > $(SOURCE_LIST))
$(STAGES)/1_1_yosys_canonicalize.rtlil: flow/sdfec_tile/config.mk $(SOURCE_LIST)
$(STAGES)/1_2_yosys.v: flow/common/synth.tcl
$(STAGES)/2_1_floorplan.odb: flow/sdfec_tile/floorplan.tcl flow/common/scan_swap.tcl flow/common/procs.tcl
$(STAGES)/2_4_floorplan_pdn.odb: flow/sdfec_tile/pdn.tcl flow/sdfec_tile/pins.tcl
$(STAGES)/3_3_place_gp.odb: flow/sdfec_tile/global_place.tcl flow/common/scan_stitch.tcl flow/common/spares.tcl
$(STAGES)/3_5_place_dp.odb: flow/sdfec_tile/detail_place.tcl
$(STAGES)/4_1_cts.odb: flow/sdfec_tile/pre_cts.tcl flow/sdfec_tile/post_cts.tcl
