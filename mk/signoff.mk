# Sign-off of every level: both levels to GDS and through the ECO stage, the command on each in
# full, then the project's own scripts. Every step runs, each logged in build/signoff/logs, and the target fails at the end
# if any failed. A whole run takes hours, so it stays out of CI.
SIGNOFF_LOGS = build/signoff/logs
OWN_CHECKS = power-sources-check scan-shift xprop window-loop lane-monitors layout-checks flat-timing skew idle-power

.PHONY: signoff signoff-tile signoff-top own-checks
signoff-tile: tile-final tile-eco
	$(SIGNOFF) run signoff/sdfec_tile.toml -j $(NUM_CORES)

# The top's levels check reads the tile's sign-off report, which make signoff has just written;
# the tile is signed off again only when its report is missing (release 1.0 ran it twice).
signoff-top: top-final top-eco
	test -f build/signoff/sdfec_tile/report.json || $(MAKE) --no-print-directory signoff-tile
	$(SIGNOFF) run signoff/sdfec_top.toml -j $(NUM_CORES)

own-checks:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    echo "pass $$check: $$(grep -E '^(PASS|pass)' $(SIGNOFF_LOGS)/$$check.log | tail -n 1)"; \
	  else \
	    echo "FAIL $$check, log in $(SIGNOFF_LOGS)/$$check.log"; \
	    failed="$$failed $$check"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; \
	$(MAKE) --no-print-directory signoff-tile > $(SIGNOFF_LOGS)/sdfec_tile.log 2>&1 || status=1; \
	tail -n 1 $(SIGNOFF_LOGS)/sdfec_tile.log; \
	$(MAKE) --no-print-directory signoff-top > $(SIGNOFF_LOGS)/sdfec_top.log 2>&1 || status=1; \
	tail -n 1 $(SIGNOFF_LOGS)/sdfec_top.log; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
