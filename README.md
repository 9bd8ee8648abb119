# Hollyhock-SDFEC

Hollyhock-SDFEC is the soft-decision zipper FEC decoder for one 76.8 Gb/s slice
of an 800G coherent DSP, built in ASAP7 at 1.2 GHz (833 ps). It takes 64 4-bit
channel LLRs per cycle, decodes every row of the zipper code twice with
extended BCH(256,239) component codes in eight hardened Chase decoder tiles,
and sends 64 hard decisions per cycle. The top holds the window of 16 two-port
SRAMs, the feeder, the scheduler, the output stage and the APB registers, with
four tiles to the east and four mirrored tiles to the west.

![the routed strip of release 1.1 after the ECO stage: four mirrored tiles west, the one-row center, four tiles east](runs/pictures/sdfec_top_final.png)

![the routed tile of release 1.1 (the ECO variant of tile run H2), 73.5 x 119.9 um](runs/pictures/sdfec_tile_final.png)

The design is described in doc/specification.rst (the plan), doc/interface.rst
(ports and registers), doc/integration.rst (what a chip needs around it),
doc/verification.rst (the bench and the project's own checks) and
doc/design_review.rst (the review table). runs/ holds the run table and the
records of each run that decided something; runs/release_1_1.rst is the
current release and runs/release_1_0.rst the one before it.

## Release 1.2, not yet laid out

Release 1.2 is rtl/ and the constraints as they stand: three mends of the
top, the counter change and spare cells in both levels. Its tile is signed
off (SIGNOFF PASS, 28 checks, setup +29.8 ps and hold +4.8 ps, top run 34 on
a clean clone of 054bbb7). The top with the mends is neither laid out nor
signed off, so no layout of it can be handed off yet. The last finished
layout of the top is that of commit 67e8231 (release 1.1, below), and every
figure under the heading Release 1.1 is that layout's. It has three faults
that rtl/ and the constraints now mend:

1. A flush that starts while second decodes write back writes some real
   tiles as hard decisions, so 5 to 18 rows leave with wrong bits and
   correction counts on about half of such flushes. The scheduler compared
   against the previous stream's last row (Hollyhock-SDFEC design
   specification, Final decisions). rtl/top/sdfec_scheduler.sv now loads the
   last row taken on every taken row.
2. An APB reset alone makes the APB side report a core reset for two
   `apb_pclk` cycles: STATUS reads 0x3 and ROWS, CORRECTIONS and FAILED end
   with `apb_pslverr` (Hollyhock-SDFEC interface specification, Core reset
   and APB). The synchronizers of the core's reset, ready and flushing in
   rtl/top/sdfec_registers.sv no longer take the APB reset.
3. The scan enable is timed in no sign-off mode, since both modes held it
   constant. The constraints of both levels now time it in shift, with
   1,000 ps outside at the top (Hollyhock-SDFEC integration notes, Port
   budgets), and the tile's views carry its arcs.

The bench's reset_apb and flush_final runs fail on the RTL before the mends
(bench run B14) and pass after them (B15). The other changes of the release:

- The counter change: a ROWS read takes the snapshot of all three counters,
  and CORRECTIONS and FAILED return that snapshot at once, with no wait state,
  and read 0 after either reset until the first ROWS read (Hollyhock-SDFEC
  interface specification, Transfers). The bench's counter_snapshot run checks
  it (Hollyhock-SDFEC verification, bench runs B12 and B13).
- Both levels get spare groups after global placement (flow/common/spares.tcl;
  integration notes, Spare cells), checked by `make layout-spares-tile` and
  `layout-spares-top`. The scan shift check leaves unused spare flops out and
  fails on one put to use off the chains. The tile's RTL is unchanged.
- `make handoff-liberty` compares the tile's SS and FF Liberty arc by arc
  with the tile's own timing. It fails on release 1.1's tile and on the tile
  of release 1.2: the views are up to 137.6 ps optimistic on setup (the scan
  enable), 19.7 ps on hold and 22 to 23.6 ps on the early clock to output
  (signoff/pending; integration notes, Tile timing views against the tile).
- The top's detailed route runs in two parts, each saving its database
  (`make top-route-first`, `make top-route`), and the top's ECO stage starts
  with a route repair of the nets in the router's last violations.
- The tile's flow and the top's detailed route run at 14 threads (8 in
  release 1.1).

The counter change was first to be made in metal alone on a base layout
built without it. That is not part of this build: eco/counter_snapshot.patch
(rtl/ back to the base's registers) and eco/sdfec_top_base.toml (the base's
sign-off) run at commit d47f562, where flow/sdfec_top/top.mk builds the base
and the sign-off file stands in signoff/. The draft of that metal-only stage
(eco/metal_eco.mk and the metal_eco scripts of flow/) stays outside the build
and CI as well, and its header says how it runs on a build of d47f562.
Release 1.1 itself stays buildable from its commit, 67e8231. The spare cells
record in runs/ holds the runs of release 1.2 so far.

