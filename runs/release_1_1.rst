Release 1.1
===========

Release 1.1 is one ``make signoff`` on a clean clone of commit 67e8231, with
an empty build folder, on this machine (15 cores, 48 GB), followed by ``make
handoff`` and ``make layout-pictures`` on the same build. Both levels went
from RTL to GDS and through the ECO stage, ``signoff`` ran in full on each,
and the project's own checks ran on the result. The top's flow is the one of
top run 31 with the ECO stage's clock trims (tile tree record): din registered
at the north edge, one clock tree over the tiles' pins, the channel stage on,
and the ECO stage trimming the routed tree before its setup and slew repair.

Timeline
--------

The run took two working sessions in the same clone. The first ``make
signoff`` started at 21:16 on 26 December and was stopped at the end of that
session, early on 27 December, in the third iteration of the top's detailed
route; the machine ran that route at about two thirds of top run 31's speed. The
second ``make signoff`` started at 01:43 in the same clone and build folder.
Every stage that the first had finished was up to date, so it signed the
tile off again beside the top's flow and started the top's detailed route
afresh from the saved global route. It ended at 07:04 after 5 h 22 min
(19,294 s by its time stamp), so the release's stages took about 7 h 27 min
of the machine's time in all, not counting the stopped route.

=====================================  ===========  ==========================
step                                   threads      time
=====================================  ===========  ==========================
tile to GDS and through the ECO stage  8            1 h 25 min (first run)
tile sign-off, beside the top's flow   8            18 min (second run, 01:43 to 02:01)
top synthesis to global route          6            40 min (first run)
top detailed route, stopped            8            about 2 h from 23:21 (first run)
top detailed route (0 violations)      8            4 h 05 min (second run, 01:43 to 05:48)
top fill, final report, ECO stage      6 and 4      17 min (05:48 to 06:05)
top sign-off                           8            39 min (06:06 to 06:45)
own checks                             --           19 min (06:45 to 07:04)
make handoff, make layout-pictures     2            7 min (06:10 to 06:16), beside
                                                    the top's sign-off
=====================================  ===========  ==========================

Beside the second run the machine ran single-thread timing sessions of the
estimate study (tile tree record) during the route, and CI on a clean clone
during the own checks. The first run shared the machine with scratch
sessions at one thread during the tile's flow and with CI during the route.
Its detailed route ran 1.1 to 1.5 times slower per iteration than top run
31's; the first iteration was the slowest, while the tile's sign-off ran
beside it.

Reproduction
------------

The tile's ECO database, final netlist and routed database came out bit for
bit like those of the build on which top run 31 was made (tile run H2's ECO
variant). At the top, the global route's log matches top run 31's line for
line but for the build folder's name, and the detailed route's violation
counts matched top run 31's iteration by iteration (36,854 after the first,
0 after the fifteenth), with the same 605,403 vias.
The ECO stage made the same 184 Vt swaps as top run 31's ECO with its clock
trims, and the top's final netlist is bit for bit that of top run 31 after
the trims.

Summary lines
-------------

::

    SIGNOFF PASS sdfec_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
    SIGNOFF OPEN sdfec_top (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults
    pass power-sources-check: pass power-sources-check sdfec_top: signoff/sdfec_top.power.toml matches its floorplan
    pass scan-shift: scan-shift: tile 8 chains of 594 to 595 flops, 4801 scan enable pins, top 21 chains of
      40 to 2380 flops, 6910 scan enable pins; 37 of 37 paths shift exactly their counted length and polarity: PASS
    pass xprop: xprop: sdfec_top 1023 clk and 84 apb_pclk samples after reset, 0 unknown; sdfec_tile 139 clk
      samples after reset, 42 with a qualifier, 0 unknown: PASS
    pass window-loop: window-loop: 2073 decodes of 2073 launched, longest 37 cycles (limit 38), 0 errors: PASS
    pass lane-monitors: pass lane-monitors: 12 tests, 8 tiles
    FAIL layout-checks, log in build/signoff/logs/layout-checks.log
    pass flat-timing: PASS flat timing
    pass skew: PASS flat skew
    pass idle-power: PASS idle power of the block: 13.192 mW idle against 229.715 mW at full load, 5.7%
      (limit 15%), top's own cells 5.115 of 40.659 mW and 8 tiles 8.078 of 189.056 mW, SRAMs left out
    own checks failed: layout-checks
    PASS handoff: 23 checks on the views of sdfec_tile and sdfec_top

The layout checks fail on the top's starting utilization (25.31% against
52%) and aspect (6.58:1 against 5.5 to 6.5), both in signoff/pending with the
die area, and make signoff therefore exits with status 2. The top's only
open sign-off check is the die-area goal (101,903 against 92,500 um2). Every
other layout check passes: hold buffers 7.17% of the top's cell area, SLVT
share 4.52%, all 8,308 channel nets straight on their pins' tracks with no
cell, no wire over a tile but its pin landings, and clock-pin slew. Flat
timing gives +5.3 ps setup at func SS and +3.1 ps hold at func FF, and skew
across the hierarchy is 95.0 ps at SS and 84.1 ps at FF. Long lines above
are wrapped.

