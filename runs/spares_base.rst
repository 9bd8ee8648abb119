Spare cells: the first base runs
================================

The base of release 1.2 is release 1.1's RTL with spare groups in both levels
(Hollyhock-SDFEC integration notes, Spare cells), and from base run B3 on
with the mends described there. We built it three times on 27 December 2026.
Base run B1 ran in a clean clone of 498f54d with later fixes pulled in as
they were found, and the tile of base run B2 in a clean clone of 294ed12,
which holds every fix. Both ran beside other work on the machine (a load of
10 to 22 on 15 cores), so their run times are upper bounds.

Base run B1
-----------

The tile went through its flow at 14 threads. Its global route met setup by
+10.1 ps, against +10.0 ps in release 1.1, with 36,986 cells (384 of them
spares). The detailed route took 51 min 12 s to 0 violations and 367,418 vias
(release 1.1: 52 min 36 s at 8 threads, 365,109 vias). Under that load the
router kept 8.3 cores busy on average, so the extra threads gained little.

The tile's sign-off then found four faults of the first spare script, each
fixed in flow/common/spares.tcl or the floorplan checks before base run B2:

- global_connect skips dont_touch cells, so the supply pins of 320 spare
  gates were on no net (640 pins, the grid check). The script now joins them
  at insertion.
- The flops' clock pins are CLOCK pins, which the script did not tie (64
  pins, found by the spare-cell check). They are now on the tie net too.
- The tie cell and its net were both named spare_gNN_tie. A netlist with a
  net and a cell of one name cannot be read, so every netlist check stopped.
  The net is now spare_gNN_low.
- The floorplan checks counted the spare flops as flops missing from the
  chains (4,757 of 4,821 stitched). They now count unused spare flops apart.

To keep the top going we joined the supply pins and tied the clock pins of
base run B1's routed tile by a scratch script, in place. The supply pins are
joined by the rails, but the clock ties then had no wires, and sign-off read
32 open nets. A reroute of those 32 nets on the routed tile was stopped after
30 minutes, with 449 violations still in its second iteration. Base run B1's
tile is therefore not signed off, and its views served the top only.

The top placed as release 1.1 did (setup +16.2 ps after detailed placement),
with 36 spare groups. Its global route had no overflow, and setup after repair
was -1.7 ps against +2.4 ps in release 1.1, with hold met by +6.9 ps and 121
hold buffers kept by the hold fix. Its detailed route at 14 threads finished
the first iteration in 37 min 48 s with 40,486 violations (release 1.1: 48 min
03 s at 8 threads, 36,854). We stopped it there. Its spare nets had the name
clash above, and its end, about 14:10 at that pace, lay past the time we had
for the run.

Base run B2
-----------

The tile of base run B2 ran the whole flow in a clean clone with the fixed
script, from 11:42 to 13:00. Its global route met setup by +10.3 ps, its
detailed route took 43 min 58 s at 14 threads to 0 violations (10.4 cores
busy on average), and the ECO stage made 87 Vt swaps. The spare-cell check
passes on its final database: 32 groups, 384 cells, 1.04% of 36,957 cells
and 1.02% of the cell area, every one of 32,266 placeable points within
12.31 um of a group.

==========================  ===============  ===============  ===============
figure                      release 1.1      base run B1      base run B2
                            tile             tile             tile
==========================  ===============  ===============  ===============
spare groups, cells         none             32, 384          32, 384
setup after global route    +10.0 ps         +10.1 ps         +10.3 ps
detailed route              52 min 36 s      51 min 12 s      43 min 58 s
                            at 8 threads     at 14 threads    at 14 threads
router violations, vias     0, 365,109       0, 367,418       0, 367,425
ECO Vt swaps                144              62               87
farthest placeable point    --               12.31 um         12.31 um
from a spare group
==========================  ===============  ===============  ===============

