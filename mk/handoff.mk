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
