sdfec_top: one clock tree over the tiles, and the channel stage routed
======================================================================

Top run 28 signed off with hold at FF 8.6 ps short on the lanes' launch
registers into tile e0, and its flat run 12.0 ps short on the hops from u_tile_e1
into u_tile_e2 and from u_tile_w2 into u_tile_w3. This record traces both to
the clock and the channel nets, and follows top run 31, the first run with the
fixes, from the clock tree on. Top run 31 starts from the placement of top run
30 (the committed flow with the channel stage on), since placement does not
change with any fix here.

Where the routed tiles' clocks went
-----------------------------------

The tiles' clk pins had a spoke each from the clock port: the same number of
BUFx24 stages and the same total wire as the spoke to the farthest tile, the
nearer spokes running out and back. Read on top run 28's routed database with
sign-off's SPEF (scratch sta sessions, top only):

======  ==============  ==============  =================  ===================
tile    clk pin SS ps   clk pin FF ps   stage wires um     wire layers
======  ==============  ==============  =================  ===================
e0      436.4           291.0           76 86 79 77 60 59  M4, one stage M6
e1      420.6           277.2           69 71 69 69 72 80  M4, one stage M6
e2      436.9           290.6           78 80 77 77 78 38  M4, one stage M6
e3      421.8           278.6           72 72 71 70 71 70  M4, 39 um of M2
w0      437.9           292.2           77 73 73 69 69 69  M4
w1      426.4           283.6           64 63 62 65 85 85  M4
w2      421.7           279.3           74 70 74 74 66 66  M4
w3      434.3           290.0           68 67 59 63 47 74  M4
======  ==============  ==============  =================  ===================

The clock tree's estimate had the tiles' registers within 3 ps. Routed, the
pins lie 17 ps apart at SS and 15 ps at FF, and the spokes with the longest
stages are the late ones: a stage's wire delay grows with the square of its
length, and the router put the spokes on M4, with more resistance and
capacitance per um than the M5 of the estimate. The estimate after global
route had the pins 70 ps later than routed and in another order (w3 earliest,
w1 latest), so it could not have guided a correction either.

A Vt swap cannot correct such a spread at both corners. In flat timing of top
run 28 (scratch sessions of the project's flat script with cells replaced),
an LVT to SLVT swap of a spoke's BUFx24 moved its tile by -6.7 ps at SS and
-2.1 ps at FF, and an LVT to RVT swap by +14.7 and +5.2 ps: three to one, where
the routed spread is nearly one to one. Swaps that balanced the tiles at FF
(41 cells) took flat hold at FF from -12.0 to -0.7 ps, but skew across the
hierarchy at SS from 101.4 to 117.1 ps, with tiles e0, e2 and w3 now 26 to 29
ps ahead of their neighbours at SS (w0 16 ps). That trial was not kept.

The same flat sessions give the hops' hold at FF against the lead of the
launching tile's registers over the capturing tile's (means): outward (g_read
to the next tile's own_data) about +0.7 ps plus the lead, inward (decisions)
about +9.5 ps plus it. With the tiles' registers together, both hops pass.

A tree over the tile pins
-------------------------

clock_trunk.tcl now feeds the tiles from one tree in the band. A chain runs
from the clock port to the middle of the outermost clk pins (95.8 um), and a
binary tree splits the pins into halves, each fed at its own middle, down to a
riser under each pin. The pins stand 77.6 um apart on each side and
symmetric about the die's middle, so every tile's path has the same buffers
and the same wire at each level (217.5 um in three stages, then 77.6 and 38.8
um). The riser sizes and the riser pads then balance what the tiles' own
insertion leaves.

The balancing rounds that bring the tiles and the top's sinks to one target
added a root delay or a riser pad per step of a pad's delay. A root delay
drives the whole tree's root net and moved the sinks by more than that, so
the first trial of top run 31 went to and fro and left 5 root delays and 4
pads on every riser, 60 ps of insertion on both sides. Each side's first round
now adds one element to measure its step, and the rounds stop at a change of
side. A trial that stepped the tiles' targets 5 ps earlier per position
outwards, for the hops' sake, came out coarser than the step (pads of about 13
ps) and was dropped.

===============================  ============  ===============================
top run 31, clock tree           value         top run 28
===============================  ============  ===============================
tiles' registers at SS (est.)    628.0-629.9   683.6-688.4
top sinks (earliest/mean/last)   597/625/701   628/656/732
root delays, pads per riser      3, 0          3, 1
trunk, riser and pad buffers     12, 8, 0      48 (spokes), 8, 9
===============================  ============  ===============================

The clock tree ran at 4 threads and global route at 6 for this trial (the
committed flow runs both at 6).

Hold on the channel nets into e0 and w0
---------------------------------------

The lanes' launch registers drive their channel nets through an inverter in
the center. hold_fix.tcl skipped every endpoint at a tile's pin, since the
channel net takes no top cell, and the flow's repair does not look past the
net either: top run 28 kept +0.2 ps on those endpoints at global route, and
sign-off found -8.6 ps. Such an endpoint now gets its delay buffer one stage
back, on the input of the single-input cell that drives the channel net, and
10 ps more margin than other endpoints (TOP_CHANNEL_HOLD_MARGIN). The script
takes every decision before it edits the netlist: with slacks read between
edits, the timer crashed in it on top run 31's first global route.

The ECO stage gets a move of its own for what is left (eco_clock.tcl): each
lane's launch tree goes to RVT, one level of buffers at a time from its gate,
while the lane's outputs miss 5 ps of hold and its inputs keep 5 ps. On top
run 28's routed database (the stage's own extraction) the outputs went from
-3.2 to -11.1 ps to -4.3 to +2.7 ps, with 147 buffers.