Figures
-------

Both levels from their sign-off reports (``build/signoff/LEVEL/report.json``
of the release's build). Slack is the worst of the register and port paths
of each mode, TNS is 0 wherever the worst slack is positive, and every figure
below is positive.

==========================  =======================  =======================
figure                      sdfec_tile               sdfec_top
==========================  =======================  =======================
func setup, SS / FF         +26.5 / +109.9 ps        +2.5 / +195.0 ps
shift setup, SS / FF        +9,193 / +9,277 ps       +1,464 / +1,702 ps
TNS, every mode and corner  0                        0
func hold, SS / FF          +20.5 / +0.6 ps          +23.7 / +4.8 ps
shift hold, SS / FF         +20.5 / +0.6 ps          +23.7 / +4.8 ps
port skew, SS / FF          23.7 / 20.4 ps           23.9 / 23.6 ps
clock-pin slew at TT        27.2 ps                  55.1 ps
slew pins over 0.32 ns      0 (worst 0.277 ns)       0 (worst 0.311 ns)
router, DRC, LVS            0, 0, pass               0, 0, pass
static drop, VDD / VSS      0.43% / 0.44%            2.11% / 1.90%
workload power at TT        23.63 mW                 335.6 mW
die                         73.548 x 119.880 um      818.694 x 124.470 um
==========================  =======================  =======================

The top's worst setup path at func SS runs from din_llr[225] into its input
register (+2.5 ps against the port's budget), and its worst hold at FF from
the write map's hold register into bank 15's write data (+4.8 ps). The
tile's hold figure at FF is an output path (lane 1's read data at
outer_rd_data[85]); its registers keep +7.9 ps.

Before and after
----------------

The top against release 1.0 and against the clean-clone run of 44b7258 (the
trunk of top run 27 before the din input registers), whose figures are those
of its summary and are not recorded elsewhere in runs/. The tile is the same
in all three.

==============================  =================  =================  =================
top                             release 1.0        44b7258            release 1.1
==============================  =================  =================  =================
sign-off verdict                FAIL, 24 passed    FAIL, 24 passed    OPEN, 28 passed
setup, func SS                  +9.6 ps            -54.6 ps           +2.5 ps
hold, func and shift FF         -13.0 ps           -13.7 ps           +4.8 ps
port skew at SS                 43.6 ps            49.6 ps            23.9 ps
slew pins over 0.32 ns          0                  16 SS, 27 FF       0
static drop VDD / VSS           3.08% / 2.71%      3.05% / 2.71%      2.11% / 1.90%
skew across the hierarchy       124.8 / 114.7 ps   88.1 / 75.8 ps     95.0 / 84.1 ps
flat timing, setup / hold       -12.0 / -15.7 ps   -67.3 / -9.5 ps    +5.3 / +3.1 ps
channel nets off their track    1,426 of 8,308     1,436 of 8,308     0 of 8,308
hold buffers                    9.23%              7.90%              7.17%
idle, top's cells / block       14.7% / 6.1%       14.7% / 6.1%       12.6% / 5.7%
din latency at full rate        511 cycles         511 cycles         513 cycles
die, aspect, utilization        101,903 um2,       101,903 um2,       101,903 um2,
                                6.58:1, 24.79%     6.58:1, 24.79%     6.58:1, 25.31%
==============================  =================  =================  =================

The drop of release 1.0 and of 44b7258 loaded each SRAM with 3 mW more than
its own view's 6.6 mW; release 1.1 loads the view's power alone, as the
locked limits now count it, so the drop columns are not comparable one for
one. The gaps between the SRAM columns, where release 1.0 dropped most, now
carry the grid straps that the regular pitch missed.

.. image:: pictures/sdfec_top_final.png

The picture was written by flow/common/layout_image.tcl, as ``make
layout-pictures`` runs it, from the release's top after the ECO stage.

Not run or not checked: the lock check, in a clone that has no locked limits
beside it (``signoff lock`` on the project passes); the window loop on a
netlist; the hand-off Liberty against the tile's own sign-off timing, which
the read-back does not measure. The release's own checks ran beside CI,
which shares no file with the release's build.
