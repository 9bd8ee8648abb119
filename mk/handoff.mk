# Hand-off views of both levels, written from their routed databases into build/handoff

HANDOFF_DIR = build/handoff
HANDOFF_WORK = build/h_handoff
HANDOFF_VIEWS = $(HANDOFF_WORK)/views
HANDOFF_TILE = $(HANDOFF_DIR)/sdfec_tile
HANDOFF_TOP = $(HANDOFF_DIR)/sdfec_top
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# routed databases, only read
HANDOFF_TILE_RESULTS ?= $(TILE_FINAL)
HANDOFF_TOP_RESULTS ?= $(TOP_FINAL)
HANDOFF_SOURCES = $(addprefix $(HANDOFF_TILE_RESULTS)/6_final,.odb .gds .v .sdc) \
  $(addprefix $(HANDOFF_TOP_RESULTS)/6_final,.odb .gds .v)

HANDOFF_MODES = func shift
HANDOFF_FILES = $(foreach level,sdfec_tile sdfec_top,\
  $(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .lef .v .spef $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))) \
  $(HANDOFF_TILE)/sdfec_tile_SS.lib $(HANDOFF_TILE)/sdfec_tile_FF.lib $(HANDOFF_TILE)/sdfec_tile_pins.csv

.PHONY: handoff handoff-views handoff-check handoff-doc handoff-fault

# The flow's own rules would rebuild a missing database, so a missing one stops the hand-off instead.
handoff:
	@for source in $(HANDOFF_SOURCES); do \
	  test -f $$source || { echo "FAIL handoff: $$source is missing (make tile-eco top-eco)"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-check

handoff-views: $(HANDOFF_FILES)

handoff-check:
	$(HANDOFF_PYTHON) scripts/handoff/check.py --dir $(HANDOFF_DIR) --doc-pin-map doc/tile_pin_map.csv \
	  --summary $(HANDOFF_DIR)/summary.txt

handoff-doc: $(HANDOFF_TILE)/sdfec_tile_pins.csv
	cp $< doc/tile_pin_map.csv

# GDS and netlists as the flow wrote them
$(HANDOFF_TILE)/sdfec_tile.gds: $(HANDOFF_TILE_RESULTS)/6_final.gds
$(HANDOFF_TOP)/sdfec_top.gds: $(HANDOFF_TOP_RESULTS)/6_final.gds
$(HANDOFF_TILE)/sdfec_tile.v: $(HANDOFF_TILE_RESULTS)/6_final.v
$(HANDOFF_TOP)/sdfec_top.v: $(HANDOFF_TOP_RESULTS)/6_final.v
$(HANDOFF_TILE)/sdfec_tile.gds $(HANDOFF_TOP)/sdfec_top.gds $(HANDOFF_TILE)/sdfec_tile.v $(HANDOFF_TOP)/sdfec_top.v:
	mkdir -p $(@D)
	cp $< $@

# Tile abstract and Liberty
# They come from the rules that write the top's views, pointed at a folder of our own, so the
# Liberty of each corner is written in a session of its own from the SDC without driving cells.
HANDOFF_TILE_VIEWS = $(MAKE) --no-print-directory TOP_VIEWS=$(HANDOFF_VIEWS) TOP_CORES=$(HANDOFF_THREADS) \
  TILE_DB_RESULTS=$(HANDOFF_TILE_RESULTS) TILE_STAGE=6_final
handoff_corner_SS = slow
handoff_corner_FF = fast

$(HANDOFF_TILE)/sdfec_tile.lef: $(HANDOFF_TILE_RESULTS)/6_final.odb $(TILE_VIEW_SCRIPT)
	mkdir -p $(@D)
	$(HANDOFF_TILE_VIEWS) $(HANDOFF_VIEWS)/sdfec_tile.lef
	cp $(HANDOFF_VIEWS)/sdfec_tile.lef $@

$(HANDOFF_TILE)/sdfec_tile_%.lib: $(HANDOFF_TILE_RESULTS)/6_final.odb $(HANDOFF_TILE_RESULTS)/6_final.sdc $(TILE_VIEW_SCRIPT)
	mkdir -p $(@D)
	$(HANDOFF_TILE_VIEWS) $(HANDOFF_VIEWS)/sdfec_tile_$(handoff_corner_$*).lib
	cp $(HANDOFF_VIEWS)/sdfec_tile_$(handoff_corner_$*).lib $@

# The view script reads whatever database TILE_DB names, so it writes the top's abstract as well.
$(HANDOFF_TOP)/sdfec_top.lef: $(HANDOFF_TOP_RESULTS)/6_final.odb $(TILE_VIEW_SCRIPT)
	mkdir -p $(@D) $(HANDOFF_WORK)
	TILE_DB=$< VIEW_OUT=$@ $(HANDOFF_OPENROAD) $(TILE_VIEW_SCRIPT) > $(HANDOFF_WORK)/sdfec_top_lef.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/sdfec_top_lef.log; exit 1; }

