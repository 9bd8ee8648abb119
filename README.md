# Hollyhock-SDFEC

Hollyhock-SDFEC is the soft-decision zipper FEC decoder for one 76.8 Gb/s slice
of an 800G coherent DSP, built in ASAP7 at 1.2 GHz (833 ps). It takes 64 4-bit
channel LLRs per cycle, decodes every row of the zipper code twice with
extended BCH(256,239) component codes in eight hardened Chase decoder tiles,
and sends 64 hard decisions per cycle. The top holds the window of 16 two-port
SRAMs, the feeder, the scheduler, the output stage and the APB registers, with
four tiles to the east and four mirrored tiles to the west.

![the routed strip of top run 10: four mirrored tiles west, the center with its row of sixteen SRAMs, four tiles east](runs/pictures/sdfec_top_run10_final.png)

![the routed tile of tile run G](runs/pictures/sdfec_tile_final.png)

The design is described in doc/specification.rst (the plan), doc/interface.rst
(ports and registers) and doc/design_review.rst (the review table). runs/ holds
the run table and the records of each run that decided something.

## Status

The tile is signed off in its revised outline: `signoff run
signoff/sdfec_tile.toml` gave SIGNOFF PASS with 28 checks on tile run H2,
73.5 x 119.9 um (runs/, two-row center record). The top is not signed off.
Its last routed and signed-off form is top run 10, the one-row center on tile
run G (SIGNOFF FAIL, 24 passed, 5 failed; runs/, top first pass record). The
revised top, a strip of 742.2 x 124.5 um (5.96:1, 92,379 um2) with its SRAMs
in two rows against the north and south edges, has been floorplanned and
placed in top runs 11 to 14, and none of them reached global route: the band
between the SRAM rows holds the logic at about 71% with the gaps between SRAM
columns kept for pin access, and run 14 stopped in the clock-tree step when
hold repair found no room (setup -48.2 ps after repair). The one-row center
on the taller tiles (top run 15) would be 818.7 x 124.5 um, 6.58:1, outside
both the aspect limit and the die goal. A clean `make signoff` therefore
stops at the top's clock tree. Every miss is in
signoff/pending with its figure and cause.

