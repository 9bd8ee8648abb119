# Layout checks that sign-off does not make, on copies of the flow's databases

LAYOUT_DIR = build/checks/layout
LAYOUT_TILE_RESULTS ?= build/sdfec_tile/results/asap7/sdfec_tile/base
LAYOUT_TOP_RESULTS ?= build/sdfec_top/results/asap7/sdfec_top/base
LAYOUT_TILE_LOGS ?= build/sdfec_tile/logs/asap7/sdfec_tile/base
LAYOUT_TOP_LOGS ?= build/sdfec_top/logs/asap7/sdfec_top/base
LAYOUT_TOP_VIEWS ?= build/sdfec_top/views

# databases, the final ones by default
LAYOUT_TILE_FLOORPLAN ?= $(LAYOUT_TILE_RESULTS)/2_1_floorplan.odb
LAYOUT_TOP_FLOORPLAN ?= $(LAYOUT_TOP_RESULTS)/2_1_floorplan.odb
LAYOUT_TILE_DB ?= build/sdfec_tile/results/asap7/sdfec_tile/eco/6_final.odb
LAYOUT_TOP_DB ?= build/sdfec_top/results/asap7/sdfec_top/eco/6_final.odb

LAYOUT_SCRIPTS = scripts/layout_checks
LAYOUT_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads 1
layout_upper = $(subst tile,TILE,$(subst top,TOP,$(1)))
layout_level = $(if $(findstring top,$(1)),sdfec_top,sdfec_tile)
layout_logs = $(wildcard $(if $(findstring top,$(1)),$(LAYOUT_TOP_LOGS),$(LAYOUT_TILE_LOGS))/*.log)
LAYOUT_HALO = $(shell sed -n 's/^export MACRO_PLACE_HALO *= *//p' flow/sdfec_top/config.mk)

# Each check reads a copy, since the flow may rewrite its database meanwhile.
# $(call layout_copy,SOURCE,NAME,CHECK) copies SOURCE to the folder and fails when it is missing.
define layout_copy
	@mkdir -p $(LAYOUT_DIR)/copies
	@test -f $(1) || { echo "FAIL $(3): database $(1) is missing"; exit 1; }
	@cp $(1) $(LAYOUT_DIR)/copies/$(2).odb
endef

.PHONY: layout-checks layout-checks-tile layout-checks-top
layout-checks-tile: layout-utilization-tile layout-slvt-tile layout-hold-tile layout-clock-slew-tile layout-spares-tile
layout-checks-top: layout-utilization-top layout-aspect-top layout-slvt-top layout-hold-top layout-channels layout-over-tiles \
  layout-clock-slew-top layout-spares-top

# Every check runs, and the target fails at the end if any of them failed.
layout-checks:
	@failed=0; \
	for check in layout-utilization-tile layout-utilization-top layout-aspect-top layout-slvt-tile layout-slvt-top \
	  layout-hold-tile layout-hold-top layout-channels layout-over-tiles layout-clock-slew-tile \
	  layout-clock-slew-top layout-spares-tile layout-spares-top; do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "layout checks: $$failed failed"; \
	test $$failed -eq 0

# Aspect of the strip, on the top's floorplan
.PHONY: layout-aspect-top
layout-aspect-top:
	$(call layout_copy,$(LAYOUT_TOP_FLOORPLAN),aspect_top,sdfec_top aspect)
	@DB=$(LAYOUT_DIR)/copies/aspect_top.odb $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/aspect.tcl

# Starting utilization, on the floorplans
.PHONY: layout-utilization-tile layout-utilization-top
layout-utilization-tile layout-utilization-top: layout-utilization-%:
	$(call layout_copy,$(LAYOUT_$(call layout_upper,$*)_FLOORPLAN),utilization_$*,$(call layout_level,$*) starting utilization)
	@LEVEL=$(call layout_level,$*) DB=$(LAYOUT_DIR)/copies/utilization_$*.odb \
	  SOURCE=$(LAYOUT_$(call layout_upper,$*)_FLOORPLAN) HALO="$(LAYOUT_HALO)" \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/utilization.tcl

# SLVT share and hold buffers, on the final databases
.PHONY: layout-slvt-tile layout-slvt-top layout-hold-tile layout-hold-top
layout-slvt-tile layout-slvt-top: layout-slvt-%:
	$(call layout_copy,$(LAYOUT_$(call layout_upper,$*)_DB),slvt_$*,$(call layout_level,$*) SLVT share)
	@LEVEL=$(call layout_level,$*) DB=$(LAYOUT_DIR)/copies/slvt_$*.odb SOURCE=$(LAYOUT_$(call layout_upper,$*)_DB) \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/slvt_share.tcl

layout-hold-tile layout-hold-top: layout-hold-%:
	$(call layout_copy,$(LAYOUT_$(call layout_upper,$*)_DB),hold_$*,$(call layout_level,$*) hold buffers)
	@LEVEL=$(call layout_level,$*) DB=$(LAYOUT_DIR)/copies/hold_$*.odb SOURCE=$(LAYOUT_$(call layout_upper,$*)_DB) \
	  LOGS="$(call layout_logs,$*)" $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/hold_buffers.tcl

# Channels and wires over the tiles, on the top's routed database
.PHONY: layout-channels layout-over-tiles
layout-channels:
	$(call layout_copy,$(LAYOUT_TOP_DB),channels_top,sdfec_top channel nets)
	@DB=$(LAYOUT_DIR)/copies/channels_top.odb SOURCE=$(LAYOUT_TOP_DB) \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/channel_nets.tcl

layout-over-tiles:
	$(call layout_copy,$(LAYOUT_TOP_DB),over_tiles_top,sdfec_top wires over tiles)
	@DB=$(LAYOUT_DIR)/copies/over_tiles_top.odb SOURCE=$(LAYOUT_TOP_DB) \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/over_tiles.tcl

# Clock-pin slew in both modes at both corners, with the libraries from the flow's own settings
LAYOUT_TILE_SDC ?= flow/sdfec_tile/sdfec_tile.sdc
LAYOUT_TOP_SDC ?= flow/sdfec_top/sdfec_top.sdc
LAYOUT_TILE_CONFIG = flow/sdfec_tile/config.mk
LAYOUT_TOP_CONFIG = flow/sdfec_top/config.mk

.PHONY: layout-clock-slew-tile layout-clock-slew-top
layout-clock-slew-tile layout-clock-slew-top: layout-clock-slew-%:
	$(call layout_copy,$(LAYOUT_$(call layout_upper,$*)_DB),clock_slew_$*,$(call layout_level,$*) clock-pin slew)
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LAYOUT_$(call layout_upper,$*)_CONFIG) \
	  WORK_HOME=$(LAYOUT_DIR)/settings/$* TILE_VIEWS=$(LAYOUT_TOP_VIEWS) vars > $(LAYOUT_DIR)/settings_$*.log 2>&1 || \
	  { echo "FAIL $(call layout_level,$*) clock-pin slew: the flow's settings could not be written"; exit 1; }
	@python3 $(LAYOUT_SCRIPTS)/clock_slew.py --level $(call layout_level,$*) \
	  --db $(LAYOUT_DIR)/copies/clock_slew_$*.odb --source $(LAYOUT_$(call layout_upper,$*)_DB) \
	  --sdc $(LAYOUT_$(call layout_upper,$*)_SDC) --out $(LAYOUT_DIR)/clock_slew_$* --openroad $(OPENROAD) \
	  --settings $(LAYOUT_DIR)/settings/$*/objects/asap7/$(call layout_level,$*)/base/vars.tcl


