# Flat timing and clock skew of sdfec_top with its eight tiles

FLAT_DIR = build/checks/flat
FLAT_OUT ?= $(FLAT_DIR)/run

# inputs, the final ones by default
TILE_NETLIST ?= build/sdfec_tile/results/asap7/sdfec_tile/eco/6_final.v
TOP_NETLIST ?= build/sdfec_top/results/asap7/sdfec_top/eco/6_final.v
TILE_SPEF_SLOW ?= build/signoff/sdfec_tile/parasitics/SS.spef
TILE_SPEF_FAST ?= build/signoff/sdfec_tile/parasitics/FF.spef
TOP_SPEF_SLOW ?= build/signoff/sdfec_top/parasitics/SS.spef
TOP_SPEF_FAST ?= build/signoff/sdfec_top/parasitics/FF.spef
FLAT_SDC ?= flow/sdfec_top/sdfec_top.sdc

# FLAT_PARASITICS = none and FLAT_CLOCKS = ideal serve netlists from before routing or the clock tree.
FLAT_PARASITICS ?= spef
FLAT_CLOCKS ?= propagated
FLAT_THREADS ?= 2
FLAT_TIMING_SESSIONS ?= func_slow func_fast shift_slow shift_fast
SKEW_LIMIT_PS ?= 100
NEIGHBOUR_SKEW_PS ?= 30

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_spef = $(if $(filter slow,$(call flat_corner,$(2))),$($(1)_SPEF_SLOW),$($(1)_SPEF_FAST))

.PHONY: flat-timing skew flat-force

# One sta session for each mode and corner: with several corners loaded,
# OpenSTA mixes the clock latencies of the corners.
$(FLAT_OUT)/%/figures.txt: flat-force
	@mkdir -p $(@D)
	@rm -f $@
	@echo "flat session $*: log in $(@D)/sta.log"
	@FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_OUT=$(@D) \
	  FLAT_TILE_NETLIST=$(TILE_NETLIST) FLAT_TOP_NETLIST=$(TOP_NETLIST) \
	  FLAT_TILE_SPEF=$(call flat_spef,TILE,$*) FLAT_TOP_SPEF=$(call flat_spef,TOP,$*) \
	  FLAT_SDC=$(FLAT_SDC) FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  FLAT_THREADS=$(FLAT_THREADS) \
	  /usr/bin/time -f "%e s, %M kB" -o $(@D)/time.txt \
	  sta -no_splash -exit scripts/flat_timing/flat.tcl > $(@D)/sta.log 2>&1 || true
	@echo "  $$(cat $(@D)/time.txt | tail -n 1)"
	@grep -q '^complete 1' $@ 2>/dev/null || { grep '^Error' $(@D)/sta.log | head -n 20; \
	  echo "FAIL flat session $* did not finish"; exit 1; }

flat-timing: $(foreach session,$(FLAT_TIMING_SESSIONS),$(FLAT_OUT)/$(session)/figures.txt)
	python3 scripts/flat_timing/judge.py timing $(foreach session,$(FLAT_TIMING_SESSIONS),$(FLAT_OUT)/$(session))

skew: $(FLAT_OUT)/func_slow/figures.txt $(FLAT_OUT)/func_fast/figures.txt
	$(FLAT_SKEW_JUDGE)

# skew on the func sessions as they stand, for make own-checks, which has just run flat-timing
# after removing every session's figures; a session that did not run or finish fails it.
.PHONY: skew-judged
skew-judged:
	$(FLAT_SKEW_JUDGE)

FLAT_SKEW_JUDGE = python3 scripts/flat_timing/judge.py skew --limit $(SKEW_LIMIT_PS) --neighbour $(NEIGHBOUR_SKEW_PS) \
	  $(FLAT_OUT)/func_slow $(FLAT_OUT)/func_fast

# Netlists and estimated SPEF from placed or clock-tree databases, for runs before the final ones
# exist: make flat-placed-inputs FLAT_TILE_DB=... FLAT_TOP_DB=..., then make flat-timing-placed skew-placed.
FLAT_PLACED = $(FLAT_DIR)/placed
FLAT_TILE_DB ?= build/sdfec_tile/results/asap7/sdfec_tile/base/4_cts.odb
FLAT_TOP_DB ?= build/sdfec_top/results/asap7/sdfec_top/base/4_cts.odb
FLAT_PLACED_ARGS = TILE_NETLIST=$(FLAT_PLACED)/sdfec_tile.v TOP_NETLIST=$(FLAT_PLACED)/sdfec_top.v \
  TILE_SPEF_SLOW=$(FLAT_PLACED)/sdfec_tile.spef TILE_SPEF_FAST=$(FLAT_PLACED)/sdfec_tile.spef \
  TOP_SPEF_SLOW=$(FLAT_PLACED)/sdfec_top.spef TOP_SPEF_FAST=$(FLAT_PLACED)/sdfec_top.spef