The RTL was frozen at commit f5776be. Two changes followed, each with its
report: the flushing status bit registered ahead of its synchronizer (the
crossings report of top run 9), and clock gates on the maps, scheduler, window
and output, which left 69.4% of the top's full-load power running at idle in
top run 10 (the specification's freeze section gives the breakdown). In the
bench's idle run every clock gate of the top now passes no edge; the top's
idle power has not been measured on a routed top since.

Run names refer to the table in runs/. The figures come from the commits that
brought their records; `signoff` figures are from its report.json of the run
named.

| target | required | measured | run |
|---|---|---|---|
| decoded bits per cycle | at least 63.9 | 64.0 | bench, workload run (tile run H2 sign-off) |
| bench runs on RTL and on both netlists | all pass | 12 of 12, gatesim of the tile on all tests and starts | tile run H2 sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile run H2 sign-off; top function run on the changed RTL |
| mutants caught | 26 of 30, 14 of 20 in control | tile 29 of 30, 14 of 20; top 30 of 30, 18 of 20 | tile run H2 sign-off; top function run on the changed RTL |
| lane monitors (own check) | every tile's lanes keep the protocol | 12 of 12 tests; catch tile survivors 26, 95, 103, 108 | `make lane-monitors` |
| tile setup / hold, all modes, SS and FF | not negative | +13.9 ps / +0.6 ps | tile run H2 sign-off |
| tile static drop | at most 0.5% | 0.43% VDD, 0.44% VSS | tile run H2 sign-off |
| tile DRC, LVS, router | clean | 0, pass, 0 | tile run H2 sign-off |
| tile outline | die at most 8,850 um2 | 73.548 x 119.880 um, 8,817 um2 | tile run H2 |
| tile workload power | no target | 23.6 mW | tile run H2 sign-off |
| tile idle power | at most 15% of workload | 1.01 mW, 4.3% | `make idle-power`, tile run H2 |
| tile cells, area | plan 26,000 cells | 31,384 after synthesis; cells 5,102 um2 in a core of 8,519 um2 | tile run H2 |
| tile starting utilization | 52% | 51.96% | `make layout-checks`, tile run H2 |
| SLVT share | at most 25% a level | tile 0.76%; top 2.71% (run 10), 3.56% after the ECO stage | `make layout-checks`, tile run H2, top run 10 |
| hold buffers | under 8% of cell area | tile 4.03%; top 7.75% | `make layout-checks`, tile run H2, top run 10 |
| window loop | at most 38 cycles | 37 at position 3, both sides | `make window-loop` (RTL) |
| scan shift | every chain shifts | tile 16 of 16 paths (run G); top 21 of 21 (run 10) | `make scan-shift` |
| four-state reset | no control output unknown | 0 unknown at both levels | `make xprop` (RTL) |
| top outline | about 6:1, aspect 5.5 to 6.5, die at most 92,500 um2 | 742.176 x 124.470 um, 5.96:1, 92,379 um2 (floorplan, not routed); run 10 as built 99,086 um2, 8.2:1 | `make layout-checks`, top run 14; pending |
| top starting utilization | 52% of the center span outside SRAMs and halos | 51.99% | `make layout-checks`, top run 14 |
| top floorplan static drop | at most 2.5% | 0.93% VDD, 1.12% VSS with 3 mW a SRAM | `make top-floorplan-ir`, top run 14's floorplan |
| top global route | no overflow | 0 in run 10; not reached with two SRAM rows | top runs 10 and 14 |
| top sign-off | PASS | FAIL: 24 passed, 5 failed (setup -75.1 ps, hold -26.3 ps, drop 3.45%, port skew 141 ps, slew) | top run 10 sign-off; signoff/pending |
| top setup after the ECO stage | not negative | -30.1 ps by the flow's extraction (306 Vt swaps, no wire changed) | `make top-eco` on top run 10, not signed off |
| top DRC, LVS, router | clean | 0, pass, 0 | top run 10 sign-off |
| top static drop | at most 2.5% | 2.96% VDD, 3.45% VSS | top run 10 sign-off; pending |
| top workload power | no target | 388.0 mW; cells 5,826 um2 | top run 10 sign-off |
| top idle power | at most 15% of workload | 69.4% (31.2 of 45.0 mW), whole block 16.8% with tile run H2, before the clock gates | `make idle-power`, top run 10; pending |
| top flat timing, skew | met, skew at most 100 ps | setup -75.1 ps, hold -49.3 ps; skew 254.3 ps SS, 131.4 ps FF | `make flat-timing skew`, top run 10; pending |
| channel nets | straight, on their track, no cell | 1,698 of 8,308 off track | `make layout-checks`, top run 10; pending |

Sign-off slack of each mode and corner (tile run H2; top run 10). Shift runs
at the scan clock, hence its large setup slack. TNS and THS are the sums of
the missing endpoints.

| level | mode | corner | setup WNS | setup TNS | hold WNS | hold THS |
|---|---|---|---|---|---|---|
| sdfec_tile | func | SS | +13.9 ps | 0 | +20.4 ps | 0 |
| sdfec_tile | func | FF | +109.9 ps | 0 | +0.6 ps | 0 |
| sdfec_tile | shift | SS | +9,181 ps | 0 | +20.4 ps | 0 |
| sdfec_tile | shift | FF | +9,277 ps | 0 | +0.6 ps | 0 |
| sdfec_top | func | SS | -75.1 ps | -2,003 ps | -3.7 ps | -3.7 ps |
| sdfec_top | func | FF | +154.1 ps | 0 | -26.3 ps | -144.3 ps |
| sdfec_top | shift | SS | +5,461 ps | 0 | -3.7 ps | -3.7 ps |
| sdfec_top | shift | FF | +5,706 ps | 0 | -26.3 ps | -144.3 ps |

Closed in this pass: the tile's revised outline to GDS and its sign-off, the
idle-power RTL change with its bench, coverage and mutant runs, the
estimate after global route fitted to the extraction (worst path -61.2 ps
against -75.1 ps, was -28.9 ps), a timing ECO stage that keeps every wire,
the static drop of the floorplan grid and the grid over the SRAM rows (review
D2), the aspect and utilization checks, the hand-off views and pin map
(`make handoff`), the integration notes and the lane monitors.

Open: the two-row center (review D1), which has not reached global route;
everything of the top's sign-off and own checks in signoff/pending; the
channel-net stage, which works between tiles but not in the center channels;
the clock tree across the hierarchy, whose rewritten scripts have been
measured only on run 10's placement (skew 244.3 ps SS, 248.7 ps FF).

## Building

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (asap7
platform), Yosys with read_slang, Verilator and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants) of both levels, the tile through global placement with its placed-design check, early sign-off of both levels, the floorplan check |
| `make tile-final`, `make top-final` | each level to GDS (the top on views written one corner a session from the routed tile) |
| `make signoff` | both levels to GDS, `signoff` in full on each, then the project's own scripts (`make own-checks`) |
| `make scan-shift`, `make xprop`, `make window-loop` | scan shift through every chain of the routed netlists, the four-state reset run in Icarus, the window loop from simulation |
| `make layout-checks`, `make flat-timing`, `make skew`, `make idle-power` | starting utilization, SLVT share, hold buffers, channel nets, wires over tiles, clock-pin slew; flat timing and skew across the hierarchy; idle power of each level |
| `make power-sources` | sign-off's feed points from the bump map, written from each level's grid |
| `make top-floorplan-ir` | static drop of the top's floorplan grid with 3 mW a SRAM, before placement |
| `make tile-eco`, `make top-eco` | the timing ECO on the routed database: Vt swaps only, every wire kept |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF, mode SDCs and the tile pin map in build/handoff, read back and compared |
| `make lane-monitors` | the bench with lane protocol monitors at every tile's ports |
| `python3 model/make_cases.py` | regenerates tests/cases from the reference model |
| `python3 model/check_model.py` | the model's self-check |

Each own check has a `-fault` target (`layout-faults`, `scan-shift-fault`,
`xprop-fault`, `window-loop-fault`, `flat-timing-fault`, `skew-fault`,
`idle-power-fault`, `lane-monitors-fault`, `handoff-fault`,
`top-floorplan-ir-fault`, `tile-eco-fault`) that plants a fault and expects the
check to fail.
The own checks need Icarus Verilog besides the tools above.

build/ is where every result goes; nothing under it is committed.
