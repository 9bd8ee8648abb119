# Hollyhock-SDFEC build and checks, run from the project root

NUM_CORES ?= 8
FUNCTION_CORES ?= 4
SIGNOFF ?= signoff
OPENROAD ?= openroad

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif

.PHONY: all ci
all: tile-place

# Decoder tile
# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_WORK ?= build/sdfec_tile
# The tile's flow runs alone on the machine (release 1.1 left 7 of 15 cores idle at 8), and its
# detailed route repeats exactly only at the same count.
TILE_CORES ?= 14
TILE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/sdfec_tile/config.mk WORK_HOME=$(TILE_WORK) \
  NUM_CORES=$(TILE_CORES) DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_RESULTS = $(TILE_WORK)/results/asap7/sdfec_tile/base
# the tile as signed off: the ECO stage's variant of its routed database (mk/eco.mk)
TILE_FINAL = $(TILE_WORK)/results/asap7/sdfec_tile/eco
TILE_OBJECTS = $(TILE_WORK)/objects/asap7/sdfec_tile/base

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-vars
tile-synth:
	$(TILE_FLOW) synth

tile-floorplan:
	$(TILE_FLOW) floorplan

tile-global-place:
	$(TILE_FLOW) 3_3_place_gp

tile-place:
	$(TILE_FLOW) place

tile-vars:
	$(TILE_FLOW) vars

# Clock tree and first global route, for the congestion map
.PHONY: tile-grt tile-congestion
tile-grt: tile-place
	$(TILE_FLOW) $(TILE_RESULTS)/5_1_grt.odb

tile-congestion: tile-grt
	sed -n '/Final congestion report/,/^Total/p' $(TILE_WORK)/logs/asap7/sdfec_tile/base/5_1_grt.log \
	  > $(TILE_WORK)/reports/asap7/sdfec_tile/base/5_1_grt_congestion.txt
	LEVEL_DB=$(TILE_RESULTS)/5_1_grt.odb IMAGE=$(TILE_WORK)/reports/asap7/sdfec_tile/base/5_1_grt.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/common/congestion_image.tcl \
	  > $(TILE_WORK)/logs/asap7/sdfec_tile/base/congestion_image.log 2>&1

# Detailed route and the final database with its GDS
.PHONY: tile-cts tile-route tile-final
tile-cts: tile-place
	$(TILE_FLOW) cts

tile-route: tile-cts
	$(TILE_FLOW) route

tile-final: tile-route
	$(TILE_FLOW) finish

# Checks on the placed tile
.PHONY: tile-placed-check tile-floorplan-check floorplan-check-tile tile-early
tile-placed-check: tile-global-place tile-vars
	SETTINGS=$(TILE_OBJECTS)/vars.tcl STAGE=3_3_place_gp \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(NUM_CORES) flow/common/check_placed.tcl

tile-floorplan-check: tile-global-place
	$(MAKE) --no-print-directory floorplan-check-tile

# The same check on whatever database is there, as the fault in the sign-off file runs it
floorplan-check-tile: tile-vars
	LEVEL=sdfec_tile SETTINGS=$(TILE_OBJECTS)/vars.tcl \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

tile-early: tile-global-place
	$(SIGNOFF) run signoff/sdfec_tile.toml -j $(NUM_CORES) --early $(TILE_RESULTS)/3_3_place_gp.odb

# Top level
# The top's own targets, and TOP_EARLY_INPUT (its netlist or placed database), come from its file.
TOP_EARLY_INPUT ?=
-include flow/sdfec_top/top.mk

.PHONY: top-early
top-early: $(TOP_EARLY_INPUT)
	@test -n "$(TOP_EARLY_INPUT)" || { echo "top-early: flow/sdfec_top/top.mk names no TOP_EARLY_INPUT"; exit 1; }
	$(SIGNOFF) run signoff/sdfec_top.toml -j $(NUM_CORES) --early $(TOP_EARLY_INPUT)

# Power sources of each level from the plan's bump map, written from the grid once it is built
# (write_power_sources,folder): signoff/ takes them, the check compares a fresh copy.
define write_power_sources
mkdir -p $(1) && \
	  LEVEL_DB=$(TILE_RESULTS)/2_floorplan.odb SOURCES_OUT=$(1)/sdfec_tile.power.toml TILE_M7_PITCH=10.8 \
	  $(OPENROAD) -exit -no_init scripts/power_sources.tcl && \
	  LEVEL_DB=$(TOP_RESULTS)/2_floorplan.odb SOURCES_OUT=$(1)/sdfec_top.power.toml \
	  $(OPENROAD) -exit -no_init scripts/power_sources.tcl
endef