The channel stage and the detailed route
----------------------------------------

With the channel stage on, the 6,072 tile-to-tile nets carry fixed wires and
global route saves no guide for them. A database read back after global route
then reports no routes at all, since the router's check for saved guides
fails on the first net with two pins and none; the detailed route of top run
30 stopped at once, and estimate_parasitics -global_routing failed the same
way (EST-0005). pre_detail_route.tcl gives each such net one guide over the
gcells its wire crosses, after which the check passes.

===============================  ============  ===============================
top run 31, global route         value         top run 28
===============================  ============  ===============================
overflow                         0             0
hold buffers, share of area      7.17%         7.42%
setup, flow's estimate           -0.4 ps       +9.9 ps
worst setup endpoint             din_llr[225]  lane data_q from the SRAMs
hold at FF                       +6.3 ps       +0.2 ps
hold at the tiles' pins, FF      +10.3 ps      +0.2 ps
hold-fix buffers                 107           55
hold buffers in all              4,235         4,392
clk pins at FF, east / west      266.5-267.7   (spokes)
                                 275.3-279.8
clk pins at SS, east / west      400.2-401.8
                                 409.1-411.9
port registers over 41.65 ps     0 (SS, FF)    0
===============================  ============  ===============================

The setup figure is a scratch session's estimate of the saved database at one
corner, as for top run 28. The din path to u_input.beat_llr[225] carries
three hold buffers (334 ps at SS) that hold repair needed at FF, against two
and the hold fix's one in top run 28. The east and west sides sit 9 to 10 ps
apart at their pins; the riser sizes differ by side (BUFx24 west, BUFx6f
east), and the tiles' insertion table puts their registers together at SS.
East and west tiles meet only through the center.

Detailed route with the stage on
--------------------------------

Top run 31 went into detailed route at 8 threads with the stage's fixed
wires and their guides. The first attempt was stopped by hand after
iteration 10, 3 h 26 min in, at 412 violations, and wrote no database. That
was a misreading: the log shows iteration 11 at 217 violations on 40% of the
die 10 s after it started, when it was stopped.