# Spare cell groups, on the final databases
.PHONY: layout-spares-tile layout-spares-top
layout-spares-tile layout-spares-top: layout-spares-%:
	$(call layout_copy,$(LAYOUT_$(call layout_upper,$*)_DB),spares_$*,$(call layout_level,$*) spare cells)
	@LEVEL=$(call layout_level,$*) DB=$(LAYOUT_DIR)/copies/spares_$*.odb SOURCE=$(LAYOUT_$(call layout_upper,$*)_DB) \
	  HALO="$(LAYOUT_HALO)" $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/spare_cells.tcl


# Planted faults: each makes a faulty copy and expects its check to fail for that fault
# $(call layout_expect,COMMAND,TEXT[,FAULTS]) runs a check, shows its line, and passes only when
# the check fails with TEXT in its line or in the list of faults that it wrote.
define layout_expect
	@output=$$($(1) 2>&1); status=$$?; echo "$$output" | tail -n 1; \
	if [ $$status -ne 0 ] && { echo "$$output" | tail -n 1; cat $(or $(3),/dev/null); } | grep -q -- '$(2)'; then \
	  echo "pass $@: the planted fault is caught"; \
	else \
	  echo "FAIL $@: the planted fault is not caught"; exit 1; \
	fi
endef

LAYOUT_FAULTS = $(LAYOUT_DIR)/faults
layout_fault = @mkdir -p $(LAYOUT_FAULTS) && rm -f $(LAYOUT_FAULTS)/$(1).faults.txt && IN=$(LAYOUT_DIR)/copies/$(1).odb OUT=$(LAYOUT_FAULTS)/$(1).odb \
  $(LAYOUT_OPENROAD) tests/faults/layout_$(2).tcl > $(LAYOUT_FAULTS)/$(1).log 2>&1 || \
  { echo "FAIL the fault script tests/faults/layout_$(2).tcl stopped, log $(LAYOUT_FAULTS)/$(1).log"; exit 1; }

