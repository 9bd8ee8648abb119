# Hollyhock-SDFEC

Hollyhock-SDFEC is the soft-decision zipper FEC decoder for one 76.8 Gb/s slice
of an 800G coherent DSP, built in ASAP7 at 1.2 GHz (833 ps). It takes 64 4-bit
channel LLRs per cycle, decodes every row of the zipper code twice with
extended BCH(256,239) component codes in eight hardened Chase decoder tiles,
and sends 64 hard decisions per cycle. The top holds the window of 16 two-port
SRAMs, the feeder, the scheduler, the output stage and the APB registers, with
four tiles to the east and four mirrored tiles to the west.

![the strip after global route: four mirrored tiles west, the center with its row of sixteen SRAMs, four tiles east](runs/pictures/sdfec_top_grt.png)

The design is described in doc/specification.rst (the plan), doc/interface.rst
(ports and registers) and doc/design_review.rst (the review table). runs/ holds
the run table and the records of each run that decided something.

## Status

The full-size design (8 tiles, 16 SRAMs, every unit) exists as RTL, passes all
twelve testbench runs against the reference model, and has been placed at both
levels at 833 ps. It is not signed off: no level has been routed, and the
first pass to GDS and the full `signoff` runs are the next step.

The RTL and cases have not changed since commit f5776be, on which
the bench, mutants and tile run E were run; top run 3 used the flow scripts of the
commit that brought its record. Run names refer to the table in runs/.

| target | required | measured | run |
|---|---|---|---|
| decoded bits per cycle | at least 63.9 | 64.0 | `signoff run signoff/sdfec_top.toml --only bench`, workload run |
| bench runs on RTL | all pass | 12 of 12 | same run |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `--only mutants` at the top |
| tile cells (plan 26,000) | nearest count over 8 to 32 patterns | 31,384 at 8 patterns (29,376 without buffers) | tile synthesis, run E |
| tile setup at placement, SS func | WNS no worse than -42 ps | +10.9 ps (global placement +4.2 ps) | tile run E |
| top setup at placement, SS func | WNS no worse than -42 ps | +49.5 ps (global placement +46.8 ps) | top run 3 |
| tile global route | no overflow | 0 | tile run E |
| top global route | no overflow | 0 after 12 iterations (first floorplan: H 14,537, V 3,153) | top runs 3 and 1 |
| window loop | at most 38 cycles | 37 by construction (P = 13) | not yet measured in simulation |
| SLVT share | at most 25% | 0.3% tile (run D), 7.5% top synthesis | placement reports |

Closed: the plan and interface specification, the review table with its
tests, the reference model and cases, the RTL of both levels, the testbench,
mutants, both levels through placement at 833 ps, the tile's first global
route, and the redesign of the center after the top's first global route,
which now routes globally with no overflow.

Open: setup after the clock tree and global route (tile -80 ps, top -445 ps,
no repair after the tree yet); hold repair and
the port budgets of the tile's valid bits after the clock tree; scan shift
simulation; routing, GDS and every sign-off group after placement; the
project's own sign-off scripts (flat timing, skew, window loop from
simulation, idle power, hold-buffer share); coverage.

## Building

The project needs the machine's tools: the `signoff` command (the project's
sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (asap7
platform), Yosys with read_slang, Verilator and Python 3 with NumPy.

| command | what it does |
|---|---|
| `make ci` | the test command: function checks (lock, design, bench, mutants) of both levels, the tile through global placement with its placed-design check, early sign-off of both levels, the floorplan check |
| `make tile-place`, `make tile-grt` | the tile through placement, or through its clock tree and global route |
| `make top-place`, `make top-grt` | the top through placement or global route, on views written from the placed tile |
| `python3 model/make_cases.py` | regenerates tests/cases from the reference model |
| `python3 model/check_model.py` | the model's self-check |

build/ is where every result goes; nothing under it is committed.
