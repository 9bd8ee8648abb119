# Hollyhock-SDFEC

Hollyhock-SDFEC is the soft-decision zipper FEC decoder for one 76.8 Gb/s slice
of an 800G coherent DSP, built in ASAP7 at 1.2 GHz (833 ps). It takes 64 4-bit
channel LLRs per cycle, decodes every row of the zipper code twice with
extended BCH(256,239) component codes in eight hardened Chase decoder tiles,
and sends 64 hard decisions per cycle. The top holds the window of 16 two-port
SRAMs, the feeder, the scheduler, the output stage and the APB registers, with
four tiles to the east and four mirrored tiles to the west.

![the routed strip of top run 21 after the ECO stage: four mirrored tiles west, the one-row center, four tiles east](runs/pictures/sdfec_top_final.png)

![the routed tile: the ECO variant of tile run H2, 73.5 x 119.9 um](runs/pictures/sdfec_tile_final.png)

The design is described in doc/specification.rst (the plan), doc/interface.rst
(ports and registers), doc/integration.rst (what a chip needs around it) and
doc/design_review.rst (the review table). runs/ holds the run table and the
records of each run that decided something.

## Status

The tile is signed off: `signoff run signoff/sdfec_tile.toml` gave SIGNOFF
PASS with 28 checks on the ECO variant of tile run H2, 73.548 x 119.880 um
(8,817 um2), and its figures are recorded in runs/signoff.csv.

The top is not signed off. The two-row center of the revised plan overflowed
at its first global route (top runs 16 and 17: 18,974 congested gcells,
28,231 horizontal and 35,441 vertical tracks over, along the band between the
SRAM rows), which the floorplan cannot remove within the die goal, so the top
went back to the one-row center on the taller tiles, as the plan provides.
That strip is 818.694 x 124.470 um (6.58:1, 101,902 um2), outside the aspect
limit and the die goal by its floorplan, and its center span starts at
24.79% utilization. Top run 21, on the tile as signed off, routed
globally with no overflow (-6.2 ps after repair) and in detail with no
violations; the ECO stage took its setup from -30.1 to -3.4 ps by the flow's
extraction. Only sign-off's layout and timing groups ran on it, with the time
left in the pass, and they fail: setup -8.3 ps (one endpoint), hold -29.8 ps
at FF on din_llr into the feeder, drop 5.95% at the east tile, port skew 56.4
ps, 13 slew pins, die 101,900 um2. Every miss is in signoff/pending with its
figure and cause (runs/, top one-row record).

