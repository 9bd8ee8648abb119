# Hollyhock-SDFEC

Hollyhock-SDFEC is the soft-decision zipper FEC decoder for one 76.8 Gb/s slice
of an 800G coherent DSP, built in ASAP7 at 1.2 GHz (833 ps). It takes 64 4-bit
channel LLRs per cycle, decodes every row of the zipper code twice with
extended BCH(256,239) component codes in eight hardened Chase decoder tiles,
and sends 64 hard decisions per cycle. The top holds the window of 16 two-port
SRAMs, the feeder, the scheduler, the output stage and the APB registers, with
four tiles to the east and four mirrored tiles to the west.

![the routed strip of release 1.0 after the ECO stage: four mirrored tiles west, the one-row center, four tiles east](runs/pictures/sdfec_top_release_1_0.png)

![the routed tile of release 1.0 (the ECO variant of tile run H2), 73.5 x 119.9 um](runs/pictures/sdfec_tile_final.png)

The design is described in doc/specification.rst (the plan), doc/interface.rst
(ports and registers), doc/integration.rst (what a chip needs around it),
doc/verification.rst (the bench and the project's own checks) and
doc/design_review.rst (the review table). runs/ holds the run table and the
records of each run that decided something; runs/release_1_0.rst is the
release.

## Main after release 1.0

Main is not a release, and a checkout of it does not give release 1.0's top
figures. The tile is unchanged and signs off with release 1.0's figures. The
top has changed in three steps since the release.

- The clock trunk counts the tiles' registers through a table of the routed
  tile's register arrivals against clk slew, with a sized riser under each
  tile pin (top runs 25 and 27). A `make signoff` on a clean clone of
  44b7258, the last commit of that step, gave the top SIGNOFF FAIL with 24
  checks passing: setup -54.6 ps at func SS (din_row_start into
  u_window.bank_write_enable[7]; the flow's own extraction gave -80.6 ps
  before the ECO stage, where global route had estimated -6.7 ps), hold
  -13.7 ps at FF on din into the feeder, port skew 49.6 ps, 16 slew pins at
  SS, drop 3.05% VDD. Its skew across the hierarchy (88.1 ps at SS, 75.8 ps
  at FF) and hold buffers (7.90%) passed, and flat timing failed (-67.3 ps
  setup, -9.5 ps hold). That run is not recorded in runs/, and its figures
  are those of its summary.
- Every din port now lands in a register at the north edge before any logic
  (doc/interface.rst). The row latency is 513 clk cycles at full rate, 511
  before. The registers stand FIRM under their pins, and their clock gate is
  copied along the edge.
- Each gap between SRAM columns gets the grid straps that the regular pitch
  misses. The floorplan drop check, which now loads each SRAM with its own
  view's 6.6 mW as sign-off does, gives 0.93% VDD and 1.12% VSS, where the gap
  between banks 3 and 10 had given 1.94%.

Top run 28 was main's flow, before the five changes below, on a build of the tile made in the same session,
whose own sign-off passes (runs/, din input registers record). It routed in
detail with no violations in 2 h 59 min at 8 threads. The flow's extraction
gave -7.3 ps against +9.9 ps estimated after global route, and the ECO
stage's 27 Vt swaps brought it to +10.1 ps. Its sign-off, run on that build,
ended SIGNOFF FAIL with 24 checks passing:

- pass: setup at every corner (+10.1 ps at func SS), port skew 24.1 ps and
  clock-pin slew 52.1 ps, drop 2.11% VDD at u_window.gen_bank[7] and 1.90%
  VSS at gen_bank[4], DRC, LVS, routing, equivalence, bench on RTL and both
  netlists, coverage, mutants, power (336.6 mW, which no longer adds 3 mW to
  each SRAM's own view);
- open: hold -8.6 ps at func and shift FF on 92 endpoints, lane launch
  registers into u_tile_e0 over the channel nets (every din endpoint now
  meets hold and setup), slew at FF on 9 pins at up to 0.325 ns against 0.32
  ns, all on one net whose driver is already SLVT, and the die area. The drop
  and clocks checks failed only on their pending rows, now removed, and
  record on the new figures, now recorded.
- own checks: scan shift, idle power (top's own cells 14.5%, block 6.1%)
  and hold buffers (7.42%) pass; flat timing meets
  setup (+10.1 ps) and shift but misses hold at func FF (-12.0 ps, hops from
  u_tile_e1 into u_tile_e2 and from the center into u_tile_e0); skew 101.4
  ps at SS (limit 100) and 84.1 ps at FF; channel nets
  1,264 of 8,308 off track; utilization 25.31% and aspect 6.58:1 fail as
  before.

![top run 28 after the ECO stage](runs/pictures/sdfec_top_run28.png)

CI (`.ci/run`) passed on a clean clone of ea37b7a, the commit that recorded
top run 28's figures: 6 of 6 steps in 13 min 22 s.

After top run 28 the flow changed in six places (runs/, tile tree record):

- The tiles' clk pins hang on one tree in the band, with the same buffers and
  wire to every tile at each level, in place of a spoke to each tile. The
  routed spokes of top run 28 put the tiles' pins 17 ps apart at SS and 15 ps
  at FF, which gave the hops' hold misses, and no Vt swap corrects a spread
  like that at both corners.
- The hold fix after global route puts the buffer of an endpoint at a tile's
  pin one stage back, on the input of the cell that drives its channel net,
  with 10 ps more margin.
- Each fixed channel wire gets a guide before the detailed route, which
  otherwise stopped at once (the router saves no guide for a wired net).
- The ECO stage swaps the lanes' launch trees to RVT, level by level, where
  their channel nets miss 5 ps of hold.
- The channel stage is on (TOP_CHANNEL_STAGE 1): every tile-to-tile channel
  net is a fixed straight wire, and the center channels are closed but for
  M4 and M6.
- The ECO stage trims the routed clock tree by Vt swaps before the lanes'
  step. SRAM clock buffers above the center's latest register go to SLVT,
  each pair of tiles gets the twins of its feed buffer and risers that bring
  the tiles' means to a skew target 10 ps inside the limit, and lane
  registers still under the lanes' hold margin go to RVT.

Top run 31 is that flow from top run 30's placement (the same placement as
top run 28's, instance for instance). Its detailed route reached 0 violations
at iteration 14 in 3 h 35 min at 8 threads; a first attempt had been stopped
by hand at iteration 11, which was a misreading of the router's progress.
The flow's extraction gave -29.6 ps setup and -8.5 ps hold, and the ECO
stage's 96 Vt swaps and 51 lane buffers to RVT brought them to +10.0 and
-2.5 ps by the same extraction. The channel check counts all 8,308 channel
nets straight. Its sign-off and own checks are in the tile tree record; the
summary is below.

- sign-off (this session's build of the tile): SIGNOFF FAIL with 27 checks
  passing, where slack and electrical failed only on their pending rows,
  which nothing failed under and which are now removed; on the committed
  pending list that is SIGNOFF OPEN with the die area alone. Setup +2.5 ps
  at func SS, hold +4.0 ps at FF, no slew pin, port skew 23.9 ps, drop 2.11%
  VDD and 1.90% VSS, DRC, LVS and record pass, power 335.6 mW.
- own checks: channel nets (8,308 straight), hold buffers (7.17%), SLVT
  share (4.51%), wires over tiles, clock-pin slew, scan shift, four-state
  reset, window loop, lane monitors, power sources and idle power (the top's
  own cells 12.5%, the block 5.7%) pass; flat timing meets setup (+10.0 ps) and shift and misses hold
  at func FF by 4.7 ps on 3 endpoints into u_tile_e0 (every hop between tiles
  passes); skew is 123.6 ps at SS (limit 100) and 94.2 ps at FF;
  utilization and aspect fail as before.

The ECO stage was then run again on top run 31's routed database with the
clock trims, as committed (184 Vt swaps in all, 10 min at 8 threads).
Sign-off on that variant ends SIGNOFF OPEN with 29 checks passing and the
die area alone open: setup +2.5 ps at func SS, hold +4.8 ps at FF, no slew
pin, port skew 23.9 ps, drop 2.11% VDD and 1.90% VSS. Every own check passes
but utilization and aspect: skew 95.0 ps at SS and 84.1 ps at FF, flat
timing +5.3 ps setup at func SS and +3.1 ps hold at func FF, channel nets
8,308 straight, hold buffers 7.17%, idle 12.6% and 5.7% (tile tree record,
ECO clock trims). The routed layout is the same as before the trims.

Global route had estimated -0.4 ps of setup for top run 31, 29 ps above the
routed extraction. Timed endpoint by endpoint on the same database, the
estimate carries no bias against the route: over the 1,649 endpoints that
the route leaves under 100 ps, estimate minus route is -2.7 ps on average
with a standard deviation of 14.8 ps. The route's worst endpoints are the low
tail of that spread (19.9 ps on the 13 that fail), and the estimate's own
worst come out 7.7 ps better after the route. The layer values fit the routed
nets within 6% (9% on M7), and the clock nets under the tree's spacing rule,
which carry about two thirds of their estimated capacitance, move the SRAM
write ends and the lane ends in opposite directions. So no change to the
estimate brings the worst slack at global route within 10 ps of the route's,
and the ECO stage on the routed database closes the spread (tile tree
record, the estimate against the routed parasitics).

![top run 31 after the ECO stage](runs/pictures/sdfec_top_run31.png)

CI (`.ci/run`) passed on a clean clone of 5383517, which adds a run record to
the flow of top run 31: 6 of 6 steps in 19 min 22 s, beside a detailed
route.

## Release 1.0

Release 1.0 is one `make signoff` on a clean clone of commit 9a65481 with an
empty build folder, then `make handoff` and `make layout-pictures` on the same
build, run on 25 December 2026 from 08:27 to 14:46 (6 h 19 min) (runs/release_1_0.rst has
the timeline, the summary lines and a before-and-after table). Every figure
below marked "release 1.0" comes from that run.

- The tile signs off: SIGNOFF PASS, 29 checks, the same figures as the ECO
  variant of tile run H2 in every field.
- The top does not: SIGNOFF FAIL with 24 checks passing (DRC, LVS, routing,
  equivalence, bench on RTL and both netlists, coverage, mutants, power and
  the levels check among them). Open: hold -13.0 ps at FF on din inputs into
  the feeder (23 endpoints), port skew 43.6 ps against 41.65 ps (2 of 742
  port registers), drop 3.08% against 2.5%, and the die area. Electrical and
  record failed on bookkeeping only (a stale pending row, figures recorded
  from top run 21e), both since corrected.
- Own checks: scan shift, four-state reset, window loop, lane monitors and idle power pass; layout checks fail (top utilization, aspect, hold buffers, channel nets), flat timing and skew fail, and the power-sources check failed on a missing folder in the clean clone (it passes on the same build once the folder exists, and the Makefile now makes it).
- `make handoff`: PASS, 23 checks on the views of both levels.
- CI (`.ci/run`, which runs `make ci`) passed on a clean clone of 1565f79, the commit that brought these documents: 6 of 6 steps in 11 min 44 s.

## Results

The commit of every release 1.0 figure is 9a65481; other rows name their run
and the commit that recorded it.

| target | required | measured | run |
|---|---|---|---|
| decoded bits per cycle | at least 63.9 | 64.0 | release 1.0, bench workload |
| bench runs on RTL and both netlists | all pass | tile 15 of 15 items and gatesim 24 of 24; top 16 of 16 and gatesim 24 of 24 | release 1.0 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | release 1.0 |
| mutants caught | 26 of 30, 14 of 20 in control | tile 29 of 30, 14 of 20; top 30 of 30, 18 of 20 | release 1.0 |
| scan shift, four-state reset, window loop, lane monitors | own checks pass | pass, pass, pass (37 of at most 38 cycles), pass (12 tests, 8 tiles) | release 1.0 |
| tile setup / hold, all modes, SS and FF | not negative | +26.5 ps / +0.6 ps (output hold) | release 1.0 |
| tile static drop | at most 0.5% | 0.43% VDD, 0.44% VSS | release 1.0 |
| tile DRC, LVS, router | clean | 0, pass, 0 | release 1.0 |
| tile outline | die at most 8,850 um2 | 73.548 x 119.880 um, 8,817 um2 | release 1.0 |
| tile workload power | no target | 23.62 mW | release 1.0 |
| tile starting utilization | 52% | 51.96% | release 1.0, layout checks |
| SLVT share | at most 25% a level | tile 1.15%, top 5.13% | release 1.0, layout checks |
| hold buffers | under 8% of cell area | tile 4.03%; top 9.23% (5,457); after the release 7.90% at global route (top run 27, commit 7bf089f) | release 1.0; pending |
| top outline | about 6:1, aspect 5.5 to 6.5, die at most 92,500 um2 | 818.694 x 124.470 um, 6.58:1, 101,903 um2 (one-row center); the two-row center (742.176 x 124.470 um, 5.96:1) overflowed | release 1.0; top runs 16 and 17; pending |
| top starting utilization | 52% of the center span outside SRAMs and halos | 24.79% (one-row center); two-row 51.99% (overflowed) | release 1.0; top runs 16 and 17; pending |
| top global route | no overflow | 0 | release 1.0 |
| top detailed route | no violations | 0 after 2 h 51 min at 8 threads | release 1.0 |
| top setup | not negative | +9.6 ps at func SS (ECO stage: 105 Vt swaps) | release 1.0 |
| top hold | not negative | -13.0 ps at func and shift FF, 23 din endpoints into the feeder; +3.8 ps at TT | release 1.0; pending |
| top port skew, clock-pin slew, slew | 41.65 ps, 60 ps at TT, 0.32 ns | 43.6 ps (2 of 742 registers over); 52.6 ps; no pin over | release 1.0; pending |
| top static drop | at most 2.5% | 3.08% VDD, 2.71% VSS, in the gaps between SRAM columns | release 1.0; pending |
| top DRC, LVS, router | clean | 0, pass, 0 | release 1.0 |
| top workload power | no target | 383.9 mW with its tiles | release 1.0 |
| idle power | at most 15% of workload | top's own cells 6.05 of 41.04 mW, 14.7%; whole block 14.13 of 230.02 mW, 6.1%; tile 4.3% | release 1.0; pending |
| flat timing | met in every mode at SS and FF | func SS setup -12.0 ps, func FF hold -15.7 ps, shift FF hold -1.4 ps (top run 21e: -49.9, -22.7, -10.6 ps) | release 1.0; pending |
| skew across the hierarchy | at most 100 ps | 124.8 ps at SS, 114.7 ps at FF; predicted 88.8 / 70.0 ps after the release (top run 25, not routed) | release 1.0; pending |
| channel nets | straight, on their track, no cell | 1,426 of 8,308 off track, nearly all in the two center channels | release 1.0; pending |

## The job's three conditions

- The top signs off with its tiles: not met. The tile signs off and the top's
  levels check passes on it, but the top's sign-off fails (release 1.0, and
  top run 28 on hold at FF, 9 slew pins and the die area).
- Every channel net joins aligned pins with no top-level cell: pins are
  aligned and no channel net carries a cell, but 1,426 of 8,308 nets leave
  their track in a channel (release 1.0; 1,264 in top run 28).
- The bench's idle run meets the idle limit: met. The top's own cells idle at 14.7% of their workload power and the whole block at 6.1% (limit 15%, release 1.0, with the clock pads behind their gates), and at 14.5% and 6.1% on top run 28 with the din input registers behind their gate.

## Open items

Every miss stands in signoff/pending with its best figure, its cause and the
attempts behind it; runs/ has the records.

| item | figure | cause |
|---|---|---|
| die area, aspect, utilization | 101,903 um2, 6.58:1, 25.31% | the one-row center; the two-row center that meets them overflowed at global route |

Top run 31 with the ECO stage's clock trims passes what top run 28 left open
in sign-off (hold, slew), the channel nets (all 8,308 straight), flat timing
and skew; port skew, the static drop and the hold buffers, open in release
1.0, pass (23.9 ps, 2.11%, 7.17%). These are the figures of one routed
database. Release 1.1, one `make signoff` on a clean clone of main, has been
started and has not ended. On a clean clone of 67e8231 the tile's flow gave
databases and a netlist bit for bit like those that top run 31 was built on,
and its sign-off SIGNOFF PASS with 28 checks (the lock check has nothing to
compare in a clone without the locked limits beside it; `signoff lock` on
the project passes). The top's global route repeated top run 31's log line
for line, and its detailed route gave the same violation counts as top run
31's after its first two iterations (36,854 and 7,435). On this run the
machine routed at about three quarters of top run 31's speed (48 and 70 min
for those iterations against 33 and 54 min), so the detailed route, 4 h 30
min to 5 h at that speed, could not end with sign-off and the own checks
inside one working session; the run was stopped in its third iteration.

## Building

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (asap7
platform), Yosys with read_slang, Verilator and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants) of both levels, the tile through global placement with its placed-design check, early sign-off of both levels, the floorplan check |
| `make tile-final`, `make top-final` | each level to GDS (the top on views written one corner a session from the tile as signed off) |
| `make signoff` | both levels to GDS and through the ECO stage, `signoff` in full on each (the tile's beside the top's flow), then the project's own scripts (`make own-checks`, in four groups side by side, each check logged in build/signoff/logs) |
| `make scan-shift`, `make xprop`, `make window-loop` | scan shift through every chain of the routed netlists, the four-state reset run in Icarus, the window loop from simulation |
| `make layout-checks`, `make flat-timing`, `make skew`, `make idle-power` | starting utilization, SLVT share, hold buffers, channel nets, wires over tiles, clock-pin slew; flat timing and skew across the hierarchy; idle power of each level |
| `make power-sources`, `make power-sources-check` | sign-off's feed points from the bump map, written from each level's grid; the check compares the committed ones with a fresh copy |
| `make top-floorplan-ir` | static drop of the top's floorplan grid before placement, each SRAM at its own view's 6.6 mW as sign-off counts it |
| `make tile-eco`, `make top-eco` | the timing ECO on the routed database: Vt swaps only, every wire kept |
| `make layout-pictures` | the committed layout pictures of the final databases in runs/pictures |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, mode SDCs and the tile pin map in build/handoff, read back and compared |
| `make lane-monitors` | the bench with lane protocol monitors at every tile's ports |
| `python3 model/make_cases.py` | regenerates tests/cases from the reference model |
| `python3 model/check_model.py` | the model's self-check |

Each own check has a `-fault` target (`layout-faults`, `scan-shift-fault`,
`xprop-fault`, `window-loop-fault`, `flat-timing-fault`, `skew-fault`,
`idle-power-fault`, `lane-monitors-fault`, `handoff-fault`,
`top-floorplan-ir-fault`, `tile-eco-fault`, `power-sources-check-fault`) that plants a fault and expects the
check to fail.
The own checks need Icarus Verilog besides the tools above.

build/ is where every result goes; nothing under it is committed.
