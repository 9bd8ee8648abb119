# Metal-only ECO of the top: the new RTL's fix wired from spare cells on the routed database
#
# A draft, outside the build and CI: the project's Makefile reads mk/*.mk, not this file. It was
# written for the counter change of release 1.2 as a metal-only change on a base layout built
# without it, which release 1.2 no longer needs, since its top is laid out from rtl/. It reads
# a base's routed top (METAL_ECO_BASE) and the new RTL's synthesis, so it runs on a build of
# commit d47f562, whose flow/sdfec_top/top.mk builds the base, with this file and the
# metal_eco scripts of flow/ added, as
#   make -f Makefile -f eco/metal_eco.mk metal-eco-patch METAL_ECO_BASE=...
# What ran (spare cells record, base run B3): on base run B3's global-route database the patch
# step found 36 changed points and a patch of 7 spare gates and 1 spare flop with 5 loads
# moved, which ABC proved equal to the new synthesis at all 23,976 points, and its stop for
# want of a spare within the reach was seen. The route step routed a 4-cell trial edit on the
# tile clean; on a 12-cell edit it did not converge. No patched layout of the top exists, and
# the stage has not been run at this commit.

METAL_ECO_CORES ?= 4
METAL_ECO_WORK ?= $(TOP_WORK)
# the routed top as taped out (6_final.odb and 6_final.sdc), and its tile views
METAL_ECO_BASE ?= $(TOP_FINAL)
METAL_ECO_VIEWS ?= $(TOP_VIEWS)
METAL_ECO_TILE_GDS ?= $(TILE_FINAL)/6_final.gds
METAL_ECO_TILE_NETLIST ?= $(TILE_FINAL)/6_final.v
# A patch cell takes a free spare of its type at most this far (um, along x plus y) from the
# middle of the cells it connects to.
METAL_ECO_REACH ?= 40
METAL_ECO_SPARE_FLOP = SDFHx1_ASAP7_75t_L

# The route and its checks also serve the tile (METAL_ECO_LEVEL=sdfec_tile), for a trial edit list.
METAL_ECO_LEVEL ?= sdfec_top

METAL_ECO_SYNTH_RESULTS = $(METAL_ECO_WORK)/results/asap7/sdfec_top/metal_eco_synth
METAL_ECO_RESULTS = $(METAL_ECO_WORK)/results/asap7/$(METAL_ECO_LEVEL)/metal_eco
METAL_ECO_REPORTS = $(METAL_ECO_WORK)/reports/asap7/$(METAL_ECO_LEVEL)/metal_eco
METAL_ECO_LOGS = $(METAL_ECO_WORK)/logs/asap7/$(METAL_ECO_LEVEL)/metal_eco
METAL_ECO_NEW = $(METAL_ECO_SYNTH_RESULTS)/1_2_yosys.v

