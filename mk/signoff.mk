# Sign-off of every level: both levels to GDS and through the ECO stage, the command on each in
# full, then the project's own scripts. Every step runs, each logged in build/signoff/logs, and the target fails at the end
# if any failed. A whole run takes hours, so it stays out of CI.
SIGNOFF_LOGS = build/signoff/logs
OWN_CHECKS = power-sources-check scan-shift xprop window-loop lane-monitors layout-checks flat-timing skew idle-power

# The own checks run in four groups side by side; within a group they run in this order. skew
# judges the func sessions that flat-timing has just run, so it follows flat-timing in its group
# (skew-judged), and flat-timing runs its four sessions FLAT_JOBS at a time.
OWN_GROUP_SIMULATION = power-sources-check scan-shift xprop window-loop lane-monitors
OWN_GROUP_LAYOUT = layout-checks
OWN_GROUP_FLAT = flat-timing skew
OWN_GROUP_POWER = idle-power
OWN_GROUPS = SIMULATION LAYOUT FLAT POWER
FLAT_JOBS ?= 4
own_target = $(if $(filter skew,$(1)),skew-judged,$(if $(filter flat-timing,$(1)),-j$(FLAT_JOBS) flat-timing,$(1)))

# The tile's sign-off runs beside the top's flow, which needs the tile's database but not its
# report, with SIGNOFF_TILE_JOBS jobs; the top's sign-off waits for it, since its levels check
# reads the tile's report.
SIGNOFF_TILE_JOBS ?= 8

.PHONY: signoff signoff-tile signoff-top own-checks
signoff-tile: tile-final tile-eco
	$(SIGNOFF) run signoff/sdfec_tile.toml -j $(or $(SIGNOFF_JOBS),$(NUM_CORES))

# make signoff writes the tile's report before this runs; alone, the tile is signed off first
# when its report is missing (release 1.0 ran it twice).
signoff-top: top-final top-eco
	test -f build/signoff/sdfec_tile/report.json || $(MAKE) --no-print-directory signoff-tile
	$(SIGNOFF) run signoff/sdfec_top.toml -j $(NUM_CORES)

# Each check's log is build/signoff/logs/CHECK.log, and its result line is printed in the order
# of OWN_CHECKS once every group has ended.
own-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(addprefix $(SIGNOFF_LOGS)/,$(addsuffix .status,$(OWN_CHECKS))) $(FLAT_OUT)/*/figures.txt
	@$(foreach group,$(OWN_GROUPS),( $(foreach check,$(OWN_GROUP_$(group)),\
	  if $(MAKE) --no-print-directory $(call own_target,$(check)) > $(SIGNOFF_LOGS)/$(check).log 2>&1; \
	  then echo 0 > $(SIGNOFF_LOGS)/$(check).status; else echo 1 > $(SIGNOFF_LOGS)/$(check).status; fi;) ) & ) \
	wait; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$check.status 2>/dev/null)" = 0 ]; then \
	    echo "pass $$check: $$(grep -E 'PASS|pass' $(SIGNOFF_LOGS)/$$check.log | tail -n 1)"; \
	  else \
	    echo "FAIL $$check, log in $(SIGNOFF_LOGS)/$$check.log"; \
	    failed="$$failed $$check"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/sdfec_tile.status
	@status=0; beside=1; \
	$(MAKE) --no-print-directory tile-final tile-eco > $(SIGNOFF_LOGS)/sdfec_tile_flow.log 2>&1 || { status=1; beside=0; }; \
	if [ $$beside = 1 ]; then \
	  ( $(MAKE) --no-print-directory signoff-tile SIGNOFF_JOBS=$(SIGNOFF_TILE_JOBS) > $(SIGNOFF_LOGS)/sdfec_tile.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/sdfec_tile.status ) & \
	fi; \
	$(MAKE) --no-print-directory top-final top-eco > $(SIGNOFF_LOGS)/sdfec_top_flow.log 2>&1 || status=1; \
	wait; \
	if [ $$beside = 0 ]; then \
	  $(MAKE) --no-print-directory signoff-tile > $(SIGNOFF_LOGS)/sdfec_tile.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/sdfec_tile.status; \
	fi; \
	test "$$(cat $(SIGNOFF_LOGS)/sdfec_tile.status 2>/dev/null)" = 0 || status=1; \
	tail -n 1 $(SIGNOFF_LOGS)/sdfec_tile.log; \
	$(MAKE) --no-print-directory signoff-top > $(SIGNOFF_LOGS)/sdfec_top.log 2>&1 || status=1; \
	tail -n 1 $(SIGNOFF_LOGS)/sdfec_top.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