Its sign-off (``make signoff-tile`` in that clone, 13:00 to 13:25) passed 27
checks and failed only the record check, on workload power: 24.271 mW against
23.623 mW recorded, 2.7% up with the spares and the other swaps. We recorded
the new figure (``signoff run --only power,record --record``, runs/signoff.csv),
so the tile's next sign-off compares with it. Setup is met by +29.8 ps and
hold by +4.8 ps (release 1.1: +26.5 and +0.6 ps).

Base run B3
-----------

Base run B3 is the base as it stands after three mends: the APB side's
synchronizers of the core's reset, ready and flushing without an APB reset,
the scheduler's last row taken from the stream being flushed, and the scan
enable timed in shift mode at both levels (Hollyhock-SDFEC integration notes,
Port budgets). It ran on a fresh machine in a clean clone of 0cbea2e, pulled
to later commits between stages that do not read them, from 21:50 on 27
December 2026, beside a testbench run and a metal-change trial.

The tile's RTL and flow settings did not change, and its layout is that of
base run B2 figure for figure: +10.3 ps after global route, 0 router
violations and 367,425 vias, 87 Vt swaps. Its detailed route took 58 min 47 s
under the load (11.2 cores busy). Its views now carry the scan enable's
arcs: 1,288 to 1,352 ps from ``inner_scan_en`` to ``outer_scan_en`` and a
setup of 2,632 ps at SS.

Its first sign-off passed 27 checks and failed the record on two figures that
the shift mode's new paths move: 1 exception against 2 recorded (the shift
mode's case analysis is gone) and 25,944 timed endpoints against 21,142. We
recorded them (``signoff run --only timing,record --record``) and signed the
tile off again: SIGNOFF PASS, 28 checks, setup +29.8 ps and hold +4.8 ps. In
shift mode the enable meets setup by 6.73 ns and hold by 37.1 ps at SS (7.96
ns and 16.3 ps at FF), worst at the clock gates' and the lanes' SE pins. The
tile's layout checks pass, the spare-cell check with every placeable point
within 12.31 um of a group.

The top placed with +54.5 ps after detailed placement and +19.8 ps after the
clock tree. Its global route had no overflow. The repair after it started
from -114 ps on the router's estimate with 1,015 endpoints under its 20 ps
margin, swapped 1,210 cells to a faster Vt and kept 110 hold buffers. Timed
on placement parasitics, the stage's database meets setup by +0.1 ps and hold
by +12.9 ps at SS in func. Its scan enable in shift, with the scan data's
2,000 ps outside, missed setup by 707 ps at the last east tile. The enable
now has 1,000 ps outside, which meets setup by 293 ps on the same estimate.

The top's detailed route at 14 threads took 81 min for its first iteration
(00:30 to 01:51, beside a CI run and a Liberty comparison), against 37 min
48 s for base run B1's, and started the second with 40,417 violations. We
stopped it at 02:09, since the release's top is now laid out from rtl/ with
the counter change (top run 33), so this base is not needed for the build.

On the global-route database of base run B3, the metal-only change of the
counter reads (a draft stage, kept outside the build in eco/metal_eco.mk and
the metal_eco scripts of flow/) found 36 changed points and a patch of 7 spare
gates and 1 spare flop with 5 loads moved, which ABC proves equal to the new
RTL's synthesis at all 23,976 points. The spare flop joins the APB chain after
``send_scale_second[1]``. With a reach of 2 um the same patch stops: "no free
spare NAND2x1_ASAP7_75t_R within 2 um of (348.4, 6.8) um, the nearest is 11.2
um away".

Top run 33
----------

