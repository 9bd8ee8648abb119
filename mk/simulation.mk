# Scan shift of the netlists, four-state reset of the RTL, the window loop and the lane monitors from simulation

SIMULATION_DIR = build/checks/simulation

# netlists, the final ones by default
TILE_NETLIST ?= build/sdfec_tile/results/asap7/sdfec_tile/eco/6_final.v
TOP_NETLIST ?= build/sdfec_top/results/asap7/sdfec_top/eco/6_final.v
SCAN_OUT ?= $(SIMULATION_DIR)/scan
SCAN_LEVELS ?= tile,top

.PHONY: scan-shift scan-shift-fault scan-placed-netlists
scan-shift:
	python3 scripts/scan_shift.py --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) \
	  --levels $(SCAN_LEVELS) --out $(SCAN_OUT)

# Netlists written from placed databases, for runs before the final ones exist:
#   make scan-placed-netlists
#   make scan-shift TILE_NETLIST=build/checks/simulation/placed/sdfec_tile.v \
#     TOP_NETLIST=build/checks/simulation/placed/sdfec_top.v
# The databases are copied first, since the flow may rewrite them meanwhile.
SCAN_PLACED ?= $(SIMULATION_DIR)/placed
SCAN_TILE_DB ?= build/sdfec_tile/results/asap7/sdfec_tile/base/3_place.odb
SCAN_TOP_DB ?= build/sdfec_top/results/asap7/sdfec_top/base/3_place.odb

scan-placed-netlists:
	@test -f $(SCAN_TILE_DB) || { echo "FAIL $(SCAN_TILE_DB) is missing"; exit 1; }
	@test -f $(SCAN_TOP_DB) || { echo "FAIL $(SCAN_TOP_DB) is missing"; exit 1; }
	mkdir -p $(SCAN_PLACED)
	cp $(SCAN_TILE_DB) $(SCAN_PLACED)/sdfec_tile.odb
	cp $(SCAN_TOP_DB) $(SCAN_PLACED)/sdfec_top.odb
	for level in sdfec_tile sdfec_top; do \
	  echo "read_db $(SCAN_PLACED)/$$level.odb; write_verilog $(SCAN_PLACED)/$$level.v" > $(SCAN_PLACED)/$$level.tcl; \
	  openroad -no_init -no_splash -exit -threads 1 $(SCAN_PLACED)/$$level.tcl > $(SCAN_PLACED)/$$level.log 2>&1 \
	    || { tail -n 20 $(SCAN_PLACED)/$$level.log; exit 1; }; \
	done

# Planted faults on a copy of the tile netlist: one scan flop made a falling-edge
# flop, which only the simulation sees, one flop's SE tied low, which the scan
# enable check sees, two SI pins swapped, which the chain trace sees, and a spare
# flop put to use off the chains, which the chain count sees too.
SCAN_FAULTS = $(SIMULATION_DIR)/faults/scan
SCAN_FAULT_MODES = edge se swap spare
scan_fault_edge = counted [0-9]+ flops .*simulated [0-9]+ cycles
scan_fault_se = does not follow inner_scan_en
scan_fault_swap = scan flops on no chain|chain .* ends on .*, not outer_scan_out
scan_fault_spare = scan flops on no chain, spare_g

scan-shift-fault:
	@mkdir -p $(SCAN_FAULTS)
	@for mode in $(SCAN_FAULT_MODES); do \
	  python3 tests/faults/scan_broken_chain.py --mode $$mode $(TILE_NETLIST) $(SCAN_FAULTS)/$$mode.v || exit 1; \
	  if python3 scripts/scan_shift.py --tile-netlist $(SCAN_FAULTS)/$$mode.v --top-netlist none \
	      --levels tile --out $(SCAN_FAULTS)/$$mode > $(SCAN_FAULTS)/$$mode.log 2>&1; then \
	    cat $(SCAN_FAULTS)/$$mode.log; echo "scan-shift passed on the $$mode fault"; exit 1; fi; \
	  cat $(SCAN_FAULTS)/$$mode.log; \
	done
	@grep -qE "$(scan_fault_edge)" $(SCAN_FAULTS)/edge.log || { echo "edge fault: no short chain"; exit 1; }
	@grep -q "$(scan_fault_se)" $(SCAN_FAULTS)/se.log || { echo "se fault: not found"; exit 1; }
	@grep -qE "$(scan_fault_swap)" $(SCAN_FAULTS)/swap.log || { echo "swap fault: not found"; exit 1; }
	@grep -q "$(scan_fault_spare)" $(SCAN_FAULTS)/spare.log || { echo "spare fault: not found"; exit 1; }
	@echo "scan-shift failed on all four planted faults, as it should"

# Four-state reset
XPROP_OUT ?= $(SIMULATION_DIR)/xprop
XPROP_FAULTS = $(SIMULATION_DIR)/faults/xprop

