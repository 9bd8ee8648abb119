# Timing ECO of the tile on its routed database, in a flow variant of its own

ECO_CORES ?= 4
TILE_ECO_WORK ?= build/sdfec_tile
TILE_ECO_START ?= $(TILE_ECO_WORK)/results/asap7/sdfec_tile/base
TILE_ECO_RESULTS = $(TILE_ECO_WORK)/results/asap7/sdfec_tile/eco
TILE_ECO_LOGS = $(TILE_ECO_WORK)/logs/asap7/sdfec_tile
# The tile meets timing as routed. Its repair aims 30 ps beyond, so the swaps are exercised
# on every run.
TILE_ECO_MARGIN ?= 30
TILE_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/sdfec_tile/config.mk WORK_HOME=$(TILE_ECO_WORK) \
  NUM_CORES=$(ECO_CORES) DONT_USE_CELLS="$(TILE_DONT_USE)" ECO_SETUP_MARGIN=$(TILE_ECO_MARGIN)

.PHONY: tile-eco tile-eco-swap tile-eco-fault
tile-eco: $(TILE_ECO_RESULTS)/6_final.gds

tile-eco-swap: $(TILE_ECO_RESULTS)/6_1_fill.odb

# It starts from the routed database before fill. The first session picks the swaps, the
# second applies them to that database.
# TILE_ECO_AFTER= leaves the routed database as it is, for a restart from a kept folder.
TILE_ECO_AFTER ?= tile-route
$(TILE_ECO_RESULTS)/eco_swaps.txt: flow/common/eco_stage.tcl flow/common/eco.tcl | $(TILE_ECO_AFTER)
	@test -f $(TILE_ECO_START)/5_2_route.odb || { echo "tile-eco: no routed database in $(TILE_ECO_START)"; exit 1; }
	mkdir -p $(TILE_ECO_RESULTS)
	cp $(TILE_ECO_START)/5_2_route.odb $(TILE_ECO_RESULTS)/eco_start.odb
	cp $(TILE_ECO_START)/5_route.sdc $(TILE_ECO_RESULTS)/eco_start.sdc
	$(TILE_ECO_FLOW) FLOW_VARIANT=eco ECO_STEP=pick RUN_SCRIPT=flow/common/eco_stage.tcl RUN_LOG_NAME_STEM=6_0_eco_pick run

$(TILE_ECO_RESULTS)/6_1_fill.odb: $(TILE_ECO_RESULTS)/eco_swaps.txt
	$(TILE_ECO_FLOW) FLOW_VARIANT=eco ECO_STEP=apply RUN_SCRIPT=flow/common/eco_stage.tcl RUN_LOG_NAME_STEM=6_0_eco run
	LEVEL=sdfec_tile DB=$@ openroad -no_init -exit -threads $(ECO_CORES) scripts/layout_checks/slvt_share.tcl || \
	  { rm -f $@; exit 1; }

$(TILE_ECO_RESULTS)/6_final.gds: $(TILE_ECO_RESULTS)/6_1_fill.odb
	cp $(TILE_ECO_RESULTS)/6_1_fill.sdc $(TILE_ECO_RESULTS)/6_final.sdc
	$(TILE_ECO_FLOW) FLOW_VARIANT=eco do-6_report do-gds

# A swap to a wider cell, planted after the repair, must stop the stage.
TILE_ECO_FAULT_RESULTS = $(TILE_ECO_WORK)/results/asap7/sdfec_tile/eco_fault
TILE_ECO_FAULT_LOG = $(TILE_ECO_LOGS)/eco_fault/6_0_eco.log

tile-eco-fault: $(TILE_ECO_RESULTS)/eco_swaps.txt
	@mkdir -p $(TILE_ECO_FAULT_RESULTS)
	@cp $(TILE_ECO_RESULTS)/eco_start.odb $(TILE_ECO_RESULTS)/eco_start.sdc $< $(TILE_ECO_FAULT_RESULTS)
	@if $(TILE_ECO_FLOW) FLOW_VARIANT=eco_fault ECO_STEP=apply ECO_FAULT=tests/faults/eco/wider_swap.tcl \
	    RUN_SCRIPT=flow/common/eco_stage.tcl RUN_LOG_NAME_STEM=6_0_eco run > /dev/null 2>&1; then \
	  echo "FAIL $@: the stage passed a swap to a wider cell"; exit 1; \
	fi
	@grep -E '^(planted|ECO)' $(TILE_ECO_FAULT_LOG) || true
	@grep -q 'the geometry differs' $(TILE_ECO_FAULT_LOG) || \
	  { echo "FAIL $@: the stage stopped, but not on the planted swap (log $(TILE_ECO_FAULT_LOG))"; exit 1; }
	@echo "pass $@: the planted swap is caught"