METAL_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/$(METAL_ECO_LEVEL)/config.mk WORK_HOME=$(METAL_ECO_WORK) \
	NUM_CORES=$(METAL_ECO_CORES) TILE_VIEWS=$(METAL_ECO_VIEWS) TILE_GDS=$(METAL_ECO_TILE_GDS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

# Cell functions come from the kit's slow Liberty and the macros' views. The flow's own
# scan chains end on output ports that the RTL ties, so those ports are not compared.
METAL_ECO_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(METAL_ECO_VIEWS)/sdfec_tile_slow.lib
METAL_ECO_CHAINS = $(filter-out clk apb_pclk,$(subst {, ,$(subst }, ,$(shell sed -n 's/^export TOP_SCAN_CHAINS *= *//p' flow/sdfec_top/config.mk))))
METAL_ECO_ARGS = --new-netlist $(METAL_ECO_NEW) --liberty "$(METAL_ECO_LIBERTY)" --hold scan_en=0 \
  --skip-ports "$(foreach chain,$(METAL_ECO_CHAINS),scan_out[$(chain)])" --spare-flop $(METAL_ECO_SPARE_FLOP)
METAL_ECO_PYTHON = PYTHONHASHSEED=0 python3 flow/common/metal_eco.py

.PHONY: metal-eco metal-eco-synth metal-eco-patch metal-eco-route metal-eco-no-spare metal-eco-hold-fault
# Scan shift through every chain of the final netlist; the unused spare flops sit on no chain
# and are left out of the copy it reads.
metal-eco: $(METAL_ECO_RESULTS)/6_final.gds
	$(METAL_ECO_PYTHON) scan-netlist --netlist $(METAL_ECO_RESULTS)/6_final.v --out $(METAL_ECO_RESULTS)/metal_eco_scan.v
	python3 scripts/scan_shift.py --tile-netlist $(METAL_ECO_TILE_NETLIST) \
	  --top-netlist $(METAL_ECO_RESULTS)/metal_eco_scan.v --levels top --out $(METAL_ECO_WORK)/checks/metal_eco_scan

metal-eco-synth: $(METAL_ECO_NEW)

metal-eco-patch: $(METAL_ECO_RESULTS)/metal_eco_edits.txt

metal-eco-route: $(METAL_ECO_RESULTS)/6_1_fill.odb

# The new RTL (rtl/ as it stands, config.mk's own TOP_RTL) through the top's own synthesis, in a
# variant of its own
METAL_ECO_SYNTH_INPUTS = $(wildcard rtl/common/*.sv rtl/top/*.sv) flow/sdfec_top/sdfec_top.sdc \
  flow/sdfec_top/config.mk flow/common/synth.tcl

$(METAL_ECO_NEW): $(METAL_ECO_SYNTH_INPUTS)
	@test -f $(METAL_ECO_VIEWS)/sdfec_tile_slow.lib || { echo "metal-eco-synth: no tile views in $(METAL_ECO_VIEWS)"; exit 1; }
	$(METAL_ECO_ORFS) FLOW_VARIANT=metal_eco_synth $@

# the base's netlist and cell places, read from a copy of its routed database
$(METAL_ECO_RESULTS)/metal_eco_cells.txt: $(METAL_ECO_BASE)/6_final.odb flow/sdfec_top/metal_eco.tcl \
  flow/sdfec_top/metal_eco_dump.tcl
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_LOGS)
	cp $(METAL_ECO_BASE)/6_final.odb $(METAL_ECO_RESULTS)/metal_eco_start.odb
	cp $(METAL_ECO_BASE)/6_final.sdc $(METAL_ECO_RESULTS)/metal_eco_start.sdc
	METAL_ECO_DB=$(METAL_ECO_RESULTS)/metal_eco_start.odb METAL_ECO_OUT=$(METAL_ECO_RESULTS) \
	  openroad -no_init -exit -threads $(METAL_ECO_CORES) flow/sdfec_top/metal_eco_dump.tcl > $(METAL_ECO_LOGS)/6_0_metal_eco_dump.log 2>&1

# the changed points, the patch, its spares and the edit list, proved against the new netlist
$(METAL_ECO_RESULTS)/metal_eco_edits.txt: $(METAL_ECO_RESULTS)/metal_eco_cells.txt $(METAL_ECO_NEW) flow/common/metal_eco.py
	rm -f $@
	$(METAL_ECO_PYTHON) patch $(METAL_ECO_ARGS) --base-netlist $(METAL_ECO_RESULTS)/metal_eco_base.v \
	  --layout $< --reach $(METAL_ECO_REACH) --out $(METAL_ECO_RESULTS) 2>&1 | tee $(METAL_ECO_LOGS)/6_0_metal_eco_patch.log
	@test -f $@

# The edit session applies the edits to the start database, drops the touched nets' wires and
# writes the edited design as DEF. The route session reads that DEF with every other net held as
# special wires and routes the touched nets alone. The splice session copies their wires into
# the edited database, and the check session runs the router's checker over them, which
# becomes 6_1_fill.odb when clean. The route session's checker skips some rules against special
# wires, so a held net that the check names beside a touched net stays routable, with its wire,
# in the next round.
METAL_ECO_ROUNDS ?= 4
METAL_ECO_ROUTE_ITERATIONS ?= 64
METAL_ECO_ROUTE_SCRIPTS = flow/sdfec_top/metal_eco.tcl flow/sdfec_top/metal_eco_edit.tcl \
  flow/sdfec_top/metal_eco_route.py flow/sdfec_top/metal_eco_wires.py flow/sdfec_top/metal_eco_splice.py \
  flow/sdfec_top/metal_eco_finish.tcl flow/sdfec_top/metal_eco_check.tcl flow/sdfec_top/metal_eco_hold.py
METAL_ECO_RUN = $(METAL_ECO_ORFS) FLOW_VARIANT=metal_eco METAL_ECO_ROUTE_ITERATIONS=$(METAL_ECO_ROUTE_ITERATIONS) run

$(METAL_ECO_RESULTS)/6_1_fill.odb: $(METAL_ECO_RESULTS)/metal_eco_edits.txt $(METAL_ECO_ROUTE_SCRIPTS)
	rm -f $@ $(METAL_ECO_RESULTS)/metal_eco_release.txt
	@for round in $$(seq $(METAL_ECO_ROUNDS)); do \
	  echo "metal-eco: round $$round"; \
	  rm -f $(addprefix $(METAL_ECO_RESULTS)/metal_eco_,edited.def routed.odb spliced.odb release_new.txt); \
	  start=$$(date +%s); \
	  $(METAL_ECO_RUN) RUN_SCRIPT=flow/sdfec_top/metal_eco_edit.tcl RUN_LOG_NAME_STEM=6_0_metal_eco_edit_$$round; \
	  test -f $(METAL_ECO_RESULTS)/metal_eco_edited.def || { echo "metal-eco: the edit session failed"; exit 1; }; \
	  echo "metal-eco: round $$round edit session $$(($$(date +%s) - start)) s"; start=$$(date +%s); \
	  $(METAL_ECO_RUN) RUN_SCRIPT=flow/sdfec_top/metal_eco_route.py RUN_LOG_NAME_STEM=6_0_metal_eco_route_$$round; \
	  echo "metal-eco: round $$round route session $$(($$(date +%s) - start)) s"; start=$$(date +%s); \
	  if test -f $(METAL_ECO_RESULTS)/metal_eco_routed.odb; then \
	    $(METAL_ECO_RUN) RUN_SCRIPT=flow/sdfec_top/metal_eco_splice.py RUN_LOG_NAME_STEM=6_0_metal_eco_splice_$$round; \
	    echo "metal-eco: round $$round splice session $$(($$(date +%s) - start)) s"; start=$$(date +%s); \
	  fi; \
	  if test -f $(METAL_ECO_RESULTS)/metal_eco_spliced.odb; then \
	    $(METAL_ECO_RUN) RUN_SCRIPT=flow/sdfec_top/metal_eco_check.tcl RUN_LOG_NAME_STEM=6_0_metal_eco_check_$$round; \
	    echo "metal-eco: round $$round check session $$(($$(date +%s) - start)) s"; \
	  fi; \
	  test -f $@ && break; \
	  test -s $(METAL_ECO_RESULTS)/metal_eco_release_new.txt || \
	    { echo "metal-eco: round $$round failed with no held net to release (logs in $(METAL_ECO_LOGS))"; exit 1; }; \
	  { cat $(METAL_ECO_RESULTS)/metal_eco_release_new.txt; echo; } >> $(METAL_ECO_RESULTS)/metal_eco_release.txt; \
	done; \
	test -f $@ || { echo "metal-eco: not clean after $(METAL_ECO_ROUNDS) rounds (logs in $(METAL_ECO_LOGS))"; exit 1; }
	openroad -python -exit -no_splash flow/sdfec_top/metal_eco_hold.py --start $(METAL_ECO_RESULTS)/metal_eco_start.odb \
	  --final $@ --touched $(METAL_ECO_RESULTS)/metal_eco_touched.txt --removed $(METAL_ECO_RESULTS)/metal_eco_removed.txt \
	  --rerouted $(METAL_ECO_RESULTS)/metal_eco_rerouted.txt --out $(METAL_ECO_REPORTS)/metal_eco_hold.txt || { rm -f $@; exit 1; }

# the routed netlist proved against the new netlist once more
$(METAL_ECO_RESULTS)/metal_eco_proof.txt: $(METAL_ECO_RESULTS)/6_1_fill.odb $(METAL_ECO_NEW)
	$(METAL_ECO_PYTHON) check $(METAL_ECO_ARGS) --netlist $(METAL_ECO_RESULTS)/metal_eco_final.v \
	  --edits $(METAL_ECO_RESULTS)/metal_eco_edits.txt --out $(METAL_ECO_RESULTS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(METAL_ECO_RESULTS)/6_final.gds: $(METAL_ECO_RESULTS)/6_1_fill.odb $(METAL_ECO_RESULTS)/metal_eco_proof.txt
	cp $(METAL_ECO_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/6_final.sdc
	$(METAL_ECO_ORFS) FLOW_VARIANT=metal_eco do-6_report do-gds

# The same patch with a reach of 2 um must stop on the first cell that has no spare so near.
METAL_ECO_NO_SPARE = $(METAL_ECO_WORK)/results/asap7/sdfec_top/metal_eco_no_spare

metal-eco-no-spare: $(METAL_ECO_RESULTS)/metal_eco_cells.txt $(METAL_ECO_NEW)
	@mkdir -p $(METAL_ECO_NO_SPARE)
	@if $(METAL_ECO_PYTHON) patch $(METAL_ECO_ARGS) --base-netlist $(METAL_ECO_RESULTS)/metal_eco_base.v \
	    --layout $< --reach 2 --out $(METAL_ECO_NO_SPARE) > $(METAL_ECO_NO_SPARE)/patch.log 2>&1; then \
	  echo "FAIL $@: the patch found every spare within 2 um"; exit 1; \
	fi
	@grep -E '^metal-eco: no free spare .* within 2 um of \(' $(METAL_ECO_NO_SPARE)/patch.log || \
	  { echo "FAIL $@: the patch stopped, but not for want of a spare (log $(METAL_ECO_NO_SPARE)/patch.log)"; exit 1; }
	@echo "pass $@: the patch stops when no spare lies within reach"

# Three faults planted in a copy of the routed database (a fill cell moved by a site, a held
# wire removed, a touched net cut) must each be reported by the hold check.
METAL_ECO_HOLD_FAULT = $(METAL_ECO_WORK)/results/asap7/$(METAL_ECO_LEVEL)/metal_eco_hold_fault

metal-eco-hold-fault: $(METAL_ECO_RESULTS)/6_1_fill.odb
	@mkdir -p $(METAL_ECO_HOLD_FAULT)
	@openroad -python -exit -no_splash flow/sdfec_top/metal_eco_hold_fault.py $< $(METAL_ECO_HOLD_FAULT)/6_1_fill.odb \
	  $(METAL_ECO_RESULTS)/metal_eco_touched.txt | grep '^planted'
	@if openroad -python -exit -no_splash flow/sdfec_top/metal_eco_hold.py --start $(METAL_ECO_RESULTS)/metal_eco_start.odb \
	    --final $(METAL_ECO_HOLD_FAULT)/6_1_fill.odb --touched $(METAL_ECO_RESULTS)/metal_eco_touched.txt \
	    --removed $(METAL_ECO_RESULTS)/metal_eco_removed.txt --rerouted $(METAL_ECO_RESULTS)/metal_eco_rerouted.txt \
	    --out $(METAL_ECO_HOLD_FAULT)/hold.txt \
	    > $(METAL_ECO_HOLD_FAULT)/hold.log 2>&1; then \
	  echo "FAIL $@: the hold check passed the planted faults"; exit 1; \
	fi
	@grep -q '^cell FILLER.* before, .* after$$' $(METAL_ECO_HOLD_FAULT)/hold.txt && \
	  grep -q '^net .*: wire differs$$' $(METAL_ECO_HOLD_FAULT)/hold.txt && \
	  grep -q '^touched net .*: [0-9]* pieces not joined' $(METAL_ECO_HOLD_FAULT)/hold.txt || \
	  { echo "FAIL $@: the hold check missed a planted fault (report $(METAL_ECO_HOLD_FAULT)/hold.txt)"; exit 1; }
	@echo "pass $@: the hold check reports the moved fill cell, the removed wire and the cut net"