.PHONY: xprop xprop-fault
xprop:
	python3 scripts/xprop.py --out $(XPROP_OUT)

xprop-fault:
	@mkdir -p $(XPROP_FAULTS)
	@if python3 scripts/xprop.py --out $(XPROP_FAULTS) --levels top \
	    --fault tests/faults/xprop_dout_valid_reset.sed > $(XPROP_FAULTS)/run.log 2>&1; then \
	  cat $(XPROP_FAULTS)/run.log; echo "xprop passed without the reset of dout_valid"; exit 1; fi
	@grep -q "unknown dout_valid" $(XPROP_FAULTS)/run.log || { cat $(XPROP_FAULTS)/run.log; exit 1; }
	@grep -v "^  sdfec_top: unknown" $(XPROP_FAULTS)/run.log; grep -m 3 "^  sdfec_top: unknown" $(XPROP_FAULTS)/run.log
	@echo "xprop failed on the planted fault, as it should"

# Window loop
WINDOW_LOOP_OUT ?= $(SIMULATION_DIR)/window_loop
WINDOW_LOOP_JOBS ?= 2
WINDOW_LOOP_FAULTS = $(SIMULATION_DIR)/faults/window_loop

.PHONY: window-loop window-loop-fault
window-loop:
	python3 scripts/window_loop.py --out $(WINDOW_LOOP_OUT) --jobs $(WINDOW_LOOP_JOBS)

# Two planted faults: the monitor takes every write two cycles late, and an RTL
# copy has one more register on the write-back hop, so the SRAMs are written on
# schedule with the beat before.
window-loop-fault:
	@mkdir -p $(WINDOW_LOOP_FAULTS)
	@if python3 scripts/window_loop.py --out $(WINDOW_LOOP_FAULTS)/late_writes --jobs $(WINDOW_LOOP_JOBS) \
	    --plusargs "$$(grep -v '^#' tests/faults/window_loop_late_writes.args)" \
	    > $(WINDOW_LOOP_FAULTS)/late_writes.log 2>&1; then \
	  cat $(WINDOW_LOOP_FAULTS)/late_writes.log; echo "window-loop passed with late writes"; exit 1; fi
	@grep -q "loops in 39 cycles" $(WINDOW_LOOP_FAULTS)/late_writes.log || { cat $(WINDOW_LOOP_FAULTS)/late_writes.log; exit 1; }
	@grep -E "^  (monitor|u_tile)|^window-loop" $(WINDOW_LOOP_FAULTS)/late_writes.log
	@if python3 scripts/window_loop.py --out $(WINDOW_LOOP_FAULTS)/hop_register --jobs $(WINDOW_LOOP_JOBS) \
	    --fault tests/faults/window_loop_hop_register.sed > $(WINDOW_LOOP_FAULTS)/hop_register.log 2>&1; then \
	  cat $(WINDOW_LOOP_FAULTS)/hop_register.log; echo "window-loop passed with a register more on a hop"; exit 1; fi
	@grep -q "is not the tile's" $(WINDOW_LOOP_FAULTS)/hop_register.log || { cat $(WINDOW_LOOP_FAULTS)/hop_register.log; exit 1; }
	@grep -m 3 "ERROR" $(WINDOW_LOOP_FAULTS)/hop_register.log; grep "^window-loop" $(WINDOW_LOOP_FAULTS)/hop_register.log
	@echo "window-loop failed on both planted faults, as it should"

# Lane monitors
# The monitors refer into sdfec_tb.dut, which the signoff bench may not, so we
# build that bench here from its own file list with the monitors bound in and
# run every one of its tests. A test passes only with BENCH PASS, no error line
# and a clean exit.
LANE_MONITOR_DIR = build/checks/lane_monitors
LANE_MONITOR_OUT ?= $(LANE_MONITOR_DIR)/rtl
LANE_MONITOR_RTL ?= .
LANE_MONITOR_JOBS ?= 3
LANE_MONITOR_SECONDS ?= 60
LANE_MONITOR_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LANE_MONITOR_SOURCES = $(shell python3 -c 'import json; design = json.load(open("designs/sdfec_tile.json")); \
  print(*design["files"], *design["bench"]["files"])')
LANE_MONITOR_TESTS = $(shell python3 -c 'import json; design = json.load(open("designs/sdfec_tile.json")); \
  print(*(arg[6:] for arg in design["bench"]["plusargs"] if arg.startswith("+test=")))')
LANE_MONITOR_FILES = $(patsubst rtl/%,$(LANE_MONITOR_RTL)/rtl/%,$(LANE_MONITOR_SOURCES)) \
  tb/lane_monitor/sdfec_lane_monitor.sv $(LANE_MONITOR_CELLS)

