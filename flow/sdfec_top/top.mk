# sdfec_top targets, included by the project Makefile

FLOW_HOME ?= /opt/orfs/flow
TOP_CORES ?= 6
TOP_WORK ?= build/sdfec_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/sdfec_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/sdfec_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/sdfec_top/base
TOP_VIEWS ?= $(TOP_WORK)/views
# the top as signed off: the ECO stage's variant of its routed database
TOP_FINAL = $(TOP_WORK)/results/asap7/sdfec_top/eco

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
# DFFHQx4 has no scan twin. The platform's *xp* pattern also bars the hold buffers HB1xp67
# to HB4xp67, so the other *xp* cells are listed by name: with BUFx2 alone, hold repair after
# the tree put 5,700 buffers into the feeder and global route did not converge.
TOP_XP_CELLS := $(filter-out HB%,$(shell sed -n 's/^MACRO \(.*xp[0-9]*\)_ASAP7_75t_.*$$/\1/p' \
  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef | sort -u))
TOP_DONT_USE = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(TOP_XP_CELLS)) SDF* ICG* DFFHQx4*

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/sdfec_top/config.mk WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_CORES) TILE_VIEWS=$(TOP_VIEWS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_SYNTH_INPUTS = $(wildcard rtl/common/*.sv rtl/top/*.sv) flow/sdfec_top/sdfec_top.sdc flow/sdfec_top/config.mk

# tile views for the top, from the tile as signed off (the ECO stage's variant of its routed
# database); TILE_STAGE=3_place or 4_cts lets the top start before the tile is routed.
TILE_RESULTS ?= build/sdfec_tile/results/asap7/sdfec_tile/base
TILE_FINAL ?= build/sdfec_tile/results/asap7/sdfec_tile/eco
TILE_STAGE ?= 6_final
TILE_DB_RESULTS ?= $(if $(filter 6_final,$(TILE_STAGE)),$(TILE_FINAL),$(TILE_RESULTS))
TILE_DB ?= $(TILE_DB_RESULTS)/$(TILE_STAGE).odb
TILE_SDC ?= $(TILE_DB_RESULTS)/$(TILE_STAGE).sdc
TILE_VIEW_SCRIPT = flow/sdfec_top/tile_views.tcl
TILE_TIMING_SCRIPT = flow/sdfec_top/tile_timing.tcl

# the tile's own flow builds its database when it is missing
# Each stage target writes the stage's SDC beside its database.
TILE_STAGE_TARGET = $(or $(filter place cts,$(patsubst 3_place,place,$(patsubst 4_cts,cts,$(TILE_STAGE)))),finish)
ifdef TILE_FLOW
$(TILE_DB):
	$(if $(filter 6_final,$(TILE_STAGE)),$(MAKE) --no-print-directory tile-eco,$(TILE_FLOW) $(TILE_STAGE_TARGET))
endif
$(TILE_SDC): $(TILE_DB)

$(TOP_VIEWS)/sdfec_tile.lef: $(TILE_DB) $(TILE_VIEW_SCRIPT)
	mkdir -p $(TOP_VIEWS)
	TILE_DB=$(TILE_DB) VIEW_OUT=$@ \
	  openroad -no_init -exit -threads $(TOP_CORES) $(TILE_VIEW_SCRIPT) > $(TOP_VIEWS)/sdfec_tile_lef.log 2>&1

# Each corner is written in a session of its own: with both loaded, the fast
# view takes the slow clock-to-output and hides hold at the top.
$(TOP_VIEWS)/sdfec_tile_%.lib: $(TILE_DB) $(TILE_SDC) $(TILE_VIEW_SCRIPT) $(TILE_TIMING_SCRIPT)
	mkdir -p $(TOP_VIEWS)
	TILE_DB=$(TILE_DB) TILE_SDC=$(TILE_SDC) VIEW_CORNER=$* VIEW_OUT=$@ \
	  openroad -no_init -exit -threads $(TOP_CORES) $(TILE_VIEW_SCRIPT) > $(TOP_VIEWS)/sdfec_tile_$*.log 2>&1

# The tile's register clock arrivals against the slew at its clk pin, for the top's trunk
$(TOP_VIEWS)/sdfec_tile_clock.txt: $(TILE_DB) $(TOP_VIEWS)/sdfec_tile_slow.lib flow/sdfec_top/tile_clock.tcl $(TILE_TIMING_SCRIPT)
	TILE_DB=$(TILE_DB) TILE_SDC=$(TOP_VIEWS)/sdfec_tile_slow.lib.sdc VIEW_OUT=$@ \
	  openroad -no_init -exit -threads $(TOP_CORES) flow/sdfec_top/tile_clock.tcl > $(TOP_VIEWS)/sdfec_tile_clock.log 2>&1

# The typical view serves sign-off's typical corner (power, drop) only.
TOP_TILE_VIEWS = $(TOP_VIEWS)/sdfec_tile.lef $(TOP_VIEWS)/sdfec_tile_slow.lib $(TOP_VIEWS)/sdfec_tile_fast.lib \
	$(TOP_VIEWS)/sdfec_tile_typical.lib $(TOP_VIEWS)/sdfec_tile_clock.txt

.PHONY: top-views
top-views: $(TOP_TILE_VIEWS)

# flow stages
.PHONY: top-synth top-floorplan top-place top-cts top-grt
top-synth: $(TOP_TILE_VIEWS)
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place

top-cts: top-place
	$(TOP_ORFS) cts

top-grt: top-cts
	$(TOP_ORFS) $(TOP_RESULTS)/5_1_grt.odb

# Detailed route at 14 threads, since nothing else runs beside it (release 1.1 routed at 8 in
# 4 h 05 min, 6.7 cores busy); global route stays at TOP_CORES, so a clean build repeats them
# exactly.
TOP_ROUTE_CORES ?= 14

# The detailed route runs in two parts, each saving its database, so that it can span two
# sessions of the machine: the flow's own step stops after its iteration TOP_ROUTE_FIRST_END
# (counted from 0) and writes 5_2_route_first.odb with its violations; route_resume.tcl goes
# on from there to 5_2_route.odb. The first part's eight iterations took 4 h 51 min at 14
# threads on the machine of top run 35 and are about twice as fast on the present one, where
# the tile's flow and the top's stages up to global route take about 1 h 20 min. The second part runs the router a pass at a time
# (route_steps.tcl): one incremental pass that finds the violations, then up to
# TOP_ROUTE_RESUME_PASSES repair passes; what is left goes to the route repair that starts the
# ECO stage (route_repair.tcl). A clean build repeats both parts at these counts. On release
# 1.2's top the nine passes left 493 violations, most of them in the closed channel west of
# the center, and the route repair left 356 of them (spare cells record, top run 37).
TOP_ROUTE_FIRST_END ?= 7
TOP_ROUTE_RESUME_PASSES ?= 9

.PHONY: top-route-first top-route top-final
top-route-first: top-grt
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_2_route_first.odb

$(TOP_RESULTS)/5_2_route_first.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_FIRST_END) do-5_2_route
	mv $(TOP_LOGS)/5_2_route.log $(TOP_LOGS)/5_2_route_first.log
	mv $(TOP_REPORTS)/5_route_drc.rpt $(TOP_REPORTS)/5_route_first_drc.rpt
	mv $(TOP_RESULTS)/5_2_route.odb $@

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_2_route_first.odb flow/sdfec_top/route_resume.tcl \
  flow/sdfec_top/route_steps.tcl
	rm -f $@
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) TOP_ROUTE_RESUME_PASSES=$(TOP_ROUTE_RESUME_PASSES) \
	  RUN_SCRIPT=flow/sdfec_top/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route run
	@test -f $@ || { echo "top-route: route_resume.tcl wrote no $@"; exit 1; }

top-route: top-route-first
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) route

top-final: top-route
	$(TOP_ORFS) finish

# Timing ECO on the routed database, in a flow variant of its own: Vt swaps against extracted
# parasitics, with every wire kept, then the flow's final report and GDS
TOP_ECO_CORES ?= 4
TOP_ECO_RESULTS = $(TOP_FINAL)
TOP_ECO_START ?= $(TOP_RESULTS)
TOP_ECO_MARGIN ?= 10
# Lane launch registers whose channel nets miss this hold margin (ps) get a later clock.
TOP_ECO_LANE_HOLD_MARGIN ?= 5
# Lane launch registers whose channel nets still miss this hold margin (ps) take their RVT twin.
TOP_ECO_LANE_REGISTER_MARGIN ?= 10
# The clock trims aim the tiles' earliest registers this far (ps) inside the flat skew limit.
TOP_ECO_SKEW_MARGIN ?= 10
TOP_ECO_ORFS = $(TOP_ORFS) NUM_CORES=$(TOP_ECO_CORES) FLOW_VARIANT=eco ECO_SETUP_MARGIN=$(TOP_ECO_MARGIN) \
  ECO_PRE_REPAIR_TCL=flow/sdfec_top/eco_clock.tcl ECO_LANE_HOLD_MARGIN=$(TOP_ECO_LANE_HOLD_MARGIN) \
  ECO_LANE_REGISTER_MARGIN=$(TOP_ECO_LANE_REGISTER_MARGIN) \
  ECO_SKEW_LIMIT=$(SKEW_LIMIT_PS) ECO_SKEW_MARGIN=$(TOP_ECO_SKEW_MARGIN)

.PHONY: top-eco top-eco-swap
top-eco: $(TOP_ECO_RESULTS)/6_final.gds

top-eco-swap: $(TOP_ECO_RESULTS)/6_1_fill.odb

# It starts from the routed database before fill. The first session picks the swaps, the
# second applies them to that database.
# TOP_ECO_AFTER= leaves the routed database as it is, for a restart from a kept folder.
TOP_ECO_AFTER ?= top-route
# The route repair first routes again the nets of the router's last violations
# (route_repair.tcl), at the route's thread count, with up to TOP_ROUTE_REPAIR_PASSES repair
# passes.
TOP_ECO_START_DRC ?= $(TOP_REPORTS)/5_route_drc.rpt
TOP_ROUTE_REPAIR_PASSES ?= 21
$(TOP_ECO_RESULTS)/eco_start.odb: flow/sdfec_top/route_repair.tcl flow/sdfec_top/route_steps.tcl | $(TOP_ECO_AFTER)
	@test -f $(TOP_ECO_START)/5_2_route.odb || { echo "top-eco: no routed database in $(TOP_ECO_START)"; exit 1; }
	@test -f $(TOP_ECO_START_DRC) || { echo "top-eco: no router report $(TOP_ECO_START_DRC)"; exit 1; }
	mkdir -p $(TOP_ECO_RESULTS)
	rm -f $@
	cp $(TOP_ECO_START)/5_2_route.odb $(TOP_ECO_RESULTS)/eco_routed.odb
	cp $(TOP_ECO_START_DRC) $(TOP_ECO_RESULTS)/eco_routed_drc.rpt
	cp $(TOP_ECO_START)/5_route.sdc $(TOP_ECO_RESULTS)/eco_start.sdc
	$(TOP_ECO_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) TOP_ROUTE_REPAIR_PASSES=$(TOP_ROUTE_REPAIR_PASSES) \
	  RUN_SCRIPT=flow/sdfec_top/route_repair.tcl RUN_LOG_NAME_STEM=6_0_route_repair run
	@test -f $@ || { echo "top-eco: route_repair.tcl wrote no $@"; exit 1; }

$(TOP_ECO_RESULTS)/eco_swaps.txt: $(TOP_ECO_RESULTS)/eco_start.odb flow/common/eco_stage.tcl flow/common/eco.tcl flow/sdfec_top/eco_clock.tcl flow/sdfec_top/tile_table.tcl
	$(TOP_ECO_ORFS) ECO_STEP=pick RUN_SCRIPT=flow/common/eco_stage.tcl RUN_LOG_NAME_STEM=6_0_eco_pick run

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/eco_swaps.txt
	$(TOP_ECO_ORFS) ECO_STEP=apply RUN_SCRIPT=flow/common/eco_stage.tcl RUN_LOG_NAME_STEM=6_0_eco run
	LEVEL=sdfec_top DB=$@ openroad -no_init -exit -threads $(TOP_ECO_CORES) scripts/layout_checks/slvt_share.tcl || \
	  { rm -f $@; exit 1; }

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ECO_ORFS) do-6_report do-gds

# congestion table, layout picture of the center and a map of the overflow
# The map reads the router's last report; TOP_CONGESTION_REPORT can name one
# of its iteration reports (congestion-10.rpt) when the route was stopped.
TOP_CONGESTION_REPORT ?= $(TOP_REPORTS)/congestion.rpt
TOP_CONGESTION_DB ?= $(TOP_RESULTS)/5_1_grt.odb

.PHONY: top-congestion top-congestion-map
top-congestion: top-grt
	sed -n '/Final congestion report/,/^Total/p' $(TOP_LOGS)/5_1_grt.log > $(TOP_REPORTS)/5_1_grt_congestion.txt
	$(MAKE) --no-print-directory top-congestion-map

top-congestion-map:
	TOP_FLOW_DIR=flow/sdfec_top TOP_DB=$(TOP_CONGESTION_DB) TOP_REPORTS=$(TOP_REPORTS) \
	  TOP_IMAGE=$(TOP_REPORTS)/center.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -gui flow/sdfec_top/congestion.tcl > $(TOP_LOGS)/congestion.log 2>&1
	test -f $(TOP_CONGESTION_REPORT) || : > $(TOP_CONGESTION_REPORT)
	python3 flow/sdfec_top/congestion_map.py $(TOP_CONGESTION_REPORT) $(TOP_REPORTS)/overflow.png \
	  $$(sed -n 's/^center_x \(.*\) \(.*\) height \(.*\)$$/--x-range \1 \2 --height \3/p' $(TOP_LOGS)/congestion.log) \
	  --boxes $(TOP_REPORTS)/sram_boxes.txt > $(TOP_REPORTS)/overflow.txt
	cat $(TOP_REPORTS)/overflow.txt

# The project's top-early runs sign-off on this netlist; the placed
# database ($(TOP_RESULTS)/3_place.odb) can be named instead.
TOP_EARLY_INPUT = $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_TILE_VIEWS) $(TOP_SYNTH_INPUTS)
	$(TOP_ORFS) synth

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) place

# floorplan, keep-outs, grid and scan on the detailed placement
.PHONY: top-floorplan-check
top-floorplan-check: top-place
	$(TOP_ORFS) vars
	RESULTS=$(TOP_RESULTS) SETTINGS=$(TOP_WORK)/objects/asap7/sdfec_top/base/vars.tcl \
	  openroad -exit -no_init -threads $(TOP_CORES) scripts/check_floorplan_top.tcl

# restart from a stage: make top-clean-place, then make top-grt
.PHONY: top-clean top-clean-floorplan top-clean-place top-clean-cts top-clean-grt
top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

top-clean-floorplan top-clean-place top-clean-cts:
	$(TOP_ORFS) clean_$(patsubst top-clean-%,%,$@)

top-clean-grt:
	$(TOP_ORFS) clean_route

# One flow target alone, with no earlier stage rebuilt, for a restart from a kept database:
# make top-orfs-do-cts TOP_WORK=... runs the clock tree step on that folder's placement.
top-orfs-%:
	$(TOP_ORFS) $*
