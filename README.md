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
PASS with 29 checks on the ECO variant of tile run H2, 73.548 x 119.880 um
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
violations. Its routed database through the ECO stage (top run 21e, with the
slew swaps) is the top's best: sign-off ran on it in full and gives SIGNOFF
FAIL, with 23 checks passing (DRC, LVS, routing, equivalence, bench on both
netlists, coverage, mutants and power among them) and these open: setup -8.3
ps (one endpoint), hold -29.8 ps at FF on din_llr into the feeder, drop 3.06%
in the center, port skew 56.4 ps, clock-pin slew 86.9 ps, 12 slew pins, die
101,903 um2. Top run 22, the same tree with the hold fix after global route,
was then routed with no violations (2 h 26 min) and signed off in all but the
RTL-level groups: 20 checks pass (DRC, LVS, levels among them), din_llr meets
hold, and it leaves setup -5.4 ps, hold -13.2 ps at FF on lane registers into
a tile, the same drop, port skew 55.5 ps and 19 slew pins. Every miss is in
signoff/pending with its figure and cause (runs/, top one-row record).

Two RTL changes came after the freeze, each with its report (the
specification's freeze section): clock gates for idle power (top run 10's idle report), and
the enables of the history and read-address gates taken off din (the clock
tree of top runs 18a and 19). On the latter the top met setup after the
clock tree (+10.2 ps, top run 21) where run 19 had missed by 54.4 ps.

Run names refer to the table in runs/. The figures come from the commits that
brought their records; `signoff` figures are from its report.json of the run
named.

| target | required | measured | run |
|---|---|---|---|
| decoded bits per cycle | at least 63.9 | 64.0 | bench, workload run (tile ECO sign-off) |
| bench runs on RTL and on both netlists | all pass | tile 16 of 16 items with gatesim; top 16 of 16 and gatesim 24 of 24 | tile ECO sign-off; sign-off of top run 21e |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile ECO sign-off; sign-off of top run 21e |
| mutants caught | 26 of 30, 14 of 20 in control | tile 29 of 30, 14 of 20; top 30 of 30, 18 of 20 | tile ECO sign-off; sign-off of top run 21e |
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
| hold buffers | under 8% of cell area | tile 4.03%; top 9.55% (5,652 buffers; run 22: 9.73%) | `make layout-checks`, tile run H2 and top runs 21e and 22; pending |
| top outline | about 6:1, aspect 5.5 to 6.5, die at most 92,500 um2 | 818.694 x 124.470 um, 6.58:1, 101,902 um2 (one-row center); two-row 742.176 x 124.470 um, 5.96:1 overflowed | `make layout-checks`, top runs 17 and 21; pending |
| top starting utilization | 52% of the center span outside SRAMs and halos | 24.79% (one-row center) | `make layout-checks`, top run 21; pending |
| top global route | no overflow | 0 (one-row, run 21); 18,974 congested gcells (two-row, run 17) | top runs 17 and 21 |
| top detailed route | no violations | 0 after 2 h 58 min (run 21), 2 h 26 min (run 22) | top runs 21 and 22 |
| top setup after the ECO stage | not negative | -30.1 to -3.4 ps by the flow's extraction, hold unchanged, slew pins 13 to 12 | `make top-eco`, top run 21e |
| top setup after global route | within a few tens of ps | -6.2 ps after repair | top run 21 |
| top sign-off | PASS | FAIL, 23 checks pass (DRC, LVS, routing, equivalence, bench, coverage, mutants, power); open: setup -8.3 ps (func SS), hold -29.8 ps (func FF, din_llr), port skew 56.4 ps, clock-pin slew 86.9 ps (TT), 12 slew pins (worst 0.328 ns), die | sign-off of top run 21e; signoff/pending |
| top sign-off, latest route | PASS | FAIL, 20 of the groups run pass (DRC, LVS, levels, gatesim, equivalence, power); open: setup -5.4 ps, hold -13.2 ps (FF, lane registers into u_tile_w0), port skew 55.5 ps, clock-pin slew 88.4 ps (9 pins), 19 slew pins (0.353 ns), drop 3.06% | sign-off of top run 22 without the RTL-level groups |
| top static drop | at most 2.5% | 3.06% VDD, 2.71% VSS, worst at the SRAMs in the center (run 21 with the sources of a shorter strip: 5.95%) | sign-off of top run 21e; pending |
| top idle power | at most 15% of workload | top's own cells 9.16 of 43.61 mW, 21.0%, of which 3.08 mW in clock pads now moved behind the gates (top run 23, not routed); whole block 7.4% | `make idle-power`, top run 21e; pending |
| top flat timing | met in every mode at SS and FF | func SS setup -49.9 ps, func FF hold -22.7 ps, shift FF hold -10.6 ps (run 22: -45.7, -23.9, -11.6 ps) | `make flat-timing`, top runs 21e and 22; pending |
| skew across the hierarchy | at most 100 ps | 124.4 ps SS, 112.4 ps FF (run 22: 123.5, 111.4 ps; run 10: 254.3, 131.4 ps) | `make skew`, top runs 21e and 22; pending |
| channel nets | straight, on their track, no cell | 1,411 of 8,308 off track, 1,405 in the two center channels | `make layout-channels`, top run 21e; pending |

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
its tiles: the tile does (ECO variant of tile run H2, SIGNOFF PASS), and the
top's levels check passes on it, but the top's sign-off fails (top run 21e).
1,411 channel nets leave their track (top run 21e). The idle limit holds for
the whole block with its tiles (7.4%) and for the tile (4.3%), not for the
top's own cells (21.0%, top run 21e).