.PHONY: lane-monitors lane-monitors-fault
lane-monitors:
	@test -n "$(LANE_MONITOR_TESTS)" || { echo "FAIL lane-monitors: no tests read from designs/sdfec_tile.json"; exit 1; }
	@for file in $(LANE_MONITOR_FILES); do \
	  test -f $$file || { echo "FAIL lane-monitors: $$file is missing"; exit 1; }; \
	done

	@rm -rf $(LANE_MONITOR_OUT)/obj $(LANE_MONITOR_OUT)/tests
	@mkdir -p $(LANE_MONITOR_OUT)/tests
	@verilator --binary --timing -j $(LANE_MONITOR_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    --timescale 1ns/1ps --x-assign unique --x-initial unique --top-module sdfec_tb \
	    --Mdir $(LANE_MONITOR_OUT)/obj -o bench $(LANE_MONITOR_FILES) \
	    > $(LANE_MONITOR_OUT)/verilator.log 2>&1 \
	  || { grep -m 5 "%Error" $(LANE_MONITOR_OUT)/verilator.log; \
	       echo "FAIL lane-monitors: Verilator failed, log in $(LANE_MONITOR_OUT)/verilator.log"; exit 1; }

	@echo $(LANE_MONITOR_TESTS) | tr ' ' '\n' | xargs -P $(LANE_MONITOR_JOBS) -I{} sh -c \
	  'timeout $(LANE_MONITOR_SECONDS) $(LANE_MONITOR_OUT)/obj/bench +test={} +period_ns=0.833 \
	     +cases=$(CURDIR)/tests/cases +verilator+seed+1 +verilator+rand+reset+2 \
	     > $(LANE_MONITOR_OUT)/tests/{}.log 2>&1; echo $$? > $(LANE_MONITOR_OUT)/tests/{}.status'

	@failed=0; total=0; \
	for test in $(LANE_MONITOR_TESTS); do \
	  total=$$((total + 1)); \
	  log=$(LANE_MONITOR_OUT)/tests/$$test.log; \
	  status=$$(cat $(LANE_MONITOR_OUT)/tests/$$test.status 2>/dev/null || echo none); \
	  if [ "$$status" = 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "^ERROR" $$log; then \
	    echo "  pass $$test: $$(grep -m 1 -E "^test $$test: " $$log | sed "s/^test $$test: //")"; \
	  else \
	    failed=$$((failed + 1)); \
	    if [ "$$status" = 124 ]; then reason="did not finish in $(LANE_MONITOR_SECONDS) s"; \
	    else reason=$$(grep -m 1 "^ERROR" $$log || echo "no BENCH PASS, exit status $$status"); fi; \
	    echo "  FAIL $$test: $$reason, log in $$log"; \
	  fi; \
	done; \
	if [ $$failed = 0 ]; then echo "pass lane-monitors: $$total tests, 8 tiles"; \
	else echo "FAIL lane-monitors: $$failed of $$total tests failed"; exit 1; fi

# Planted fault on a copy of the tile RTL: read_valid[1] of u_lanes stuck at 1
# at the outer edge. The bench's own checks pass with it, as for the sign-off's
# mutant 26, so only the monitors can fail the run.
LANE_MONITOR_FAULT = tests/faults/lane_monitor_read_valid.patch
LANE_MONITOR_FAULTS = $(LANE_MONITOR_DIR)/faults/read_valid

lane-monitors-fault:
	@rm -rf $(LANE_MONITOR_FAULTS)/source
	@mkdir -p $(LANE_MONITOR_FAULTS)/source
	@cp -r rtl $(LANE_MONITOR_FAULTS)/source/
	@patch --batch --forward -s -p1 -d $(LANE_MONITOR_FAULTS)/source < $(LANE_MONITOR_FAULT) \
	  || { echo "$(LANE_MONITOR_FAULT) does not apply to the tile RTL"; exit 1; }

	@if $(MAKE) --no-print-directory lane-monitors LANE_MONITOR_RTL=$(LANE_MONITOR_FAULTS)/source \
	    LANE_MONITOR_OUT=$(LANE_MONITOR_FAULTS)/run > $(LANE_MONITOR_FAULTS)/run.log 2>&1; then \
	  cat $(LANE_MONITOR_FAULTS)/run.log; echo "lane-monitors passed with read_valid[1] stuck at 1"; exit 1; fi
	@grep -qE "ERROR at .* ns: u_tile_[ew][0-3] .*outer_rd" $(LANE_MONITOR_FAULTS)/run.log \
	  || { cat $(LANE_MONITOR_FAULTS)/run.log; echo "lane-monitors failed, but not on outer_rd"; exit 1; }
	@cat $(LANE_MONITOR_FAULTS)/run.log
	@echo "lane-monitors failed on the planted fault, as it should"

# every planted fault of the simulation checks
.PHONY: simulation-faults
simulation-faults: scan-shift-fault xprop-fault window-loop-fault lane-monitors-fault
