# Idle power of each level: the power group again, with the idle run's activity, against the
# full run's workload power (build/signoff/LEVEL from make signoff)
IDLE_LEVELS = sdfec_tile sdfec_top

.PHONY: idle-power idle-power-fault
idle-power:
	@status=0; \
	for level in $(IDLE_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.idle.toml --only power -j $(NUM_CORES) --out build/signoff/$$level.idle \
	    > build/signoff/$$level.idle.log 2>&1; \
	  python3 scripts/idle_power.py build/signoff/$$level/report.json build/signoff/$$level.idle/report.json || status=1; \
	done; \
	exit $$status

# The check must fail on a level whose idle power is 20% of its full load
idle-power-fault:
	! python3 scripts/idle_power.py tests/faults/idle_power/workload.json tests/faults/idle_power/idle.json