.PHONY: layout-faults layout-fault-utilization layout-fault-aspect layout-fault-slvt layout-fault-hold layout-fault-channels \
  layout-fault-channel-jog layout-fault-over-tiles layout-fault-clock-slew layout-fault-spares
layout-faults:
	@failed=0; \
	for fault in layout-fault-utilization layout-fault-aspect layout-fault-slvt layout-fault-hold layout-fault-channels \
	  layout-fault-channel-jog layout-fault-over-tiles layout-fault-clock-slew layout-fault-spares; do \
	  $(MAKE) --no-print-directory $$fault || failed=$$((failed + 1)); \
	done; \
	echo "layout faults: $$failed not caught"; \
	test $$failed -eq 0

layout-fault-utilization:
	$(call layout_copy,$(LAYOUT_TILE_FLOORPLAN),fault_utilization,sdfec_tile starting utilization)
	$(call layout_fault,fault_utilization,utilization)
	$(call layout_expect,LEVEL=sdfec_tile DB=$(LAYOUT_FAULTS)/fault_utilization.odb \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/utilization.tcl,FAIL sdfec_tile starting utilization)

layout-fault-aspect:
	$(call layout_copy,$(LAYOUT_TOP_FLOORPLAN),fault_aspect,sdfec_top aspect)
	$(call layout_fault,fault_aspect,aspect)
	$(call layout_expect,DB=$(LAYOUT_FAULTS)/fault_aspect.odb \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/aspect.tcl,FAIL sdfec_top aspect)

layout-fault-slvt:
	$(call layout_copy,$(LAYOUT_TILE_DB),fault_slvt,sdfec_tile SLVT share)
	$(call layout_fault,fault_slvt,slvt)
	$(call layout_expect,LEVEL=sdfec_tile DB=$(LAYOUT_FAULTS)/fault_slvt.odb \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/slvt_share.tcl,FAIL sdfec_tile SLVT share)

layout-fault-hold:
	$(call layout_copy,$(LAYOUT_TILE_DB),fault_hold,sdfec_tile hold buffers)
	$(call layout_fault,fault_hold,hold)
	$(call layout_expect,LEVEL=sdfec_tile DB=$(LAYOUT_FAULTS)/fault_hold.odb \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/hold_buffers.tcl,FAIL sdfec_tile hold buffers: [0-9.]*% of cell area)

layout-fault-channels:
	$(call layout_copy,$(LAYOUT_TOP_DB),fault_channels,sdfec_top channel nets)
	$(call layout_fault,fault_channels,channel)
	$(call layout_expect,DB=$(LAYOUT_FAULTS)/fault_channels.odb \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/channel_nets.tcl,u_tile_e1/inner_rd_data\[0\] joins 0 tile pins,\
	  $(LAYOUT_FAULTS)/fault_channels.faults.txt)

# Until the top is routed, its channel wires are drawn on a copy: straight ones must pass, and
# one with a step through M5 must fail.
layout-fault-channel-jog:
	$(call layout_copy,$(LAYOUT_TOP_DB),fault_channel_jog,sdfec_top channel nets)
	@mkdir -p $(LAYOUT_FAULTS)
	@for jog in 0 1; do \
	  IN=$(LAYOUT_DIR)/copies/fault_channel_jog.odb OUT=$(LAYOUT_FAULTS)/channel_jog_$$jog.odb JOG=$$jog \
	    $(LAYOUT_OPENROAD) tests/faults/layout_channel_jog.tcl > $(LAYOUT_FAULTS)/channel_jog_$$jog.log 2>&1 || \
	    { echo "FAIL the fault script tests/faults/layout_channel_jog.tcl stopped"; exit 1; }; \
	done
	@DB=$(LAYOUT_FAULTS)/channel_jog_0.odb $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/channel_nets.tcl || \
	  { echo "FAIL $@: the straight wires drawn do not pass"; exit 1; }
	$(call layout_expect,DB=$(LAYOUT_FAULTS)/channel_jog_1.odb \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/channel_nets.tcl,u_tile_e2/inner_rd_data\[0\] .* leaves the track)

layout-fault-over-tiles:
	$(call layout_copy,$(LAYOUT_TOP_DB),fault_over_tiles,sdfec_top wires over tiles)
	$(call layout_fault,fault_over_tiles,over_tile)
	$(call layout_expect,DB=$(LAYOUT_FAULTS)/fault_over_tiles.odb \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/over_tiles.tcl,wire on M5 over u_tile_e2,\
	  $(LAYOUT_FAULTS)/fault_over_tiles.faults.txt)