## Release 1.1

Release 1.1 is one `make signoff` on a clean clone of commit 67e8231 with an
empty build folder, then `make handoff` and `make layout-pictures` on the same
build, run on 26 and 27 December 2026. The run took two working sessions: the
first `make signoff` (from 21:16) was stopped in the top's detailed route,
and a second one in the same clone (from 01:43) found every earlier stage up
to date, routed the top afresh from its saved global route and ended at
07:04 on 27 December (5 h 22 min).
runs/release_1_1.rst has the timeline, the summary lines and a
before-and-after table against release 1.0. Every figure below marked
"release 1.1" comes from that run. The top's final netlist and its 184 ECO
swaps are bit for bit those of top run 31 after the clock trims.

- The tile signs off: SIGNOFF PASS, 28 checks, on the same layout as
  release 1.0 with the same timing, drop and layout figures. Its bench runs
  through the top, so its row latency is the top's (Hollyhock-SDFEC
  interface specification, Output) and its workload power 23.63 mW
  (23.62 mW in release 1.0). Its
  lock check has nothing to compare in a clone that has no locked limits
  beside it; `signoff lock` on the project passes.
- The top: SIGNOFF OPEN, 28 checks passing, and the die area the only open
  item, which stands in signoff/pending. Setup +2.5 ps at func SS, hold
  +4.8 ps at FF, no slew pin, port skew 23.9 ps, drop 2.11% VDD and
  1.90% VSS, DRC, LVS, router and record pass.
- Own checks: every one passes but utilization and aspect, which stand in
  signoff/pending with the die area.
- `make handoff`: PASS, 23 checks on the views of both levels.

Since release 1.0 the RTL changed in one place and the top's flow in several
(runs/, din input registers record and tile tree record):

- Every din port lands in a register at the north edge before any logic.
  The registers add one cycle of row latency, which is 512 or 513 clk
  cycles at full rate (Hollyhock-SDFEC interface specification, Output).
- The clock trunk counts the tiles' registers through a table of the routed
  tile's register arrivals, and the tiles' clk pins hang on one tree in the
  band with the same buffers and wire to each tile at every level.
- Each gap between SRAM columns gets the grid straps that the regular pitch
  misses, and every SRAM is loaded with its own view's 6.6 mW in the drop
  analysis, as the locked limits now count it.
- The hold fix after global route buffers an endpoint at a tile's pin one
  stage back, so that no channel net carries a top cell, and the channel
  stage lays every tile-to-tile net as a fixed straight wire.
- The ECO stage on the routed database trims the clock tree by Vt swaps
  (SRAM clock buffers, the tiles' feed buffers and risers, the lanes' launch
  trees and registers) before its setup and slew repair; no wire moves.

### Results

The commit of every release 1.1 figure is 67e8231; rows naming another run
give its commit.

