Release 1.0
===========

Release 1.0 is one ``make signoff`` on a clean clone of commit 9a65481, with
an empty build folder, on this machine (15 cores, 48 GB), followed by ``make
handoff`` and ``make layout-pictures`` on the same build. Both levels went
from RTL to GDS and through the ECO stage, ``signoff`` ran in full on each,
and the project's own checks ran on the result. The top's flow is the one of
top run 24 (pads behind the gates, clock leaves beside their sinks, hold fix
after global route), which had been judged at global route only, so this is
its first detailed route.

Timeline
--------

The run started at 08:27 and make signoff's last own check ended at
14:46, 6 h 19 min in all. Other work shared the machine during the tile's flow and the top's
detailed route (three studies at 2 to 3 threads each, one flow run at 4 and
then 6 threads), which made the route slower than top run 22's.

=====================================  ===========  ==========================
step                                   threads      time
=====================================  ===========  ==========================
tile to GDS and through the ECO stage  8            1 h 05 min
tile sign-off                          8            13 min
top synthesis to global route          6            32 min
top detailed route (0 violations)      8            2 h 51 min, 28.7 GB peak
top final report, GDS and ECO stage    4            11 min
tile sign-off again                    8            9 min (see below)
top sign-off                           8            35 min
own checks                             --           43 min
make handoff, beside the top sign-off  2            6 min
=====================================  ===========  ==========================

make signoff-top depended on the phony signoff-tile target, so the tile was
signed off a second time before the top; that target now runs the tile's
sign-off only when its report is missing.

Summary lines
-------------

::

    SIGNOFF PASS sdfec_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF FAIL sdfec_top (not signed off): 24 passed; failed: electrical, record;
        open: ir, slack, clocks, goals; not applicable: frozen, antenna, rebuilt, faults
    FAIL power-sources-check (no build/checks folder in a clean clone)
    pass scan-shift, xprop, window-loop, lane-monitors (12 tests, 8 tiles)
    FAIL layout-checks (top utilization 24.79%, aspect 6.58:1, hold buffers 9.23%,
        channel nets 1,426 off track)
    FAIL flat-timing (func SS setup -12.0 ps, func FF hold -15.7 ps, shift FF hold -1.4 ps)
    FAIL skew (124.8 ps at SS, 114.7 ps at FF)
    pass idle-power (block 6.1%, top's own cells 14.7%, tile 4.3%)
    PASS handoff: 23 checks on the views of sdfec_tile and sdfec_top

The tile's figures equal those of the ECO variant of tile run H2 in every
field of its report, so the tile's flow repeats exactly at 8 threads. At the
top, two failures are bookkeeping, not the design: electrical passed, and
failed only because signoff/pending still held a row for it, and the record
check compared the new slack with top run 21e's figures in runs/signoff.csv.
Both are corrected (the row removed, the figures recorded with ``signoff run
--only timing --record``). The power-sources check failed because it wrote
its log into build/checks before any step had made that folder, which only a
clean clone shows; with the folder made, it passed on the same build (both
levels' committed sources match their floorplans), and the Makefile now
makes the folder first.

The top's misses:

============  ==============================================================
check         release 1.0
============  ==============================================================
slack         hold func and shift FF -13.0 ps, 23 endpoints, din_llr[190]
              to u_feeder.hold[188] the worst (setup met: +9.6 ps at SS)
clocks        port skew 43.6 ps at SS against 41.65 ps, 2 of 742 port
              registers over (u_window.bank_read_enable[12])
ir            3.08% VDD in a gap between SRAM columns, 2.71% VSS at
              u_window.gen_bank[4], against 2.5%
goals         die 101,903 um2 against 92,500 um2
============  ==============================================================

Before and after
----------------

Top run 21e is top run 21's routed database through the ECO stage again,
with a full sign-off; top run 22 is top run 21's tree with the hold fix,
signed off without the RTL-level groups; top run 24 is the flow of this
release, judged at global route only.

========================  ==================  ==================  ===========  ==================
figure                    top run 21e         top run 22          top run 24   release 1.0
                                                                  (global
                                                                  route)
========================  ==================  ==================  ===========  ==================
sign-off                  FAIL, 23 pass       20 of the groups    --           FAIL, 24 pass
                                              run pass
setup func SS             -8.3 ps             -5.4 ps             +8.7 ps      +9.6 ps
hold func FF              -29.8 ps, din_llr   -13.2 ps, lanes     met          -13.0 ps, din_llr
                                              into u_tile_w0                   into the feeder
hold func TT              -18.7 ps            met                 --           +3.8 ps
port skew SS              56.4 ps             55.5 ps             --           43.6 ps
clock-pin slew TT         86.9 ps, 15 pins    88.4 ps, 9 pins     --           52.6 ps, passes
slew pins                 12, 0.328 ns        19, 0.353 ns        --           0 (passes)
drop VDD / VSS            3.06% / 2.71%       the same            --           3.08% / 2.71%
DRC, LVS, router          0, pass, 0          0, pass, 0          --           0, pass, 0
detailed route            2 h 58 min          2 h 26 min          --           2 h 51 min
hold buffers              9.55%               9.73%               9.23%        9.23%
channel nets off track    1,411               1,415               --           1,426
flat timing SS / FF       -49.9 / -22.7 ps    -45.7 / -23.9 ps    --           -12.0 / -15.7 ps
skew SS / FF              124.4 / 112.4 ps    123.5 / 111.4 ps    --           124.8 / 114.7 ps
idle, top's own cells     21.0%               --                  --           14.7%, passes
========================  ==================  ==================  ===========  ==================

What the release shows: the leaves beside their sinks cured the clock-pin
slew at TT and with it most of the port skew; the ECO stage's slew swaps left
no slew pin; setup is met after the ECO stage (105 Vt swaps, -3.7 ps by the
flow's extraction, +9.6 ps at sign-off). What stays open is the hold of 9 to
23 din endpoints into the feeder whose setup cannot pay for a buffer, two
port registers, the drop in the gaps between SRAM columns, and the outline.

.. image:: pictures/sdfec_top_release_1_0.png

The picture was written by flow/common/layout_image.tcl, as ``make
layout-pictures`` runs it, from the release's top after the ECO stage.

Not run or not checked: the flow after release 1.0 (top runs 25 and 27,
whose trunk counts the tiles' registers) is judged at global route only and
was not routed.