The router's reports of iterations 5 and 10 (5_route_drc.rpt-5.rpt and
-10.rpt, written every fifth iteration) place the violations. 407 of the
412 lie in the channel between tile w0 and the center (x 308.4 to 312.4 um),
on 226 nets from the west lanes to w0, within 0.5 um of w0's pins: short jogs
to M3 and M5 beside the pin (shorts with the closed channel's obstructions),
their V3 and V5 cuts, and M4 spacing to the tile. The east channel had none
by then. Why the west side alone keeps them has not been found; the tiles'
edges sit differently on the M5 tracks on the two sides (w0's 18 nm off a
track, e0's on one), but that was not tried.

A cut-down route reproduced the stall and its end (scratch session on top
run 31's global-route database at 4 threads, every net but the 2,317 that
reach tile e0 or w0 without a second tile taken out, 12 GB):

=========  ==========  ============  ============
iteration  violations  west channel  east channel
=========  ==========  ============  ============
0          2,321       --            --
1          792         533           143
2          720         564           86
3          585         533           51
5          470         470           0
9          411         411           0
10         0           0             0
=========  ==========  ============  ============

Its tenth iteration cleared the 411 in 9 s, and the project's channel check
on its database found all 2,236 center-channel nets straight on their pin's
layer and track.

The detailed route of top run 31 was then run again from the same
global-route database (8 threads, nothing else heavy on the machine). It
repeated the first attempt's counts to iteration 10 and went on to 0:

=========  ==========  =========
iteration  violations  time
=========  ==========  =========
0          36,854      32 min
1          7,435       54 min
2          5,319       38 min
3          1,502       20 min
4          899         8 min
5          584         5 min
6          485         3 min
7          423         3 min
8          416         4 min
9          416         9 min
10         412         10 min
11         5           9 min
12         4           1 min
13         4           1 min
14         0           17 min
=========  ==========  =========

3 h 35 min in all (24.5 GB peak), against 2 h 59 min for top run 28 with no
fixed wires. Iterations 12 and 13 are the router's guide-tile passes and 14
its stubborn-tile pass. The channel check on the routed database
(5_2_route.odb) counts all 8,308 channel nets straight, with no cell on any
(980 unloaded tile outputs left out).

Top run 31 routed, through the ECO stage and sign-off
-----------------------------------------------------

The flow's extraction of the routed database gave -29.6 ps setup at SS
(TNS -119.4 ps; the worst gen_side[1] lane 1 data_q[81]) and -8.5 ps hold at
FF, where global route had estimated -0.4 and +6.3 ps. The ECO stage (8
threads) first took the lanes' launch trees to RVT where their channel nets
missed 5 ps of hold:

============================  ==========  =========  ======  ==========  =========
lane launch gate              out before  in before  levels  out after   in after
============================  ==========  =========  ======  ==========  =========
gen_side[0] lane 0            -8.5        19.3       5       +2.3        6.1
gen_side[0] lane 1            -3.3        52.2       3       +4.1        42.6
gen_side[0] lane 2            -4.4        7.8        1       -2.5        5.4
gen_side[0] lane 3            -2.0        52.6       3       +5.4        43.1
gen_side[1] lanes 0 to 3      +8.1 to     15.3 to    0       unchanged   unchanged
                              +11.3       62.3
============================  ==========  =========  ======  ==========  =========

(ps, hold by the stage's extraction at FF; out is the lanes' channel nets
into tile e0 or w0, in the lanes' own inputs). Lane 2 stopped after one level,
since a second would have taken its inputs under the 5 ps margin. The 51
buffers to RVT and 96 Vt swaps for setup (20 RVT and 17 LVT to SLVT, 51 LVT to
RVT, 8 RVT to LVT) gave +10.0 ps setup and -2.5 ps hold (TNS -4.4 ps) by the
same extraction; no pin was over the slew limit, and no wire changed.

``signoff run signoff/sdfec_top.toml -j 12`` on the ECO variant (this
session's build of the tile, whose sign-off passes) ended SIGNOFF FAIL with
27 checks passing. slack and electrical failed only because nothing failed
under their pending rows any more, which are now removed, so the verdict on
the committed pending list is SIGNOFF OPEN with goals (die area) alone:

- setup +2.5 ps at func SS (din_llr[225] into u_input.beat_llr[225], the path
  with three hold buffers), +128.7 ps at TT, +190.7 ps at FF; shift met;
- hold +4.0 ps at func and shift FF (gen_side[0] lane 2 scale_q[3] into
  u_tile_e0/inner_rd_scale[11]), +13.0 ps at TT, +23.7 ps at SS;
- slew: no pin over 0.32 ns (worst place8592/Y, 0.311 ns at SS); port skew
  23.9 ps at SS and 23.6 ps at FF against 41.65 ps; clock-pin slew 55.1 ps;
- drop 2.11% VDD (u_window.gen_bank[7]) and 1.90% VSS (gen_bank[4]);
- DRC (the router's, and the kit deck on the 214 of the die's 1,066 windows
  that sign-off drew), LVS, routing, equivalence, bench, gate simulation,
  coverage, mutants, clocks, crossings, levels and record pass; power 335.6
  mW at the workload (TT); cell area 5,974.5 um2; die 101,903 um2 (open).

The project's own checks on the same build (``make own-checks``, whose four
groups now run side by side):

- pass: channel nets (all 8,308 straight on their pin's layer and track, no
  cell on any), hold buffers 7.17% (4,235 buffers), SLVT share 4.51%, wires
  over tiles, clock-pin slew, scan shift, four-state reset, window loop (37
  cycles at most), lane monitors, power sources, and idle power (the top's own
  cells 12.5%, the block 5.7%);
- flat timing: func SS setup +10.0 ps, shift met, func FF hold -4.7 ps (THS
  -6.0 ps) on three endpoints, all from the center's lanes into u_tile_e0
  (gen_side[0] lane 2 scale_q[3] into g_read[2].scale[3] the worst, then
  lane 0 scale_q[3] at -0.7 ps and lane 2 bypass_q at -0.6 ps). Every hop
  between tiles meets hold, where top run 28 missed by 12.0 ps on them;
- skew: 123.6 ps at SS against 100 ps, 94.2 ps at FF; every neighbour pair
  within 30 ps;
- utilization (25.31%) and aspect (6.58:1) fail as before.

The flat sessions took 230 to 303 s each, four side by side at 2 threads
(4.9 GB peak).

Clock arrival at the registers in the flat run (ps, means):

=========  ======  ======  ======  ======  ======  ======  ======  ======  ======
corner     center  e0      e1      e2      e3      w0      w1      w2      w3
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======
SS         635.7   637.7   632.8   624.7   622.3   625.1   620.1   615.9   614.9
FF         419.6   427.3   423.1   416.7   414.3   419.9   418.3   414.4   413.4
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======

The clock tree's estimate had the tiles' registers within 2 ps (628.0 to
629.9 ps at SS). Routed, their means fall by position, about 5 ps a step,
and the west side lies 12.6 ps (SS) and 7.4 ps (FF) under the east. The
skew runs from u_tile_w3's earliest register (577.3 ps at SS) to the window's
SRAM clock pins (gen_bank[15] rclk at 700.3 ps), which the center's own
spread (603.5 to 700.9 ps) holds. Tile e0, the latest tile, is the one the
lanes' channel nets feed, so the same error sets the flat hold misses there.
Read on the routed database with sign-off's SPEF at SS (scratch sta session,
the top alone with the tiles' views), the tree's buffers show where the
tiles part (ps, arrival at each buffer's input):

==============================  =====  =====
buffer                          west   east
==============================  =====  =====
third chain stage (a_3/b_3)     222.9  228.6
outer pair's split (aa/bb)      272.9  280.1
inner pair's split (ab/ba)      277.6  284.8
risers, outer to inner          314.0  319.0
                                315.9  321.6
                                320.7  329.4
                                320.1  330.0
==============================  =====  =====

The east chain's third wire is 2.8 ps slower than the west's, and at each
split the inner half is 4.7 ps later than the outer on both sides, so the
error builds up level by level from the same planned lengths. The next steps
are the trunk's balance on the routed wires, so that the tiles meet the
center's mean at both corners, and the lane move's margin for lane 2;
neither has been tried.

ECO clock trims on top run 31
-----------------------------

We fixed both misses on the routed database, in the ECO stage, by Vt swaps of
clock cells only, so no wire moved. The skew check is held by two things. The
center alone spread 97.4 ps at SS, because four SRAMs (banks 6, 7, 14 and 15)
were clocked 3 to 13 ps after the latest register, each through its own clock
buffer. The tiles sat too early, w3's earliest register at 577.3 ps. A
scratch sta session on the routed top (sign-off's SPEF, the tiles' views)
measured each twin of each tree buffer alone. The RVT twin of a riser moves
its tile by +8 to +10 ps at SS and +3 to +4 ps at FF, the SLVT twin by -5 to
-6 ps and -2 ps, and a pair's feed buffer by about 1.3 times that. The SLVT
twin of bank 15's clock buffer takes its rclk from 700.3 to 688.0 ps at SS.
No swap moves one corner without the other, so the hold of the lanes into
e0 is fixed at the launch side instead. The RVT twin of a lane register has
about 8 ps more clock-to-output delay at FF.

The ECO stage's pick step now runs three moves before the lanes' launch trees
(flow/sdfec_top/eco_clock.tcl):

- every SRAM clock buffer whose SRAM stands above the center's latest
  register takes its SLVT twin, unless that puts the SRAM's inputs below the
  design's worst setup before the swaps;
- each pair of tiles gets the twins of its feed buffer and its two risers
  (27 combinations, each buffer measured alone, the moves added) that bring
  both tiles' register means nearest above a goal. The goal puts the tiles'
  earliest registers 10 ps (TOP_ECO_SKEW_MARGIN) inside the 100 ps limit below
  the center's latest clock pin, by the tile's table of register arrivals;
- after the launch trees, every lane register whose output hold is still
  under a margin takes its RVT twin, unless its input loses its setup or the
  lanes' 5 ps hold margin. The first run below used 5 ps here too, the
  committed flow 10 ps (TOP_ECO_LANE_REGISTER_MARGIN).

A flat trial with hand-picked swaps of the same kinds (replace_cell in a
scratch copy of the flat session) gave 94.0 ps at SS and 84.2 ps at FF, and
flat hold +1.5 ps, before the stage was written. The stage's own run on top
run 31 (``make top-eco`` at 8 threads, 10 min with its report and GDS) logged:

.. code-block:: text

   ECO SRAM clock clkbuf_sram_6 (u_window.gen_bank\[15\].u_sram.u_macro): rclk 700.4 -> 688.1 ps against the center's latest register at 687.7 ps; input setup -21.7 ps, the design's -29.6 ps
   ECO SRAM clock clkbuf_sram_12 (u_window.gen_bank\[6\].u_sram.u_macro): rclk 690.5 -> 679.0 ps against the center's latest register at 687.7 ps; undone, input setup -30.4 ps below the design's -29.6 ps
   ECO tile tree clock_trunk_aa_1 and its risers: R, R, R
   ECO tile tree: center's latest clock pin 690.7 ps, skew limit 100 ps, margin 10 ps
   ECO lane register gen_side\[0\].u_lanes.gen_lane\[2\].scale_q\[3\]$_DFF_P_ to RVT: hold -2.6 -> 4.9 ps out, 94.4 ps in, setup 430.8 ps in
   ECO: 119 Vt swaps, R to SL 21, L to SL 23, L to R 67, R to L 8

Three SRAM buffers went to SLVT (bank 6's was undone), six tree buffers to
RVT (aa_1 with both its risers, ab_1 with w1's riser, bb_1), 51 launch-tree
buffers to RVT as before, and 10 lane registers of side 0 to RVT. The other
49 swaps are the setup repair's. By the stage's extraction the result is
+10.1 ps setup and -1.9 ps hold on one endpoint (before the trims: +10.0 and
-2.5 ps). The stage's view of the tiles runs above the flat run by 1 to 5 ps
(e0 641.8 against 637.7 ps), which the 10 ps margin covers. A second pick on
the same database with the table reader moved into flow/sdfec_top/tile_table.tcl
wrote the same swap file, byte for byte.

``signoff run signoff/sdfec_top.toml -j 12`` on the new ECO variant ended
SIGNOFF OPEN with 29 checks passing and goals (die area) open, which is in
signoff/pending:

- setup +2.5 ps at func SS (din_llr[225] into u_input.beat_llr[225], as
  before), +128.7 ps at TT, +195.0 ps at FF; shift met;
- hold +4.8 ps at func and shift FF (u_window.u_write_final.hold[3] into
  gen_bank[15] wdata_in[42]), +13.0 ps at TT, +23.7 ps at SS;
- no slew pin (worst place8592/Y, 0.311 ns), port skew 23.9 ps at SS and
  23.6 ps at FF, clock-pin slew 55.1 ps, drop 2.11% VDD and 1.90% VSS;
- DRC (the deck on 214 of 1,066 windows), LVS, routing, record and the rest
  pass; power 335.6 mW; cell area 5,974.5 um2.

``make own-checks`` (14 min) passed all but the outline checks:

=============================  ===================  ===================
check                          before the trims     with the trims
=============================  ===================  ===================
skew at SS                     123.6 ps             95.0 ps
skew at FF                     94.2 ps              84.1 ps
flat func SS setup             +10.0 ps             +5.3 ps
flat func FF hold              -4.7 ps              +2.7 ps
flat shift                     met                  met
sign-off setup / hold          +2.5 / +4.0 ps       +2.5 / +4.8 ps
hold buffers                   7.17%                7.17%
SLVT share                     4.51%                4.52%
channel nets straight          8,308 of 8,308       8,308 of 8,308
idle, top's cells / block      12.5% / 5.7%         12.6% / 5.7%
=============================  ===================  ===================

Scan shift, four-state reset, window loop (37 cycles), lane monitors, power
sources, wires over tiles and clock-pin slew pass as before; utilization and
aspect fail as before. The flat hold's worst endpoint is now
u_tile_e0/u_lanes/own_data[119] (+2.7 ps), and flat setup's is
din_llr[225] (+5.3 ps), whose port budget counts from the mean of all
registers, which the tiles raised by 10 ps.

Clock arrival at the registers in the flat run with the trims (ps):

=========  ======  ======  ======  ======  ======  ======  ======  ======  ======
corner     center  e0      e1      e2      e3      w0      w1      w2      w3
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======
SS mean    635.7   637.7   632.8   635.7   633.3   637.6   641.4   636.3   635.1
SS first   603.5   601.6   596.5   599.4   595.7   601.5   605.0   600.0   597.5
FF mean    419.6   427.2   423.1   421.6   419.2   425.7   427.3   422.9   421.6
=========  ======  ======  ======  ======  ======  ======  ======  ======  ======

The skew now runs from e3's earliest register (595.7 ps) to the center's
latest clock pin (690.7 ps).

The flat run put the lanes' hold into e0 2 to 3 ps under the stage's own
figure (u_tile_e0/u_lanes/own_data[119] at +2.7 ps, where the stage had its
launch register at 5 ps or more), so the registers' margin went to 10 ps and
the stage ran again on the same database. It took 75 lane registers to RVT
(53 on side 0, 22 on side 1) in place of 10, with the other moves unchanged,
184 Vt swaps in all. By the stage's extraction the result is the same, +10.1
ps setup and -1.9 ps hold on one endpoint. A ``make handoff`` on the same
checkout had meanwhile rebuilt the tile's ECO variant, because the checkout's
file dates were newer than the build. Its database came out bit for bit the
same, but its GDS was new, so the first sign-off of this variant failed levels
(no tile run had judged that GDS) and record (power 146.6 mW, the tiles' share
left out). Sign-off on that variant, after the tile's own sign-off had been
run again (SIGNOFF PASS, 29 checks), ended
SIGNOFF OPEN with 29 checks passing and the die area open, with the same
slack, slew, skew, drop and power figures as the first run. ``make
own-checks`` passed all but the outline checks again. Flat hold at func FF
is +3.1 ps (lane 2 scale_q[3] into g_read[2].scale[3], whose register was
already RVT), setup +5.3 ps, skew 95.0 ps at SS and 84.1 ps at FF.

Neither the trims' goal nor the flat check has been run on a route other
than top run 31's. The trunk's balance before routing is unchanged, so the
trims will again be needed on the next route.

Setup after global route against the routed top
-----------------------------------------------

Top run 31's global route estimated -0.4 ps setup at SS, and the flow's own
extraction of the routed top gave -29.6 ps. We timed the 16 worst routed
endpoints of the clk group both ways at SS in scratch sessions (the global
route's estimate on 5_1_grt.odb, and the routed database with the ECO stage's
starting SPEF). On every one of them the estimate was pessimistic on the
clock and the gap came from the launch and capture clocks differing by
different amounts:

=======================================  ============  ============  ===========
endpoint                                 launch clock  capture       skew error
                                         moved         clock moved
=======================================  ============  ============  ===========
gen_bank[6] wdata_in[24]                 -34.0         -57.0         -23.0
gen_bank[7] wdata_in[24]                 -34.0         -58.0         -23.9
gen_bank[15] wdata_in[41]                -44.2         -59.1         -14.9
gen_bank[14] wdata_in[31]                -51.8         -59.3         -7.4
gen_bank[8] wdata_in[43]                 -35.8         -40.7         -5.0
=======================================  ============  ============  ===========

(ps, routed against estimated arrival at the clock pins, for endpoints whose
worst path starts at the same register both ways; a negative skew error
takes setup away). The two lane endpoints at the top of the list
(gen_side[1] lane 1 data_q[81], -29.6 ps routed, +4.6 ps estimated) start
at different SRAMs in the two sessions, so they do not pair up.

Stage by stage, the path from the clock port to bank 15's rclk comes 59.8 ps
early against 36.0 ps for u_window.u_write_final.hold[3], which launches into
it. 21.0 ps of that lies at the port and the first root delay, shared by
every sink. Each buffer of the upper levels and of the delay chains comes 0.5
to 2 ps early, and the wire from clkbuf_2_2_0_clk_regs (13 loads) to the SRAM's
own buffer clkbuf_sram_6 is 10.7 ps early on its own. The stages after the
write register's clock gate agree within 0.3 ps. The tree builder puts 449 of
the 1,691 clock nets under a rule of double spacing (CTS_NDR_*), and the
estimate's layer capacitance, fitted on the dense signal nets of top run 10,
does not see that spacing. That is our reading of why the upper levels come
early. It has not been tested by a changed estimate. On the data side the
wires add 3 to 20 ps on the paths that pair up.

After the route, the ECO stage's SRAM move takes bank 14's, 15's and 7's
clocks 12 ps earlier again, and its setup repair brings the write paths to
+10.1 ps by the stage's extraction. A fix of the estimate itself, a clock
capacitance for the nets under the rule, would change the hold repair and
the route of the release, and was left for after release 1.1.

The estimate against the routed parasitics, net by net
-------------------------------------------------------

We then tested that reading on top run 31's own databases, in scratch
sessions at one thread that changed nothing in the flow. The global route's
estimate of 5_1_grt.odb was written as SPEF (``estimate_parasitics
-global_routing -spef_file``, after the channel stage's guides) and compared
net by net with the ECO stage's starting SPEF, the flow's extraction of the
routed top. Totals over each class of net, routed against estimated:

==================================  =======  ============  ============
nets                                count    C routed /    R routed /
                                             estimated     estimated
==================================  =======  ============  ============
signal nets                         42,498   0.915         0.943
clock nets under the tree's rule    449      0.614         0.821
  of them, nets over 10 fF          38       0.663         0.982
other clock nets                    1,242    0.794         0.877
==================================  =======  ============  ============

So the nets under the double-spacing rule carry about two thirds of the
capacitance that the estimate gives them, where the signal nets carry 91%.
The estimate already divides a rule net's resistance by the rule's width, and
the large rule nets' resistance agrees within 2%; it has no term for the
spacing, so their capacitance is the dense nets' fit.

The same database timed at SS from each SPEF (read_spef, propagated clocks):

===========================================  =========  ========================================
parasitics                                   WNS ps     worst endpoint
===========================================  =========  ========================================
the estimate, as written                     +3.4       u_input.beat_llr[225]
rule nets' C x 0.532 and R x 0.713 (their    -11.5      gen_bank[7] wdata_in[57]; the SRAM
per-net medians)                                        write ends -11.5 to -8.4
rule nets x 0.663 / 0.982, other clock       -4.2       u_input.beat_llr[225]
nets x 0.794 / 0.877
the routed extraction                        -29.6      gen_side[1] lane 1 data_q[81]; then
                                                        gen_bank[6] wdata_in[24] -20.8
===========================================  =========  ========================================

The estimate in the session that wrote it gives -0.4 ps, as the flow's own
report after global route does. The written SPEF lists the capacitance of
only some of a net's nodes (on the rule net _19570_, 0.376 fF of a stated
total of 0.425 fF), so every read-back figure here starts 3.8 ps high, and
the rule nets' scaling is a move of 14.9 ps (+3.4 to -11.5 ps), which from
the session's own -0.4 ps would give about -15 ps.

With the rule nets scaled by their medians, the clock side of the SRAM write
ends nearly agrees: on gen_bank[6] wdata_in[24] the launch (lane 2's
capture_q[88]) is estimated at 621.4 ps against 631.2 ps routed and the
capture at 601.5 against 604.4 ps, 6.9 ps of skew error where the estimate
as written had 23.0. Scaling every clock net moves all clocks too early
(11 to 22 ps against the route), so the fault lies in the rule nets, not in
the clock nets at large.

What is left on those paths is the data wires. Along the worst routed path,
bank 0's rdata_out[17] to lane 1's data_q[81], the data arrive 34 ps later
routed than estimated, 18 ps of it on the last net (place7376, a BUFx8 into a
net 115.7 x 37.0 um across). The router kept to the guides: that net's
guides give M2 35, M4 26, M5 14, M6 57 and M7 27 um, and its detailed route
M4 32.7, M5 13.4, M6 55.5 and M7 27.2 um. Its extracted capacitance is 38.2
fF against 33.5 fF estimated and its resistance 4.91 against 4.59 kOhm; the
other long nets of the two paths run 7 to 20% above the estimate in R and C.
That is the scatter of single nets, not a bias by length: binned by their
estimated capacitance, the signal nets of 5 to 40 fF carry 0.96 to 0.98 of
it and 0.98 to 1.02 of their estimated resistance (3,257 to 3,612 nets a bin
up to 20 fF, 1,269 from 20 to 40 fF). The nets under 2 fF (29,406) show 0.64
and 0.79, which we have not traced; the two SPEFs may count pin capacitance
differently.

A later scratch session checked the layer values themselves. Each signal
net's routed length per layer was read from top run 31's final DEF, and the
routed C and R of the 9,436 signal nets over 20 um were fitted by least
squares to those lengths (C per um of each layer plus a constant per net, R
per um of each layer plus each via's resistance). The fitted C lies within 6%
of the estimate's value on M2 to M6 and 9% under it on M7, so the layer
values carry no bias that a refit would remove. Per net the spread is wide:

=============  ======  ==========================  ==========================
routed length  nets    C routed / estimated,       R routed / estimated,
                       10th / 50th / 90th pct      10th / 50th / 90th pct
=============  ======  ==========================  ==========================
20 to 50 um    4,525   0.757 / 0.979 / 1.115       0.839 / 0.968 / 1.122
50 to 100 um   3,691   0.794 / 0.989 / 1.110       0.864 / 1.005 / 1.192
100 to 200 um  1,213   0.859 / 1.005 / 1.111       0.890 / 1.041 / 1.205
=============  ======  ==========================  ==========================

The long nets of the worst routed paths sit at the top of that spread
(place7376's net at C 1.139 and R 1.070, net8150 at 1.098 and 1.103,
net11798 at 1.122 and 1.481). The routed worst path is the worst of many
paths that the estimate puts within a few ps of each other, so it is the
one whose nets came out high, and an unbiased estimate still reads its
worst slack high by about the spread of one path's nets.

The same scratch session then timed the 4,000 worst clk endpoints at SS on
5_1_grt.odb three ways (the session's own estimate, the routed extraction,
and the written estimate with the rule nets scaled by their total ratios)
and compared each endpoint's setup slack with its routed slack. Over the
endpoints that the route leaves under 100 ps, the estimate carries no bias:

==========================  =========  ========================  ======================
endpoints, by routed slack  count      estimate minus routed,    rule nets scaled
                                       mean / sd / max ps        (read back), same
==========================  =========  ========================  ======================
under 0 ps                  13         +19.9 / 8.7 / +34.2       +17.3 / 14.5 / +48.6
under 20 ps                 131        +11.0 / 11.1 / +38.3      +15.4 / 14.6 / +52.9
under 50 ps                 673        +2.0 / 13.3 / +38.3       +10.6 / 14.1 / +52.9
under 100 ps                1,649      -2.7 / 14.8 / +38.3       +4.3 / 15.0 / +52.9
==========================  =========  ========================  ======================

The estimate's own 13 worst endpoints come out 7.7 ps better after the
route, the mirror of the 19.9 ps by which the route's worst come out worse,
and over the 1,649 endpoints the two slacks correlate at 0.81. So each
endpoint's slack moves by about 15 ps (one standard deviation) between the
estimate and the route, in either direction, and the worst slack of the
route is the low tail of that spread. The rule nets' scaling does not
narrow it: it brings the SRAM write ends closer (mean gap 22.9 to 9.1 ps)
and moves the lane ends away (11.0 to 26.1 ps). The earlier SRAM clock that
it gives is the capture of a write end but the launch of a lane end's read
data, so one scaling cannot serve both. The read-back column starts 3.8 ps
high, as above.

So no change to the estimate's layer values or to the rule nets brings the
worst slack at global route within 10 ps of the route's on this design: the
gap is the spread of single endpoints, not a bias. The global route's
repair already aims at +20 ps (SETUP_SLACK_MARGIN) and stops near -0.4 ps on
this placement, and the ECO stage on the routed database closes what the
spread leaves (top run 31: -29.6 to +10.0 ps by the flow's extraction).
The scratch scripts were not kept in the project, and the figures above
were read from their logs.

Not done: no change to the estimate is in the flow. The global router's
estimate has no per-net capacitance, so a correction for the rule nets needs
their parasitics read back scaled after each estimate. A scratch session
showed that a full estimate after any change (as the hold fix makes after
each round) puts the rule nets back at the estimate's values (_19570_ from
0.200 fF read back to 0.425 fF, WNS from -11.5 back to -0.4 ps), and the
resizer's own incremental updates inside its repair were not tried. Release
1.1 routes with the estimate as it was. The data wires'
scatter would stay after such a fix, so a design judged at global route
would still need a margin of about the worst nets' spread, some 20 ps on
these paths.