.PHONY: flat-placed-inputs flat-timing-placed skew-placed
flat-timing-placed:
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=$(FLAT_DIR)/placed_run $(FLAT_PLACED_ARGS)

skew-placed:
	$(MAKE) --no-print-directory skew FLAT_OUT=$(FLAT_DIR)/placed_run $(FLAT_PLACED_ARGS)

flat-placed-inputs:
	@test -f $(FLAT_TILE_DB) || { echo "FAIL $(FLAT_TILE_DB) is missing"; exit 1; }
	@test -f $(FLAT_TOP_DB) || { echo "FAIL $(FLAT_TOP_DB) is missing"; exit 1; }
	mkdir -p $(FLAT_PLACED)
	rm -f $(FLAT_PLACED)/sdfec_tile.sdc $(FLAT_PLACED)/sdfec_top.sdc
	cp $(FLAT_TILE_DB) $(FLAT_PLACED)/sdfec_tile.odb
	cp $(FLAT_TOP_DB) $(FLAT_PLACED)/sdfec_top.odb
	-cp $(FLAT_TILE_DB:.odb=.sdc) $(FLAT_PLACED)/sdfec_tile.sdc
	-cp $(FLAT_TOP_DB:.odb=.sdc) $(FLAT_PLACED)/sdfec_top.sdc
	for level in sdfec_tile sdfec_top; do \
	  PLACED_DB=$(FLAT_PLACED)/$$level.odb PLACED_SDC=$$(ls $(FLAT_PLACED)/$$level.sdc 2>/dev/null) \
	  PLACED_VERILOG=$(FLAT_PLACED)/$$level.v PLACED_SPEF=$(FLAT_PLACED)/$$level.spef \
	    openroad -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing/placed_inputs.tcl \
	    > $(FLAT_PLACED)/$$level.log 2>&1 || { tail -n 20 $(FLAT_PLACED)/$$level.log; exit 1; }; \
	done

# Planted faults, each of which must fail its check
FLAT_FAULTS = $(FLAT_DIR)/faults

.PHONY: flat-timing-fault skew-fault
flat-timing-fault:
	@mkdir -p $(FLAT_FAULTS)
	python3 tests/faults/flat_missing_tile.py $(TOP_NETLIST) $(FLAT_FAULTS)/missing_tile.v u_tile_e2
	@if $(MAKE) --no-print-directory flat-timing TOP_NETLIST=$(FLAT_FAULTS)/missing_tile.v \
	    FLAT_OUT=$(FLAT_FAULTS)/missing_tile FLAT_TIMING_SESSIONS=func_slow > $(FLAT_FAULTS)/missing_tile.log 2>&1; then \
	  echo "flat-timing passed without u_tile_e2"; exit 1; fi
	@grep -q "the top netlist has no u_tile_e2" $(FLAT_FAULTS)/missing_tile.log || { cat $(FLAT_FAULTS)/missing_tile.log; exit 1; }
	@grep -E "^Error|FAIL" $(FLAT_FAULTS)/missing_tile.log
	sh tests/faults/flat_tight_period.sh $(FLAT_SDC) $(FLAT_FAULTS)/tight_period.sdc 600
	@if $(MAKE) --no-print-directory flat-timing FLAT_SDC=$(FLAT_FAULTS)/tight_period.sdc \
	    FLAT_OUT=$(FLAT_FAULTS)/tight_period FLAT_TIMING_SESSIONS=func_slow > $(FLAT_FAULTS)/tight_period.log 2>&1; then \
	  echo "flat-timing passed at 600 ps"; exit 1; fi
	@grep -q "FAIL func slow: setup WNS" $(FLAT_FAULTS)/tight_period.log || { cat $(FLAT_FAULTS)/tight_period.log; exit 1; }
	@grep -E "^(mode|func)|FAIL" $(FLAT_FAULTS)/tight_period.log
	@echo "flat-timing failed on both planted faults, as it should"

skew-fault:
	@mkdir -p $(FLAT_FAULTS)
	python3 tests/faults/flat_clock_delay.py $(TOP_NETLIST) $(FLAT_FAULTS)/clock_delay.v u_tile_e1 8
	@if $(MAKE) --no-print-directory skew TOP_NETLIST=$(FLAT_FAULTS)/clock_delay.v \
	    FLAT_OUT=$(FLAT_FAULTS)/clock_delay > $(FLAT_FAULTS)/clock_delay.log 2>&1; then \
	  echo "skew passed with a delay chain on u_tile_e1/clk"; exit 1; fi
	@grep -q "FAIL func slow: skew" $(FLAT_FAULTS)/clock_delay.log || { cat $(FLAT_FAULTS)/clock_delay.log; exit 1; }
	@grep -E "u_tile_e1|skew across|FAIL" $(FLAT_FAULTS)/clock_delay.log
	@echo "skew failed on the planted fault, as it should"
