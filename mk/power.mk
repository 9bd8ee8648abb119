# Idle power of each level: the power group again, with the idle run's activity, against the
# full run's workload power (build/signoff/LEVEL from make signoff), then the top's own cells
# by group
IDLE_LEVELS = sdfec_tile sdfec_top
BLOCK_TILES = 8
IDLE_BLOCK = build/signoff/sdfec_top/report.json build/signoff/sdfec_top.idle/report.json \
  --block build/signoff/sdfec_tile/report.json build/signoff/sdfec_tile.idle/report.json --tiles $(BLOCK_TILES)

.PHONY: idle-power idle-power-fault
idle-power:
	@status=0; \
	for level in $(IDLE_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.idle.toml --only power -j $(NUM_CORES) --out build/signoff/$$level.idle \
	    > build/signoff/$$level.idle.log 2>&1; \
	  python3 scripts/idle_power.py build/signoff/$$level/report.json build/signoff/$$level.idle/report.json || status=1; \
	done; \
	python3 scripts/idle_power.py $(IDLE_BLOCK) || status=1; \
	python3 scripts/idle_groups.py build/signoff/sdfec_top/power/instances.tsv \
	  build/signoff/sdfec_top.idle/power/instances.tsv || status=1; \
	exit $$status

# The check must fail on a level whose idle power is 20% of its full load, and on a block
# whose top passes at 10% while its tiles idle at 30%.
FAULTS = tests/faults/idle_power

idle-power-fault:
	! python3 scripts/idle_power.py $(FAULTS)/workload.json $(FAULTS)/idle.json
	python3 scripts/idle_power.py $(FAULTS)/top_workload.json $(FAULTS)/top_idle.json
	! python3 scripts/idle_power.py $(FAULTS)/top_workload.json $(FAULTS)/top_idle.json \
	  --block $(FAULTS)/tile_workload.json $(FAULTS)/tile_idle.json --tiles $(BLOCK_TILES)