# The slew fault is in the constraints: a copy of the tile's SDC that holds clock pins to 5 ps.
layout-fault-clock-slew:
	$(call layout_copy,$(LAYOUT_TILE_DB),fault_clock_slew,sdfec_tile clock-pin slew)
	@mkdir -p $(LAYOUT_FAULTS)
	@IN=$(LAYOUT_TILE_SDC) OUT=$(LAYOUT_FAULTS)/clock_slew.sdc $(LAYOUT_OPENROAD) tests/faults/layout_clock_slew.tcl \
	  > $(LAYOUT_FAULTS)/clock_slew_sdc.log 2>&1
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LAYOUT_TILE_CONFIG) \
	  WORK_HOME=$(LAYOUT_DIR)/settings/tile vars > $(LAYOUT_DIR)/settings_tile.log 2>&1
	$(call layout_expect,python3 $(LAYOUT_SCRIPTS)/clock_slew.py --level sdfec_tile \
	  --db $(LAYOUT_DIR)/copies/fault_clock_slew.odb --sdc $(LAYOUT_FAULTS)/clock_slew.sdc \
	  --out $(LAYOUT_FAULTS)/clock_slew --openroad $(OPENROAD) \
	  --settings $(LAYOUT_DIR)/settings/tile/objects/asap7/sdfec_tile/base/vars.tcl,limits slew to 5 ps)

# One spare group taken out of a copy of the top. The copy must be within reach before, so that
# the failure is the fault's. Group spare_g00 stands in the south-west corner of the center span,
# and without it the corner lies about 40 um from a group. In the tile one group less stays
# within reach (24.9 um at its south-west corner without spare_g00 on the routed tile), so the
# tile cannot carry this fault. The group's dont_touch is cleared first, since odb keeps a cell on a dont_touch net.
LAYOUT_SPARES_FAULT_GROUP ?= spare_g00
layout_spares_drop = read_db $$::env(IN); set block [ord::get_db_block]; set removed 0; \
  set net [$$block findNet $$::env(GROUP)_tie]; if {$$net ne "NULL"} {$$net setDoNotTouch 0}; \
  foreach inst [$$block getInsts] {if {[string match $$::env(GROUP)_* [$$inst getName]]} \
  {$$inst setDoNotTouch 0; odb::dbInst_destroy $$inst; incr removed}}; \
  if {$$net ne "NULL"} {odb::dbNet_destroy $$net}; puts "$$removed cells of $$::env(GROUP) taken out"; \
  if {$$removed == 0} {exit 1}; write_db $$::env(OUT)

layout-fault-spares:
	$(call layout_copy,$(LAYOUT_TOP_DB),fault_spares,sdfec_top spare cells)
	@mkdir -p $(LAYOUT_FAULTS)
	@rm -f $(LAYOUT_DIR)/copies/fault_spares.faults.txt $(LAYOUT_FAULTS)/fault_spares.faults.txt
	@LEVEL=sdfec_top DB=$(LAYOUT_DIR)/copies/fault_spares.odb SOURCE=$(LAYOUT_TOP_DB) HALO="$(LAYOUT_HALO)" \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/spare_cells.tcl > $(LAYOUT_FAULTS)/fault_spares_before.log 2>&1; \
	test -f $(LAYOUT_DIR)/copies/fault_spares.faults.txt && \
	  ! grep -q 'placeable points lie over' $(LAYOUT_DIR)/copies/fault_spares.faults.txt || \
	  { echo "FAIL $@: the copy is not within reach before the fault ($$(tail -n 1 $(LAYOUT_FAULTS)/fault_spares_before.log))"; \
	    exit 1; }
	@printf '%s\n' '$(layout_spares_drop)' | GROUP=$(LAYOUT_SPARES_FAULT_GROUP) \
	  IN=$(LAYOUT_DIR)/copies/fault_spares.odb OUT=$(LAYOUT_FAULTS)/fault_spares.odb \
	  $(LAYOUT_OPENROAD) /dev/stdin > $(LAYOUT_FAULTS)/fault_spares.log 2>&1 || \
	  { echo "FAIL $@: $(LAYOUT_SPARES_FAULT_GROUP) could not be taken out, log $(LAYOUT_FAULTS)/fault_spares.log"; exit 1; }
	$(call layout_expect,LEVEL=sdfec_top DB=$(LAYOUT_FAULTS)/fault_spares.odb HALO="$(LAYOUT_HALO)" \
	  $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/spare_cells.tcl,placeable points lie over 25 um,\
	  $(LAYOUT_FAULTS)/fault_spares.faults.txt)