| target | required | measured | run |
|---|---|---|---|
| decoded bits per cycle | at least 63.9 | 64.0 | release 1.1, bench workload |
| bench runs on RTL and both netlists | all pass | tile 15 of 15 items and gatesim 24 of 24; top 16 of 16 and gatesim 24 of 24 | release 1.1 |
| coverage | 90% of lines and branches | 100% and 100% at both levels | release 1.1 |
| mutants caught | 26 of 30, 14 of 20 in control | tile 29 of 30, 14 of 20; top 30 of 30, 18 of 20 | release 1.1 |
| scan shift, four-state reset, window loop, lane monitors | own checks pass | pass, pass, pass (37 of at most 38 cycles), pass (12 tests, 8 tiles) | release 1.1 |
| din latency | no target | a row's first output beat is sampled 512 or 513 clk cycles after its own first input beat at full rate, by the stream's phase against the even slots (interface specification, Output) | release 1.1, bench |
| tile setup / hold, all modes, SS and FF | not negative | +26.5 ps / +0.6 ps (output hold) | release 1.1 |
| tile static drop | at most 0.5% | 0.43% VDD, 0.44% VSS | release 1.1 |
| tile DRC, LVS, router | clean | 0, pass, 0 | release 1.1 |
| tile outline | die at most 8,850 um2 | 73.548 x 119.880 um, 8,817 um2 | release 1.1 |
| tile workload power | no target | 23.63 mW | release 1.1 |
| tile starting utilization | 52% | 51.96% | release 1.1, layout checks |
| SLVT share | at most 25% a level | tile 1.15%, top 4.52% | release 1.1, layout checks |
| hold buffers | under 8% of cell area | tile 4.03%, top 7.17% | release 1.1, layout checks |
| top outline | about 6:1, aspect 5.5 to 6.5, die at most 92,500 um2 | 818.694 x 124.470 um, 6.58:1, 101,903 um2 (one-row center); the two-row center (742.176 x 124.470 um, 5.96:1) overflowed | release 1.1; top runs 16 and 17; pending |
| top starting utilization | 52% of the center span outside SRAMs and halos | 25.31% (one-row center); two-row 51.99% (overflowed) | release 1.1; top runs 16 and 17; pending |
| top global route | no overflow | 0 | release 1.1 |
| top detailed route | no violations | 0 after 4 h 05 min at 8 threads (3 h 35 min in top run 31) | release 1.1 |
| top setup, func and shift, SS / TT / FF | not negative | func +2.5 / +128.7 / +195.0 ps, shift +1,464 / +1,617 / +1,702 ps (ECO stage: 184 Vt swaps); TNS 0 | release 1.1 |
| top hold, func and shift, SS / TT / FF | not negative | +23.7 / +13.0 / +4.8 ps in both modes | release 1.1 |
| top port skew, clock-pin slew, slew | 41.65 ps, 60 ps at TT, 0.32 ns | 23.9 ps at SS, 23.6 at FF; 55.1 ps; no pin over (worst 0.311 ns) | release 1.1 |
| top static drop | at most 2.5% | 2.11% VDD, 1.90% VSS, at the SRAMs' pins | release 1.1 |
| top DRC, LVS, router | clean | 0, pass, 0 | release 1.1 |
| top workload power | no target | 335.6 mW with its tiles, each SRAM at its view's 6.6 mW (release 1.0's 383.9 mW added 3 mW a SRAM) | release 1.1 |
| idle power | at most 15% of workload | top's own cells 5.12 of 40.66 mW, 12.6%; whole block 13.19 of 229.72 mW, 5.7%; tile 4.3% | release 1.1 |
| flat timing | met in every mode at SS and FF | func SS setup +5.3 ps, func FF hold +3.1 ps, shift met | release 1.1 |
| skew across the hierarchy | at most 100 ps | 95.0 ps at SS, 84.1 ps at FF | release 1.1 |
| channel nets | straight, on their track, no cell | 8,308 of 8,308 straight | release 1.1 |
| hand-off views | read back and compared | PASS, 23 checks | release 1.1 |

### The job's three conditions

- The top signs off with its tiles: met as far as the pending list allows.
  The tile is SIGNOFF PASS, and the top is SIGNOFF OPEN with the die area
  alone open, its levels check passing on the tile as signed off (release
  1.1).
- Every channel net joins aligned pins with no top-level cell: met, 8,308 of
  8,308 channel nets straight on their pin's layer and track (release 1.1,
  layout checks).
- The bench's idle run meets the idle limit: met, the top's own cells at
  12.6% and the whole block at 5.7% of their workload power (limit 15%,
  release 1.1).

### Open items

Every miss stands in signoff/pending with its best figure, its cause and the
attempts behind it; runs/ has the records.

| item | figure | cause |
|---|---|---|
| die area, aspect, utilization | 101,903 um2, 6.58:1, 25.31% | the one-row center; the two-row center that meets them overflowed at global route (top runs 16 and 17) |
| setup at global route against the route | -0.4 ps estimated (top run 31's global route, which release 1.1's repeats line for line) against -29.6 ps by the flow's extraction of the route (release 1.1); on top run 31, estimate minus route is -2.7 ps on average with a standard deviation of 14.8 ps over the 1,649 endpoints under 100 ps routed | the spread of single endpoints, not a bias: the route's worst endpoints are its low tail, so the worst slack at global route reads about 30 ps high; the ECO stage closes the routed setup, and no change to the estimate is in the flow (tile tree record) |

CI (`.ci/run`) passed on a clean clone of 91d5874, the last commit before
these records: 6 of 6 steps in 16 min 40 s, beside the release's own checks.

## Release 1.0

Release 1.0 is one `make signoff` on a clean clone of commit 9a65481, run on
25 December 2026 from 08:27 to 14:46 (6 h 19 min; runs/release_1_0.rst). The
tile signed off (SIGNOFF PASS, 29 checks); the top did not (SIGNOFF FAIL, 24
checks passing), with hold -13.0 ps at FF on din into the feeder, port skew
43.6 ps, drop 3.08% VDD and 2.71% VSS and the die area open, and its own
checks missed flat timing, skew, hold buffers and 1,426 channel nets off
track. Its pictures are runs/pictures/sdfec_top_release_1_0.png and the tile's
of this release, which is the same layout.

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
| `make top-route-first`, `make top-route` | the top's detailed route in two parts, each saving its database: the flow's step to its eighth iteration (5_2_route_first.odb, with violations), then the router going on from there (5_2_route.odb), so that the route can span two sessions |
| `make tile-eco`, `make top-eco` | the timing ECO on the routed database: Vt swaps only, every wire kept; at the top it starts with a route repair (flow/sdfec_top/route_repair.tcl) that routes again the signal nets named in the router's last violations, and stops if any remain |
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
