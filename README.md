# Hollyhock-SDFEC

Hollyhock-SDFEC is the soft-decision zipper FEC decoder for one 76.8 Gb/s slice
of an 800G coherent DSP, built in ASAP7 at 1.2 GHz (833 ps). It takes 64 4-bit
channel LLRs per cycle, decodes every row of the zipper code twice with
extended BCH(256,239) component codes in eight hardened Chase decoder tiles,
and sends 64 hard decisions per cycle. The top holds the window of 16 two-port
SRAMs, the feeder, the scheduler, the output stage and the APB registers, with
four tiles to the east and four mirrored tiles to the west.

![the routed strip of top run 9: four mirrored tiles west, the center with its row of sixteen SRAMs, four tiles east](runs/pictures/sdfec_top_run9_final.png)

![the routed tile of tile run G](runs/pictures/sdfec_tile_final.png)

The design is described in doc/specification.rst (the plan), doc/interface.rst
(ports and registers) and doc/design_review.rst (the review table). runs/ holds
the run table and the records of each run that decided something.

## Status

The tile is signed off: `signoff run signoff/sdfec_tile.toml` gave SIGNOFF
PASS on tile run G, its second pass to GDS (runs/, tile first pass record).
The top is not signed off. Top run 9 routed with no violations (detailed
route 25,013, 5,879, 5,008, 358, 92 and then 0 violations) and its full
`signoff` run gave SIGNOFF FAIL with 22 checks passed (levels, DRC, LVS,
routing, gatesim, mutants, coverage, equiv among them) and seven failed:
setup -55.5 ps and hold -10.4 ps, drop 10.4%, clock port skew and slew, slew,
unlisted unread inputs, crossing names and the tile LEF the top was placed
with. Flat timing (setup -55.5 ps, hold -19.0 ps), skew (179.5 ps), idle power
(69.6%) and channel-net checks also fail on the routed top. Every miss is in
signoff/pending with its figure, as a row of the project's own.

The RTL is frozen at commit f5776be: this pass found no cause for an RTL change
(the tile signs off, the top meets setup at global route after repair, and no
review case or failing test calls for one). From now on an RTL change needs a
reason from a report, a review or a failing test, and CI runs coverage.

At 52% utilization of the logic outside the SRAMs and their halos the top
would be 833.5 x 110.2 um (91,810 um2, a center of 130.8 um); the row of
sixteen SRAMs needs 193.8 um, so the die as built is 899.5 x 110.2 um (99,086
um2), from the floorplan of top run 9.

Run names refer to the table in runs/. The figures come from the commits that
brought their records; `signoff` figures are from its report.json of the run
named.

| target | required | measured | run |
|---|---|---|---|
| decoded bits per cycle | at least 63.9 | 64.0 | bench, workload run (tile run G sign-off) |
| bench runs on RTL and on both netlists | all pass | 12 of 12, gatesim 24 of 24 (tile) | tile run G sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | tile run G sign-off; top coverage run |
| mutants caught | 26 of 30, 14 of 20 in control | tile 29 of 30, 14 of 20; top 29 of 30, 19 of 20 | tile run G sign-off; top mutants run |
| tile setup / hold, all modes, SS and FF | not negative | +3.1 ps / +2.6 ps | tile run G sign-off |
| tile static drop | at most 0.5% | 0.45% VDD, 0.43% VSS | tile run G sign-off |
| tile DRC, LVS, router | clean | 0, pass, 0 | tile run G sign-off |
| tile workload power | no target | 23.6 mW (clock 10.1 mW) | tile run G sign-off |
| tile idle power | at most 15% of workload | 1.05 mW, 4.5% | `make idle-power`, tile run G |
| tile cells, area | plan 26,000 cells | 31,384 after synthesis; cells 5,012 um2 in a core of 8,519 um2 | tile run G |
| tile starting utilization | 52% | 51.96% | `make layout-checks`, tile run G |
| SLVT share | at most 25% a level | tile 0.75% | `make layout-checks`, tile run G |
| hold buffers | under 8% of cell area | tile 2.39% | `make layout-checks`, tile run G |
| window loop | at most 38 cycles | 37 at position 3, both sides | `make window-loop` (RTL) |
| scan shift | every chain shifts | tile: 16 of 16 paths on the routed netlist | `make scan-shift` |
| four-state reset | no control output unknown | 0 unknown at both levels | `make xprop` (RTL) |
| top setup at placement, SS func | WNS no worse than -42 ps | +28.0 ps (global placement +26.7 ps) | top run 9 |
| top setup after the tree and global route, SS | repaired | +3.0 ps and +0.3 ps after repair, hold repaired | top run 9 (flow reports, flow mode) |
| top global route | no overflow | 0 | top run 9 |
| top starting utilization | 52% outside SRAMs and halos | 20.2% (28.8% over the center span) | `make layout-checks`, top run 9; pending |
| SLVT share, top | at most 25% | 5.82% | `make layout-checks` on top run 9's global route |
| hold buffers, top | under 8% of cell area | 7.23% | `make layout-checks` on top run 9's global route |
| top sign-off | PASS | FAIL: 22 passed, 7 failed (setup -55.5 ps, hold -10.4 ps, drop 10.4%) | top run 9 sign-off; signoff/pending |
| top flat timing, skew, idle power | met | -55.5 / -19.0 ps, 179.5 ps, 69.6% | `make flat-timing skew idle-power`, top run 9 |
| top scan shift | every chain shifts | 37 of 37 paths on the routed netlists | `make scan-shift` |

Closed in this pass: scan chains stitched one clock gate at a time, the
tile's clock tree and hold repair, routing, GDS and a full `signoff` run of
the tile (PASS), the tile's abstract and its SS and FF views written one corner
a session, the top's clock tree with the tiles on their own trunk (review P6),
the top's hold buffers and congestion (P7), the tile's grid (P8), the
valid-bit budgets (P4), the project's own scripts with their planted faults,
bench coverage of 100%, and the RTL freeze.

Open: every failed item of the top's sign-off and own checks (signoff/pending); the
top's starting utilization (20.2% against 52%, set by the SRAM row); the
improvement pass after legalization, still off at the top. The own checks of
the tile level all pass. signoff/pending lists every open item with its
figure.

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
| `python3 model/make_cases.py` | regenerates tests/cases from the reference model |
| `python3 model/check_model.py` | the model's self-check |

Each own check has a `-fault` target (`layout-faults`, `scan-shift-fault`,
`xprop-fault`, `window-loop-fault`, `flat-timing-fault`, `skew-fault`,
`idle-power-fault`) that plants a fault and expects the check to fail.
The own checks need Icarus Verilog besides the tools above.

build/ is where every result goes; nothing under it is committed.