Top run 33 is the top of release 1.2 laid out from rtl/, with the counter
change and the three mends, on the views of base run B3's tile, in the same
clone from 02:09. Its first detailed placement stopped (DPL-0033): the band
rows are cut at the center span's edges after global placement, and the
westmost din register stood across the cut (``u_input.beat_llr[135]`` at
311.904 um against the span's 312.444 um). In base run B3 the pins fell so
that no register crossed it. The register placement now keeps 20 sites
inside the span, and the top went on from global placement at 02:27: +67.7
ps after detailed placement and +4.4 ps after the clock tree's repair.

Top runs 34 and 35
------------------

Top run 34 is the release's make signoff on a clean clone of 054bbb7 with an
empty build folder, started at 03:21 on 28 December 2026. The tile's flow
(03:21 to 05:00, detailed route 52 min 59 s at 14 threads) repeated tile B3:
367,425 vias, 87 Vt swaps, and a sign-off of SIGNOFF PASS, 28 checks, with
the same setup (+29.8 ps), hold (+4.8 ps), timed endpoints and power as tile
B3's record. The top's detailed placement gave +67.7 ps and the clock tree
+4.4 ps, as top run 33.

Its global route (53 min 48 s) ended without overflow but with the timing not
met: the repair after it stopped at -23.0 ps of setup with 527 endpoints
inside its 20 ps margin, and the hold fix after it left 24 endpoints under 0
ps, worst -24.1 ps at bank 12's ``wdata_in[62]``, since each round took out
again the 80 buffers that broke setup. All 24 are SRAM write ports. The
clock-branch log gives the cause: 12 of the 16 SRAM clock buffers stayed 28 to
40 ps after the branch target (576.1 to 588.0 ps against 547.9 ps at SS). Each
is a sibling of its nearest leaf buffer and stands at its SRAM's clock pins,
up to 68 um from that leaf. A write port has 50 ps of hold in the SRAM's view,
so registers on earlier branches, such as the lanes' capture registers, reach
it with a hold miss. In a scratch session on the global-route database (guides
read back, parasitics not the flow's own estimate), lane 1's ``capture_q[62]``
into bank 12's ``wdata_in[62]`` missed hold by 13.5 ps at FF, with the SRAM
clocked 85 ps after the register. The hold buffers that the repair put into
the write-data cones also lie on the write-select paths from
``u_window.u_write_final``, which share the same multiplexers, and those paths
set the setup figure. We stopped the detailed route at 06:45, four minutes
into its first iteration, since the timing was not nearly met.

Top run 35 is top run 34's placement, in the same clone, with the clock
branches changed (flow/sdfec_top/gate_balance.tcl, commit c36294d): a late
SRAM buffer is moved from its leaf's input net to the net above the leaf's
parent buffer. The clock tree stage (06:48 to 07:01) raised the 12 late
buffers; the other 4 SRAMs then stood 14 to 18 ps after the target (562.4 to
566.0 ps), and the group means spread from 528.1 to 577.6 ps (588.0 in run
34). Before its repair the tree missed setup by 121.7 ps with a TNS of
-1,318.8 ps (run 34: -99.9 and -2,505.7 ps); after it, +11.2 ps. The global
route (07:01 to 07:39, 37 min 34 s) had no overflow; its repair ended at +2.8
ps of setup with 141 endpoints inside the margin, its hold repair at +1.7 ps,
and the hold fix kept 83 buffers and left no endpoint under 0 ps. That is the
state in which release 1.1's top was routed (top run 31: -0.4 ps, +6.3 ps).
Its detailed route started at 07:41 at 14 threads, beside a CI run; its first
iteration took 46 min 11 s (13.3 cores busy) and left 51,454 violations (top
run 31: 36,854; base run B3's top: 40,417). We stopped the route at 08:49 in
its second iteration, since route, ECO stage and sign-off would have ended
after the session.

A second make signoff in the same clone, updated to commit 3ca22f4, started
at 09:29 on 28 December. Every stage up to the top's global route was up to
date (no file that changed since 054bbb7 is an input of those stages), so it
signed the tile off again beside the top (SIGNOFF PASS, 28 checks, setup
+29.8 ps, hold +4.8 ps, 24.271 mW, as before) and started the top's detailed
route afresh from top run 35's global route, at 14 threads. Its iterations,
violations left after each and elapsed time:

=========  ==========  ===========
iteration  violations  elapsed
=========  ==========  ===========
0          51,454      54 min 33 s
1          13,054      1 h 10 min
2          9,356       58 min 14 s
3          3,809       35 min 38 s
4          2,343       26 min 23 s
5          1,730       17 min 09 s
6          1,329       11 min 22 s
7          1,107       13 min 53 s
8          961         13 min 36 s
9          729         15 min 27 s
=========  ==========  ===========

The first ten iterations took 5 h 17 min. Top run 31's second route, at 8
threads, had 36,854, 7,435 and 5,319 violations after its first three
iterations, 1,502 after the fourth, 416 after the ninth and 0 after its
fifteenth, in 3 h 35 min in all (tile tree record).
For the first half hour a Verilator build of the bench ran beside it at two
threads, and CI ran beside its last iterations. The route was still in its
eleventh iteration when the session's landing time came, and it was stopped
there, so top run 35 has no routed database and was not
signed off.

The top's detailed route now runs in two parts, each saving its database
(flow/sdfec_top/top.mk, commit ae4f597): the flow's own step stops after its
iteration 7 and writes 5_2_route_first.odb with its violations, and
flow/sdfec_top/route_resume.tcl reads that database and lets the router go on
to 5_2_route.odb. The router reads the wires of the first part as the nets'
routing; its first three passes of the second part rip up no routed net, and
its repair passes reroute the nets that its check marks. On the flow's gcd
example (a scratch folder, one thread) the first part stopped after iteration
0 with 63 violations; the second read 49, kept them through its first three
passes and had 0 after its fourth.

The first part ran in the same clone at ae4f597 from 16:06 on 28 December, at
14 threads, from top run 35's global route, with nothing else on the machine
until CI started at 18:24. Its iterations, violations left after each and
elapsed time:

=========  ==========  ===========
iteration  violations  elapsed
=========  ==========  ===========
0          51,454      49 min 34 s
1          13,054      1 h 20 min
2          9,356       1 h 06 min
3          3,809       33 min 24 s
4          2,343       21 min 29 s
5          1,730       14 min 55 s
6          1,329       12 min 13 s
7          1,107       12 min 04 s
=========  ==========  ===========

The counts repeat the earlier two attempts' iteration by iteration. The
router took 4 h 51 min 20 s (56 h 49 min of CPU time, 11.7 threads busy on
average, 27.8 GB peak), and the step wrote 5_2_route_first.odb at 21:01 after
4 h 56 min in all, with 1,107 violations in its report and no antenna
violation. Read back in a scratch session, every signal net of that database
has a wire. CI ran beside iterations 1 and 2 (18:24 to 19:00), which took 10
and 9 minutes longer than in the second attempt. The second part could not end before the session's landing time, so it
ran from 21:07 as a probe only and was stopped at 21:45, after its first
pass. That pass, in which the router rips up no routed net, took 31 min 44 s
and counted 2,315 violations, against the 1,107 that the first part saved:
434 of them are M1 metal spacing (152 after the first part's iteration 0) and
802 M2 metal spacing. Whether the second part comes back to the first part's
count, and how long its two further passes of that kind take, is not known;
two such passes would add about an hour to the second part.

The second part ran in the same clone, updated to ce7fbec, in a ``make
signoff`` from 22:24 on 28 December, at 14 threads. That make signed the tile
off again beside it (22:24 to 22:53: SIGNOFF PASS, 28 checks, with the same
figures). The first passes repeated the probe's: 2,315 violations after each
of the first three, which took 39 min 35 s, 30 min 39 s and 14 min 14 s.
Then:

=========  ==========  ===========
iteration  violations  elapsed
=========  ==========  ===========
3          1,081       17 min 51 s
4          900         10 min 49 s
5          783         8 min 28 s
6          743         7 min 04 s
7          696         8 min 25 s
8          664         8 min 46 s
9          580         6 min 44 s
10         518         6 min 50 s
11         47          10 min 08 s
12         26          14 min 35 s
15         21          --
20         6           --
25         5           --
30         4           --
33 to 45   1           --
=========  ==========  ===========

After iteration 10, 413 of the 518 violations lay in the closed channel
between tile w0 and the center (x 308.39 to 308.93 um), none in the east
one: 159 M5 and 131 M3 shorts with the channel's obstruction, 42 V5 and 29
V3 cut spacings and 36 M4 and M5 spacings, on 231 nets from the center to
w0 (113 of them write-back data, 87 the outputs of the lanes' data registers). Each of these nets
changes track inside the channel rather than in the center. On the M6 track
at y 30.992 um, for example, the VSS via stacks at x 316.15 um leave the net
3.7 um of the center before the first blockage. The 10 um of the center
beside the west channel (x 312.4 to 322 um) hold 506 hold buffers, at 25 to
37% cell area; the 4 um beside the east channel hold 128, at 10%. Iteration 11
cleared all of them but 47 violations. From iteration 33 on, one violation was
left, an M3 spacing between net ``_16543_`` and a VDD via at (408.871,
36.736) um. The router's stubborn-tile passes, which came every three or four
iterations from iteration 16 and took 2 to 22 minutes each, did not clear
it; iteration 43's took 22 minutes and iteration 53's more than 35. The
second part writes its database only after its last iteration
(TOP_ROUTE_RESUME_END, then 64), so when we stopped it at 04:23 on 29
December, in iteration 53, at the session's landing time, it had written
none. The second part now ends after iteration 34.

The ECO stage now starts with a route repair (flow/sdfec_top/route_repair.tcl,
commit d1c1e18): it reads the router's last report, removes the wires of
every signal net named in a violation and lets the router route them again,
keeping every other wire, and stops if a violation names only supply, fixed
or do-not-touch nets or if any violation is left. On the flow's gcd example
(scratch folder, one thread) three nets named in a planted report were routed
again to 0 violations after the fourth iteration, and a report naming only
VDD and VSS stopped it (FLW-0874).

Top runs 36 and 37
------------------

The second part and the route repair now run the router a pass at a time
(flow/sdfec_top/route_steps.tcl, commit b98c6f5). The second part starts with
one incremental pass that keeps every routed net and rebuilds the check's
markers, then runs up to 9 repair passes (TOP_ROUTE_RESUME_PASSES); the route
repair runs up to 21 (TOP_ROUTE_REPAIR_PASSES). The repair passes go in
rounds of seven tile offsets (0 to -6) with costs that rise from round to
round, and each pass writes its violation count (FLW-0880). On a four-lane
case of the flow's gcd example (scratch folder, two threads) the second part
went from 218 violations to 17 and 0, and the route repair cleared 254
planted violations on 123 nets. At a fixed thread count the passes repeat
exactly. The first part again ends after its iteration 7 (commit cd3838c).

The machine was replaced before 29 December, and the new one ran the flow
about twice as fast. Top run 36 was a clean clone of cd3838c with an empty
build folder on 29 December: the tile came out as tile B3 (detailed route 24
min 42 s at 14 threads, 367,425 vias, 87 Vt swaps) and signed off with the
same figures, and the top reached global route as top run 35 (+2.8 ps of
setup after repair, hold +1.7 ps, 83 hold-fix buffers, no overflow). Its
route's first part started at 10:48 and ended with that session, so top
run 36 has no routed database.

The machine was replaced again before 30 December. Top run 37 is ``make
top-grt`` on a clean clone of cd3838c with an empty build folder, from 01:24
on 30 December at 14 threads for the tile and 6 for the top, then the top's
detailed route in the same clone. The tile's detailed route took 24 min 30 s
(367,425 vias, 0 violations), its ECO stage made 87 Vt swaps, and its
sign-off (6 jobs, beside the top's global route, 02:24 to 02:44) gave SIGNOFF
PASS sdfec_tile, 28 checks, setup +29.8 ps, hold +4.8 ps, 25,944 timed
endpoints, 24.271 mW, as tile B3. The top's global route took 21 min 30 s,
with no overflow; its repair ended at +2.849 ps and its hold repair at +1.673
ps, and the hold fix kept 83 buffers with no endpoint under 0 ps, as in top
run 35. The route's first part started at 02:44 at 14 threads and wrote
5_2_route_first.odb at 04:29 (1 h 45 min 25 s; 11.8 threads busy on average,
27.8 GB peak), with the same counts as before:

=========  ==========  ===========
iteration  violations  elapsed
=========  ==========  ===========
0          51,454      20 min 44 s
1          13,054      28 min 19 s
2          9,356       20 min 48 s
3          3,809       11 min 42 s
4          2,343       7 min 46 s
5          1,730       5 min 21 s
6          1,329       4 min 34 s
7          1,107       4 min 05 s
=========  ==========  ===========

The second part (route_resume.tcl in step mode) started at 04:29. Its
incremental pass took 802 s and counted 2,315 violations, the count of the
router's own first passes on this database. Its nine repair passes:

====  ==========  =======
pass  violations  elapsed
====  ==========  =======
0     1,093       1,142 s
1     906         292 s
2     842         298 s
3     758         236 s
4     719         260 s
5     648         199 s
6     592         182 s
7     517         181 s
8     493         223 s
====  ==========  =======

It wrote 5_2_route.odb at 05:34 with 493 violations, 399 of them in the
closed channel between tile w0 and the center (x 305 to 310 um) as in top
run 35, and 80 near x 405 to 425 um at the SRAMs of banks 2 and 3: 321
shorts, 72 cut spacings, 67 metal spacings and 33 end-of-line rules, on
308 nets. The router's own loop had 518 after its iteration 10 and 47 after
its iteration 11; these nine passes, in the first two cost rounds, did not
come down that far. The route repair of the ECO stage took the 306 signal
nets named in them from 05:39; after their wires were removed, its
incremental pass counted 2,989 violations (1,025 s). Its repair passes:

====  ==========  =======
pass  violations  elapsed
====  ==========  =======
0     1,500       1,479 s
1     1,033       402 s
2     867         271 s
3     808         257 s
4     689         251 s
5     652         235 s
6     623         187 s
7     564         207 s
8     528         161 s
9     497         168 s
10    478         148 s
11    458         118 s
12    450         101 s
13    437         143 s
14    393         113 s
15    376         95 s
16    370         89 s
17    365         82 s
18    361         74 s
19    360         68 s
20    356         76 s
====  ==========  =======

The route repair stopped at 07:19 with 356 violations (FLW-0878), 348 of
them in the closed channel west of the center (x 305 to 310 um) and 8
elsewhere: 243 shorts, 70 cut spacings, 33 metal spacings and 10 end-of-line
rules. The ECO stage therefore failed as it is written to, and the top's
sign-off, the own checks and the hand-off did not run on top run 37. A clean build now
takes about 4 h 15 min to the end of the route's second part on this
machine (01:24 to 05:34), and the route repair took more than 1 h 25 min,
so the flow from an empty build does not reach the top's sign-off within
one session unless the route comes out cleaner. The closed west channel
is where the violations stay: the router's own loop cleared it in its
iteration 11 in top run 35, which the step mode's first two cost rounds
did not repeat.

Not run
-------

The base's sign-off at the top, the metal-only change's route and its
sign-off were not run. Top runs 33 to 37 were not routed clean or signed
off; top run 35's detailed route was stopped twice, the second time in its
eleventh iteration, and the second part of its two-part route was stopped in
its iteration 53 with 1 violation, before writing its database. The own checks other than the tile's layout checks and the tile's scan
shift were not run on base run B3, and none ran on top runs 34 to 37.