# Parasitics, and the track grid that the pin map reads
$(HANDOFF_TILE)/sdfec_tile.spef: $(HANDOFF_TILE_RESULTS)/6_final.odb scripts/handoff/extract.tcl
$(HANDOFF_TOP)/sdfec_top.spef: $(HANDOFF_TOP_RESULTS)/6_final.odb scripts/handoff/extract.tcl
$(HANDOFF_TILE)/sdfec_tile.spef $(HANDOFF_TOP)/sdfec_top.spef:
	mkdir -p $(@D) $(HANDOFF_WORK)
	LEVEL_DB=$< SPEF_OUT=$@ TRACKS_OUT=$(HANDOFF_WORK)/$(basename $(@F))_tracks.txt \
	  $(HANDOFF_OPENROAD) scripts/handoff/extract.tcl > $(HANDOFF_WORK)/$(basename $(@F))_extract.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_WORK)/$(basename $(@F))_extract.log; exit 1; }

# Library lists of each level, from the flow's own settings; the top's name the tile views above.
handoff_settings = $(HANDOFF_WORK)/settings/$(1)/objects/asap7/$(1)/base/vars.tcl
$(call handoff_settings,sdfec_tile): flow/sdfec_tile/config.mk
$(call handoff_settings,sdfec_top): flow/sdfec_top/config.mk $(HANDOFF_TILE)/sdfec_tile_SS.lib $(HANDOFF_TILE)/sdfec_tile_FF.lib
$(call handoff_settings,sdfec_tile) $(call handoff_settings,sdfec_top):
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$< \
	  WORK_HOME=$(HANDOFF_WORK)/settings/$(notdir $(<D)) TILE_VIEWS=$(HANDOFF_VIEWS) vars \
	  > $(HANDOFF_WORK)/$(notdir $(<D))_settings.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/$(notdir $(<D))_settings.log; exit 1; }

# Mode constraints: the level's SDC read with the mode set, as sign-off reads it, and written out
$(HANDOFF_TILE)/sdfec_tile_%.sdc: $(HANDOFF_TILE)/sdfec_tile.spef $(call handoff_settings,sdfec_tile) \
  flow/sdfec_tile/sdfec_tile.sdc scripts/handoff/mode_sdc.tcl
	SIGNOFF_MODE=$* SETTINGS=$(word 2,$^) LEVEL_DB=$(HANDOFF_TILE_RESULTS)/6_final.odb LEVEL_SPEF=$< \
	  LEVEL_SDC=$(word 3,$^) SDC_OUT=$@ $(HANDOFF_OPENROAD) scripts/handoff/mode_sdc.tcl \
	  > $(HANDOFF_WORK)/sdfec_tile_$*_sdc.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/sdfec_tile_$*_sdc.log; exit 1; }

$(HANDOFF_TOP)/sdfec_top_%.sdc: $(HANDOFF_TOP)/sdfec_top.spef $(call handoff_settings,sdfec_top) \
  flow/sdfec_top/sdfec_top.sdc scripts/handoff/mode_sdc.tcl
	SIGNOFF_MODE=$* SETTINGS=$(word 2,$^) LEVEL_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb LEVEL_SPEF=$< \
	  LEVEL_SDC=$(word 3,$^) SDC_OUT=$@ $(HANDOFF_OPENROAD) scripts/handoff/mode_sdc.tcl \
	  > $(HANDOFF_WORK)/sdfec_top_$*_sdc.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/sdfec_top_$*_sdc.log; exit 1; }