.PHONY: power-sources power-sources-check
power-sources: $(TILE_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	$(call write_power_sources,signoff)

# The committed sources must be those of the floorplans as built: a floorplan that changes
# the die leaves them stale (top run 21's east tile had no bump over it).
POWER_SOURCES_CHECK = build/checks/power_sources
POWER_SOURCES_COMMITTED ?= signoff
power-sources-check: $(TILE_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	@mkdir -p $(dir $(POWER_SOURCES_CHECK))
	( $(call write_power_sources,$(POWER_SOURCES_CHECK)) ) > $(POWER_SOURCES_CHECK).log 2>&1 || \
	  { echo "FAIL power-sources-check: writing the sources failed, log in $(POWER_SOURCES_CHECK).log"; exit 1; }
	@failed=0; \
	for level in sdfec_tile sdfec_top; do \
	  if cmp -s $(POWER_SOURCES_CHECK)/$$level.power.toml $(POWER_SOURCES_COMMITTED)/$$level.power.toml; then \
	    echo "pass power-sources-check $$level: $(POWER_SOURCES_COMMITTED)/$$level.power.toml matches its floorplan"; \
	  else \
	    echo "FAIL power-sources-check $$level: $(POWER_SOURCES_COMMITTED)/$$level.power.toml differs from its floorplan's (make power-sources)"; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# Planted fault: the top's sources with their last feed point dropped must fail the check.
POWER_SOURCES_FAULT = build/checks/power_sources_fault
.PHONY: power-sources-check-fault
power-sources-check-fault:
	mkdir -p $(POWER_SOURCES_FAULT)
	cp signoff/sdfec_tile.power.toml $(POWER_SOURCES_FAULT)/
	awk '/^  \["M9"/ { last = NR } { lines[NR] = $$0 } END { for (n = 1; n <= NR; n++) if (n != last) print lines[n] }' \
	  signoff/sdfec_top.power.toml > $(POWER_SOURCES_FAULT)/sdfec_top.power.toml
	! $(MAKE) --no-print-directory power-sources-check POWER_SOURCES_COMMITTED=$(POWER_SOURCES_FAULT) \
	  > $(POWER_SOURCES_FAULT).log 2>&1
	grep -q '^FAIL power-sources-check sdfec_top' $(POWER_SOURCES_FAULT).log
	@echo "pass power-sources-check-fault: the check failed on the top's sources with a feed point dropped"

# The project's own sign-off scripts, one file of targets each
-include $(sort $(wildcard mk/*.mk))

# Function checks of both levels, each in its own folder
# They share the machine with the layout steps in CI, hence fewer cores.
# MUTANTS names the levels whose mutants run too; both benches pass now. Coverage runs
# since the RTL freeze.
MUTANTS ?= sdfec_tile sdfec_top
comma = ,
function_checks = lock,design,bench,coverage$(if $(filter $(1),$(MUTANTS)),$(comma)mutants)

.PHONY: tile-function top-function
tile-function:
	$(SIGNOFF) run signoff/sdfec_tile.toml -j $(FUNCTION_CORES) --only $(call function_checks,sdfec_tile) \
	  --out build/signoff/sdfec_tile.function

top-function:
	$(SIGNOFF) run signoff/sdfec_top.toml -j $(FUNCTION_CORES) --only $(call function_checks,sdfec_top) \
	  --out build/signoff/sdfec_top.function

# Continuous integration
# The function checks of each level and the layout steps run side by side, since the top's
# mutants alone take about 15 minutes. Each step is logged in its own file, every step runs,
# and the target fails at the end if any of them failed.
CI_FUNCTION = tile-function top-function
CI_LAYOUT = tile-placed-check tile-early top-early tile-floorplan-check
CI_LOGS = build/sdfec_tile/ci
# The top's netlist in CI is synthesized on views of the placed tile, not the routed one.
CI_SETTINGS = TILE_STAGE=3_place

ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_LOGS)/*.passed $(CI_LOGS)/*.failed
	@run() { \
	  for step in "$$@"; do \
	    if $(MAKE) --no-print-directory $$step $(CI_SETTINGS) > $(CI_LOGS)/$$step.log 2>&1; then \
	      echo "pass $$step"; \
	      touch $(CI_LOGS)/$$step.passed; \
	    else \
	      echo "FAIL $$step, log in $(CI_LOGS)/$$step.log"; \
	      touch $(CI_LOGS)/$$step.failed; \
	    fi; \
	  done; \
	}; \
	run tile-function & \
	run top-function & \
	run $(CI_LAYOUT); \
	wait; \
	for log in $(CI_LOGS)/*.failed; do \
	  test -f $$log || continue; \
	  echo "=== $$(basename $$log .failed)"; \
	  tail -n 25 $${log%.failed}.log; \
	done; \
	passed=$$(find $(CI_LOGS) -name '*.passed' | wc -l); \
	echo "$$passed passed, $$(( $(words $(CI_FUNCTION) $(CI_LAYOUT)) - passed )) failed"; \
	test $$passed -eq $(words $(CI_FUNCTION) $(CI_LAYOUT))