Two RTL changes came in this pass, each with its report (the specification's
freeze section): clock gates for idle power (top run 10's idle report), and
the enables of the history and read-address gates taken off din (the clock
tree of top runs 18a and 19). On the latter the top met setup after the
clock tree (+10.2 ps, top run 21) where run 19 had missed by 54.4 ps.

Run names refer to the table in runs/. The figures come from the commits that
brought their records; `signoff` figures are from its report.json of the run
named.

| target | required | measured | run |
|---|---|---|---|
| decoded bits per cycle | at least 63.9 | 64.0 | bench, workload run (tile ECO sign-off) |
| bench runs on RTL and on both netlists | all pass | tile 16 of 16 items with gatesim; top 16 of 16 on the changed RTL | tile ECO sign-off; top function run |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile ECO sign-off; top function run on the changed RTL |
| mutants caught | 26 of 30, 14 of 20 in control | tile 29 of 30, 14 of 20; top 30 of 30, 18 of 20 | tile ECO sign-off; top function run on the changed RTL |
| lane monitors (own check) | every tile's lanes keep the protocol | 12 of 12 tests, 8 tiles | `make lane-monitors` on the changed RTL |
| window loop | at most 38 cycles | 37 | `make window-loop` on the changed RTL |
| four-state reset | no control output unknown | 0 unknown at both levels | `make xprop` on the changed RTL |
| tile setup / hold, all modes, SS and FF | not negative | +26.5 ps / +0.6 ps (output hold) | tile ECO sign-off |
| tile static drop | at most 0.5% | 0.43% VDD, 0.44% VSS | tile ECO sign-off |
| tile DRC, LVS, router | clean | 0, pass, 0 | tile ECO sign-off |
| tile outline | die at most 8,850 um2 | 73.548 x 119.880 um, 8,817 um2 | tile run H2 |
| tile workload power | no target | 23.62 mW | tile ECO sign-off |
| tile idle power | at most 15% of workload | 1.01 mW, 4.3% | tile ECO idle run |
| tile cells, area | plan 26,000 cells | 31,384 after synthesis; cells 5,102 um2 in a core of 8,519 um2 | tile run H2 |
| tile starting utilization | 52% | 51.96% | `make layout-checks`, tile run H2 |
| SLVT share | at most 25% a level | tile 1.15%; top 5.78% of cells (4.24% of area), both after the ECO stage | `make layout-checks`, tile; ECO report, top run 21 |
| hold buffers | under 8% of cell area | tile 4.03%; top 7.75% (run 10) | `make layout-checks` |
| top outline | about 6:1, aspect 5.5 to 6.5, die at most 92,500 um2 | 818.694 x 124.470 um, 6.58:1, 101,902 um2 (one-row center); two-row 742.176 x 124.470 um, 5.96:1 overflowed | `make layout-checks`, top runs 17 and 21; pending |
| top starting utilization | 52% of the center span outside SRAMs and halos | 24.79% (one-row center) | `make layout-checks`, top run 21; pending |
| top global route | no overflow | 0 (one-row, run 21); 18,974 congested gcells (two-row, run 17) | top runs 17 and 21 |
| top detailed route | no violations | 0 after 2 h 58 min | top run 21 |
| top setup after the ECO stage | not negative | -30.1 to -3.4 ps by the flow's extraction, hold unchanged | `make top-eco`, top run 21 |
| top setup after global route | within a few tens of ps | -6.2 ps after repair | top run 21 |
| top sign-off | PASS | layout and timing groups only: setup -8.3 ps, hold -29.8 ps (FF), port skew 56.4 ps, 13 slew pins, levels stale; LVS, routing, corners pass | partial sign-off of top run 21; signoff/pending |
| top static drop | at most 2.5% | 5.95% VDD, 5.93% VSS, worst in u_tile_e3 | partial sign-off of top run 21; pending |
| top idle power | at most 15% of workload | not measured on run 21 (its power group has not run); run 10: 69.4% | pending |
| top flat timing, skew | met, skew at most 100 ps | not run on run 21; run 10: setup -75.1 ps, hold -49.3 ps, skew 254.3 ps SS, 131.4 ps FF | pending |
| channel nets | straight, on their track, no cell | 1,411 of 8,308 off track, 1,405 in the two center channels | `make layout-channels`, top run 21; pending |

Sign-off slack of the tile by mode and corner (the ECO variant of tile run
H2). Shift runs at the scan clock, hence its large setup slack; the worst hold
of all is +0.6 ps on an output.

| mode | corner | setup WNS | hold WNS |
|---|---|---|---|
| func | SS | +26.5 ps | +20.5 ps |
| func | FF | +109.9 ps | +7.9 ps |
| shift | SS | +9,194 ps | +20.5 ps |
| shift | FF | +9,277 ps | +7.9 ps |

The job's three conditions stand as follows. The top does not sign off with
its tiles: the tile does (ECO variant of tile run H2, SIGNOFF PASS), the top's
partial sign-off fails. 1,411 channel nets leave their track (top run 21).
The idle limit holds for the tile (4.3%) and has not been measured for the
top with its gated RTL.

Closed in this pass: the tile as signed off through the ECO stage (make
signoff now runs tile-eco and top-eco, and every later step reads their
databases), the two-row center judged at global route with its overflow map
(review D1), the one-row center on the taller tiles placed and globally
routed with no overflow, port buffers and legalization reach fixed at their
cause (placement of the two-row center from -170.1 to -1.6 ps), SRAM clocks
only on clk's tree, channel nets kept from repair, copies of spread clock
gates, and the RTL change that took the gate enables off din (setup after the
tree from -54.4 to +10.2 ps).

Open: the top's full sign-off and own checks on top run 21 (only the layout
and timing groups and the channel check ran); the outline, aspect and utilization of the
one-row center against the goals; hold of din_llr into the feeder, where the
tree clocks the feeder 72 ps early at SS and 89 ps late at FF against the
reference pin; the channel-net stage in the center channels; and release 1.0.

## Release 1.0

Release 1.0 has not been made. It needs one `make signoff` from a clean
clone, both levels to GDS through the ECO stage, `signoff` in full on both,
the own checks and `make handoff`, about five hours on this machine (the
tile's flow about 85 minutes, the top's about 3 hours with a detailed route
of about 2 hours at 8 threads). The figures of this README are from the
runs named in each row, not from such a run.

## Building

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (asap7
platform), Yosys with read_slang, Verilator and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, coverage, mutants) of both levels, the tile through global placement with its placed-design check, early sign-off of both levels, the floorplan check |
| `make tile-final`, `make top-final` | each level to GDS (the top on views written one corner a session from the tile as signed off) |
| `make signoff` | both levels to GDS and through the ECO stage, `signoff` in full on each, then the project's own scripts (`make own-checks`) |
| `make scan-shift`, `make xprop`, `make window-loop` | scan shift through every chain of the routed netlists, the four-state reset run in Icarus, the window loop from simulation |
| `make layout-checks`, `make flat-timing`, `make skew`, `make idle-power` | starting utilization, SLVT share, hold buffers, channel nets, wires over tiles, clock-pin slew; flat timing and skew across the hierarchy; idle power of each level |
| `make power-sources` | sign-off's feed points from the bump map, written from each level's grid |
| `make top-floorplan-ir` | static drop of the top's floorplan grid with 3 mW a SRAM, before placement |
| `make tile-eco`, `make top-eco` | the timing ECO on the routed database: Vt swaps only, every wire kept |
| `make layout-pictures` | the committed layout pictures of the final databases in runs/pictures |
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