Closed so far: the tile as signed off through the ECO stage (make signoff
runs tile-eco and top-eco, and every later step reads their databases), the
two-row center judged at global route with its overflow map (review D1), the
one-row center on the taller tiles routed with no violations, port buffers
and legalization reach fixed at their cause, SRAM clocks only on clk's tree,
channel nets kept from repair, copies of spread clock gates, the RTL change
that took the gate enables off din, power sources written from the strip as
built (the east tile's drop from 5.95% to under the center's 3.06%, with a
check that keeps them current), the ECO stage's slew swaps, and the hold fix
after global route (din_llr from -37.3 to -16.4 ps by the flow's estimate,
top run 22), and the pads of gated clock branches moved behind their gates,
where they stop at idle (3.08 of the top's 9.16 mW idle in top run 21e; top
run 23 keeps the same balance and leaves hold at -10.1 ps after the hold fix
by the flow's estimate), and the clock leaves moved beside their sinks (top
run 24: the lane leaf of the clock-slew misses from 58.3 to 19.5 ps by the
placement estimate, setup +8.7 ps and hold met at global route). Top runs 22
to 24 are judged at global route only; top run 24 is the flow as committed.

Open: the top's sign-off (setup by one endpoint, din hold at FF, drop in the
center, port skew, clock-pin slew, slew on one net, die); the outline,
aspect and utilization of the one-row center against the goals; the tree's
balance, which the flow makes on an estimate that routing moves by more than
100 ps and spreads by tens of ps (port skew, skew across the hierarchy,
flat timing and the hold buffers follow from it); the top's own idle power;
the channel-net stage in the center channels; and release 1.0.

## Release 1.0

Release 1.0 has not been made. It needs one `make signoff` from a clean
clone, both levels to GDS through the ECO stage, `signoff` in full on both,
the own checks and `make handoff`, about five hours on this machine (the
tile's flow about 85 minutes, the top's about 4 hours with a detailed route
of 3 hours at 8 threads in top run 21). The figures of this README are from
the runs named in each row, not from such a run.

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
| `make power-sources`, `make power-sources-check` | sign-off's feed points from the bump map, written from each level's grid; the check compares the committed ones with a fresh copy |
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
`top-floorplan-ir-fault`, `tile-eco-fault`, `power-sources-check-fault`) that plants a fault and expects the
check to fail.
The own checks need Icarus Verilog besides the tools above.

build/ is where every result goes; nothing under it is committed.