# Tile pin map, from the abstract and the track grid written with the tile's parasitics
$(HANDOFF_TILE)/sdfec_tile_pins.csv: $(HANDOFF_TILE)/sdfec_tile.lef $(HANDOFF_TILE)/sdfec_tile.spef \
  scripts/handoff/pin_map.py scripts/handoff/lef.py
	python3 scripts/handoff/pin_map.py --lef $< --tracks $(HANDOFF_WORK)/sdfec_tile_tracks.txt --out $@

# Planted faults: the check must fail on a pin map with a pin dropped, on the SS Liberty given as
# the FF one, and on the top's GDS given as the tile's.
HANDOFF_FAULTS = $(HANDOFF_WORK)/faults

# $(call handoff_expect,NAME,CHECK ARGUMENTS,TEXT) passes only when the check fails with TEXT.
define handoff_expect
	@if $(HANDOFF_PYTHON) scripts/handoff/check.py --dir $(HANDOFF_DIR) $(2) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then \
	  cat $(HANDOFF_FAULTS)/$(1).log; echo "FAIL $@: the check passed on the $(1) fault"; exit 1; fi
	@grep -q -- '$(3)' $(HANDOFF_FAULTS)/$(1).log || \
	  { cat $(HANDOFF_FAULTS)/$(1).log; echo "FAIL $@: the $(1) fault failed for another reason"; exit 1; }
	@grep '^FAIL handoff' $(HANDOFF_FAULTS)/$(1).log | head -n 2
endef

handoff-fault: handoff-views
	@mkdir -p $(HANDOFF_FAULTS)
	sed -f tests/faults/handoff/drop_pin.sed $(HANDOFF_TILE)/sdfec_tile_pins.csv > $(HANDOFF_FAULTS)/pins.csv
	$(call handoff_expect,dropped_pin,--pin-map $(HANDOFF_FAULTS)/pins.csv,1 in the LEF but not in the pin map (outer_wb_data\[17\]))
	$(call handoff_expect,corner,--lib-FF $(HANDOFF_TILE)/sdfec_tile_SS.lib,FF is sdfec_tile_slow)
	$(call handoff_expect,gds,--gds sdfec_tile=$(HANDOFF_TOP)/sdfec_top.gds,sdfec_tile GDS has top cells sdfec_top)
	@echo "handoff check failed on all three planted faults, as it should"

# Tile Liberty against the tile's own timing
# Each corner's view is compared arc by arc with the routed tile timed in OpenSTA on sign-off's
# extraction of that corner, one corner a session as the view writer times it.
LIBERTY_TILE_RESULTS ?= $(HANDOFF_TILE_RESULTS)
LIBERTY_SIGNOFF ?= build/signoff/sdfec_tile
LIBERTY_VIEWS ?= $(HANDOFF_TILE)
LIBERTY_WORK ?= build/h_liberty
LIBERTY_THREADS ?= 1
LIBERTY_CORNERS = SS FF
LIBERTY_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(LIBERTY_THREADS)
liberty_inputs = $(LIBERTY_TILE_RESULTS)/6_final.odb $(LIBERTY_TILE_RESULTS)/6_final.sdc \
  $(LIBERTY_SIGNOFF)/parasitics/$(1).spef $(LIBERTY_VIEWS)/sdfec_tile_$(1).lib

.PHONY: handoff-liberty handoff-liberty-fault handoff-liberty-inputs
.SECONDARY: $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_WORK)/sdfec_tile_$(corner)_inputs.txt)

# The inputs are listed rather than made prerequisites, since their own rules would rebuild
# the tile. The list is rewritten only when a file changes, and the tile is then timed again.
handoff-liberty-inputs:

$(LIBERTY_WORK)/sdfec_tile_%_inputs.txt: handoff-liberty-inputs
	@mkdir -p $(@D)
	@for source in $(call liberty_inputs,$*); do \
	  test -f $$source || { echo "FAIL handoff-liberty $*: $$source is missing"; exit 1; }; \
	done
	@stat -c '%n %s %Y' $(call liberty_inputs,$*) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(LIBERTY_WORK)/sdfec_tile_%_timing.csv: $(LIBERTY_WORK)/sdfec_tile_%_inputs.txt scripts/handoff/liberty_compare.tcl \
  $(TILE_TIMING_SCRIPT)
	VIEW_CORNER=$* TILE_DB=$(LIBERTY_TILE_RESULTS)/6_final.odb TILE_SDC=$(LIBERTY_TILE_RESULTS)/6_final.sdc \
	  TILE_SPEF=$(LIBERTY_SIGNOFF)/parasitics/$*.spef LIBERTY=$(LIBERTY_VIEWS)/sdfec_tile_$*.lib STA_OUT=$@ \
	  $(LIBERTY_OPENROAD) scripts/handoff/liberty_compare.tcl > $(LIBERTY_WORK)/sdfec_tile_$*_timing.log 2>&1 || \
	  { tail -n 20 $(LIBERTY_WORK)/sdfec_tile_$*_timing.log; rm -f $@; exit 1; }

# Both corners are compared before the target fails on either.
handoff-liberty: $(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_WORK)/sdfec_tile_$(corner)_timing.csv)
	@status=0; for corner in $(LIBERTY_CORNERS); do \
	  $(HANDOFF_PYTHON) scripts/handoff/liberty_compare.py --corner $$corner \
	    --liberty $(LIBERTY_VIEWS)/sdfec_tile_$$corner.lib --timing $(LIBERTY_WORK)/sdfec_tile_$${corner}_timing.csv \
	    --report $(LIBERTY_WORK)/sdfec_tile_$${corner}_report.txt --arcs $(LIBERTY_WORK)/sdfec_tile_$${corner}_arcs.csv \
	    || status=1; \
	  echo; \
	done; exit $$status

# Planted fault: the late clock-to-output rise of outer_rst, within tolerance in the view as
# written, is moved by 20 ps in a copy, and the check must fail on it with no known cause.
LIBERTY_FAULT_PIN = outer_rst
LIBERTY_FAULT_PS = 20
LIBERTY_FAULTS = $(LIBERTY_WORK)/faults

handoff-liberty-fault: $(LIBERTY_WORK)/sdfec_tile_SS_timing.csv
	@mkdir -p $(LIBERTY_FAULTS)
	@$(HANDOFF_PYTHON) scripts/handoff/liberty_compare.py --corner SS --liberty $(LIBERTY_VIEWS)/sdfec_tile_SS.lib \
	  --timing $< --arcs $(LIBERTY_FAULTS)/as_written_arcs.csv > $(LIBERTY_FAULTS)/as_written.log 2>&1 || true
	@grep -q '^clock_to_output,max,$(LIBERTY_FAULT_PIN),clk,rise,.*,0,,' $(LIBERTY_FAULTS)/as_written_arcs.csv || \
	  { echo "FAIL $@: the arc to be moved is not within tolerance in the view as written"; exit 1; }
	$(HANDOFF_PYTHON) scripts/handoff/liberty_compare.py --liberty $(LIBERTY_VIEWS)/sdfec_tile_SS.lib \
	  --perturb $(LIBERTY_FAULT_PIN) clk cell_rise $(LIBERTY_FAULT_PS) --out $(LIBERTY_FAULTS)/sdfec_tile_SS.lib
	@if $(HANDOFF_PYTHON) scripts/handoff/liberty_compare.py --corner SS --liberty $(LIBERTY_FAULTS)/sdfec_tile_SS.lib \
	  --timing $< > $(LIBERTY_FAULTS)/moved.log 2>&1; then \
	  cat $(LIBERTY_FAULTS)/moved.log; echo "FAIL $@: the check passed on the moved arc"; exit 1; fi
	@grep '^off clock_to_output max $(LIBERTY_FAULT_PIN) from clk rise: .*no known cause' $(LIBERTY_FAULTS)/moved.log || \
	  { tail -n 20 $(LIBERTY_FAULTS)/moved.log; echo "FAIL $@: the check failed, but not on the moved arc"; exit 1; }
	@echo "handoff-liberty check failed on the arc moved by $(LIBERTY_FAULT_PS) ps, as it should"
