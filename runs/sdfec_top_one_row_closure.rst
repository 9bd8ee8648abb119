sdfec_top: the one-row center on the taller tiles
=================================================

The two-row center overflowed at its first global route (top runs 16 and 17,
two-row center record), so the top went back to the one-row center, as the
plan provides, on the tiles of the revised outline. These runs took it from
placement to sign-off. All of them use the views of the tile as signed off
(the ECO variant of tile run H2), written one corner a session, and run at 8
threads unless a row says otherwise.

Placement
---------

Top run 18 placed the one-row center as top run 10 had (density 0.55 with
routability inflation), with the clock band closed only after global
placement, as in run 10. Timing-driven global placement diverged (GPL-0305):
its overflow stalled at 0.30 for 3,000 iterations with the cells inflated by
28%, then jumped. Top run 15 had diverged the same way with the band closed
before placement, so the band was not the cause. Three variants of run 18
placed from its pin placement, at 4 threads each:

=========  ===========================  ===================================
run        routability / timing-driven  result
=========  ===========================  ===================================
top 18a    off / on                     converged: -34.3 ps, -37.2 ps after
                                        legalization
top 18b    on / off                     the scan stitch found a resizer
                                        buffer at a chain's end
top 18c    off / off                    as 18b
=========  ===========================  ===================================

The flow now places the one-row center as run 18a did.

Clock tree and global route
---------------------------

Run 18a's clock tree left -61.0 ps after repair, worst at the enable of the
window's read-address clock gate (-56.8 ps), then the scheduler's history
gate (-43.8 ps) and din_llr into the feeder (-43.3 ps). The read-address
gate's enable runs from din_row_start (330 ps of input budget) through the
scheduler's entry logic, about 230 ps in SLVT, into a gate whose own clock
pin was 231 ps ahead of the registers' mean arrival: the gate clocked 128
registers over 140 x 50 um, and its tree took that long. Its setup time at
SS is 76 ps. Global route converged with no overflow after 22 iterations,
but only after five tile-to-tile channel nets, which hold repair had given a
buffer each, had been routed back from the center over the west tiles
(1,032 gcells over capacity after 10 iterations). The repair after global
route then buffered one of those long wires over a tile, where there is no
row, and legalization failed on that buffer (DPL-0036).

Run 19 changes both at their cause. Before the tree, each of the two gates
gets a copy beside every 40 um square of its registers (11 copies; some
squares hold one register), and after the tree the 6,088 tile-to-tile nets
are marked so that no repair touches them. After the tree: -54.4 ps (the
history gate, whose largest square still holds 151 registers); after global
route and its repairs, with no overflow: -49.0 ps at a copy of the
read-address gate, and hold repair stopped at -18.0 ps on din_llr into the
feeder.

Top run 20 is run 19 with squares of 20 um (21 copies): -51.0 ps after the
tree, again at the history gate's copies. Smaller squares do not help, since
the rest of the miss is the enable's own path from din through the
scheduler.

The enables themselves were then taken off din (RTL change after the freeze,
in the specification's freeze section): stage 0 of the history line and the
beat-0 read addresses load on every edge, and the two gates take their
enables from registers alone. Top run 21 is run 19 on that RTL, from
synthesis. Legalized placement met setup (+3.3 ps), the clock tree left
+10.2 ps after repair, and global route converged with no overflow and
-6.2 ps after its repairs, worst on a lane register. Hold repair after global
route stopped at -37.3 ps on din_llr into the feeder, as its report gives it
with a margin of 10 ps (run 19: -18.0 ps): the same flops miss
setup at SS when their clock is early and hold at FF when it is late against
the mean arrival that the din budgets count from, so hold buffers there cost
setup that the path does not have. Run 19's detailed route was stopped after
its first iteration, and run 21 was routed instead.

==========  ==========================  ============  ==========  ===========
run         stage                       setup WNS ps  TNS ps      overflow
==========  ==========================  ============  ==========  ===========
top 18a     detailed placement          -37.2         -227
top 18a     clock tree, repaired        -61.0         -1,625
top 18a     global route                --            --          0 after 22
                                                                  iterations,
                                                                  DPL-0036
top 19      clock tree, repaired        -54.4         -1,205
top 19      global route, repaired      -49.0         -377        0
top 20      clock tree, repaired        -51.0         -1,642
top 21      detailed placement          +3.3          0
top 21      clock tree, repaired        +10.2         0
top 21      global route, repaired      -6.2          -80         0
==========  ==========================  ============  ==========  ===========

Detailed route and ECO
----------------------

Run 21's detailed route (8 threads) went from 31,882 violations after the
first iteration to 9,605, 8,045, 812, 77 and 23, held at 23 for three
iterations (16 M3 spacing, 3 M4 end-of-line keep-out, 3 shorts, one V3 cut
spacing), then at 1, and ended with none after 10,702 s, at up to 32.8 GB.
Top run 10 had taken 1 hour 56 minutes. The ECO stage (make top-eco, 4
threads) then read the routed database with RCX parasitics and swapped Vt on
setup paths only, with every wire kept:

=================  ==========  ==========  ==========  =====  ======
database           setup SS    endpoints   hold FF     slew   SLVT
=================  ==========  ==========  ==========  =====  ======
routed             -30.1 ps    61          -28.3 ps    13     5.39%
after the ECO      -3.4 ps     1           -28.3 ps    13     5.78%
=================  ==========  ==========  ==========  =====  ======

The hold misses (58 endpoints at FF) are din_llr into the feeder, which the
stage does not touch. SLVT is by cell count; by area it is 4.24%.

.. image:: pictures/sdfec_top_release_1_0.png

The picture is release 1.0's top after its ECO stage, which was written over
top run 21's under the same name; top run 21's own picture is not kept.

Sign-off of top run 21, in part
-------------------------------

With the time left in the pass, sign-off ran only its layout and timing
groups on the ECO database (``signoff run ... --only placement,size,
parasitics,slack,corners,electrical,clocks,ir,routing,lvs,levels,goals``, 10
cores, about 8 minutes), so its verdict is no sign-off. The function, DRC,
equivalence and constraint groups were not run.

===========  =======================================================================
check        result
===========  =======================================================================
placement,   pass
size,
parasitics,
corners,
lvs,
routing
slack        setup func SS -8.3 ps (1 endpoint, din_row_start to bank_read_enable[11]);
             hold func FF -29.8 ps (32 endpoints, din_llr into the feeder), TT -18.7 ps
ir           5.95% VDD, 5.93% VSS against 2.5%, worst in u_tile_e3 at the east end
clocks       port skew 56.4 ps against 41.65 ps at SS (9 of 742 port registers, bank
             write enables late); clock slew 86.9 ps against 60 ps at TT (15 pins)
electrical   13 pins over 0.32 ns slew at SS, worst 0.336 ns
levels       the tile's report predates the top's RTL change (the tile's RTL is unchanged)
goals        die 101,900 um2 against 92,500 um2
===========  =======================================================================

The project's own layout checks on the same database found 1,411 of 8,308
channel nets off their track, 1,405 of them in the two channels beside the
center, where the nets from the lane registers fan out. The static drop is
twice run 10's and lies at the far east tile, so the bump feed points along
the longer strip come first in the next pass.

Power sources of the strip as built
-----------------------------------

The drop of 5.95% at u_tile_e3 had a plain cause: signoff/sdfec_top.power.toml
had been written from top run 11's floorplan, a strip 746 um long, so its
last bump sites stopped at x = 740.4 um and the east tile of the 818.7 um
strip had none over it. ``make power-sources`` wrote them again from top run
21's floorplan (1,076 VDD and 1,159 VSS points, from 968 and 1,044), and
``make power-sources-check``, now one of the own checks, writes a fresh copy
from each level's floorplan and fails when the committed file differs (seen
to fail on the old file, pass on the new).

Sign-off of top run 21 after the ECO stage (top run 21e)
--------------------------------------------------------

The ECO stage now also gives the driver of every pin over the slew limit its
SLVT twin, which has the same geometry. Top run 21's routed database went
through the stage again (make top-eco on a copy, 4 threads): 144 Vt swaps,
one of them for slew; setup -30.1 to -3.4 ps and hold -28.3 ps by the stage's
own extraction, as before. The tile's sign-off ran again first (SIGNOFF PASS,
29 checks), so the top's levels check no longer fails. Sign-off of the top
ran in full (``signoff run signoff/sdfec_top.toml -j 8``, about 30 minutes):

===========  =======================================================================
check        result
===========  =======================================================================
23 checks    pass: lock, placement, size, structure, design, equiv, crossings,
             grid, parasitics, corners, rtl, bench, power, macros, exceptions,
             constrained, sdc, lvs, routing, coverage, gatesim, mutants, drc
slack        setup func SS -8.3 ps (1 endpoint, din_row_start to
             bank_read_enable[11]); hold func FF -29.8 ps (32 endpoints) and TT
             -18.7 ps (8), din_llr into the feeder
ir           3.06% VDD at u_window.gen_bank[7], 2.71% VSS at gen_bank[4]
clocks       port skew 56.4 ps at SS, 49.4 at TT, 46.2 at FF against 41.65 ps
             (bank write enables late); clock-pin slew 86.9 ps at TT against 60
             ps (15 lane capture pins)
electrical   12 pins over 0.32 ns at SS, worst 0.328 ns (0.336 ns before the slew
             swap), all loads of one buffer with 46 loads and 34.6 fF of wire
goals        die 101,903 um2 against 92,500 um2
levels       failed only on its stale pending row, since removed
record       re-recorded (runs/signoff.csv, ``--record`` with --only)
===========  =======================================================================

With the sources of the strip as built, the drop fell from 5.95% to 3.06%
and moved to the center: the worst cells sit in the 3 um gaps between SRAM
columns (x 431.6 to 432.6 um, y 60 um), whose rails only the gap's M5 pair
feeds, and the SRAMs' own pins come next. The floorplan's drop check (make
top-floorplan-ir on top run 21's floorplan) gives 1.94% VDD at the same spot,
so its even stand-in load understates the center.

The own checks on the same databases:

=================== =====================================================================
check               result
=================== =====================================================================
flat-timing         func SS setup -49.9 ps (din_row_start to bank_read_enable[11]:
                    counted from a tile register, the mean arrival of the whole
                    block); func FF hold -22.7 ps, THS -3,404 ps; shift FF hold
                    -10.6 ps
skew                124.4 ps at SS, 112.4 ps at FF against 100 ps; center mean 648
                    ps at SS, tiles 681 to 723 ps (run 10: 254.3 and 131.4 ps)
idle-power          top's own cells 9.16 of 43.61 mW (21.0%, limit 15%); whole block
                    17.24 of 232.59 mW (7.4%), passes
scan-shift          37 of 37 paths shift their counted length and polarity
layout checks       4 fail: center utilization 24.79%, aspect 6.58:1, channel nets
                    1,411 of 8,308 off track, hold buffers 9.55% of the top's cell
                    area (5,652, under 8% asked); SLVT 5.78%, wires over tiles and
                    clock-pin slew pass
power-sources-check pass on both levels
=================== =====================================================================

The hold buffers were counted for the first time on this database: 4,904 of
the 5,652 came from hold repair right after the tree, which found 4,437
endpoints under the 10 ps margin at FF.

Clock tree after routing
------------------------

The flow balances the top's branches on its estimate right after the tree.
In top run 21 that put the branch means between 505.9 and 564.6 ps at SS,
median 499.4 ps (the branch report in 4_1_cts.log). On the routed database
with sign-off's SS parasitics, read in an STA session of our own outside the
flow, the same 214 branches lie mostly between 630 and 660 ps, with the SRAMs'
clock buffers at 660 to 723 ps, the ungated branch of 145 registers (the bank
write enables among them) at 674 ps and the window's write gate (160
registers) at 681 ps. So routing adds more than 100 ps to every branch, and
tens of ps more to some than to others; port skew and the hierarchy skew
come from that spread, not from the balance that the flow reports.

Three changes to the tree were tried on top run 21's placement (tree stage
only, 6 threads), each judged by the branch report and the hold repair that
follows the tree:

=========  ==========================================  =====================================
run        change                                      result
=========  ==========================================  =====================================
top 22a    a branch still 25 ps late is hung from a    38 branches moved; means 503.3 to
           new buffer fed from the nearest net up its  566.1 ps (run 21: 505.9 to 564.6): the
           chain early enough                          new wires loaded the nets above, and
                                                       their other branches went late
top 22b    a delay buffer is taken out when the pins   12 buffers out (run 21: 2), one branch
           below it stay after the median on the mean  late, but pads left 497.1 to 613.4 ps
           (not every branch below)                    and hold repair stood at -63 ps on
                                                       SRAM read addresses; stopped
top 22c    clock leaves over 45 ps of slew split in    30 splits in three rounds; halving a
           two, the far half on a copy of the buffer   leaf left its worst slew as it was
                                                       (66.9, 66.4, 66.8 ps), so the slew is
                                                       not the leaf's load; SRAM branches 533
                                                       to 588 ps, hold repair at -39.7 ps
                                                       (TNS -21,700 ps); stopped
=========  ==========================================  =====================================

None is kept. What the tree needs is a balance against arrivals that agree
with the routed ones, either an estimate fitted to the extraction for clock
nets or a second balance after global route; neither was built in this pass.

Hold fix after global route (top run 22)
----------------------------------------

The resizer's hold repair backs out any hold buffer that raises the slew at
its driver, and a feeder flop's D pin is its input buffer's only load, which
is why the repair after global route kept 4 buffers and stopped at -37.3 ps
on din_llr into the feeder. flow/sdfec_top/hold_fix.tcl, run after global
route, gives each endpoint still under the hold margin whose setup slack
covers it an HB2xp67 next to its pin, driving that pin alone, takes the
buffer out again if setup then falls under its margin, and routes the new
nets incrementally. On top run 21's tree (top run 22, from its clock-tree
database): 167 buffers kept in four rounds, and the flow's hold figure went
from -37.3 to -16.4 ps with 3 endpoints left, whose setup cannot pay for a
buffer (10 buffers were taken out again each round). Top run 22's detailed
route was started at 8 threads at the end of the pass.

Idle power by group (top run 21e) and pads behind the gates (top run 23)
------------------------------------------------------------------------

scripts/idle_groups.py sorts the top's own cells by group from the instance
tables of sign-off's two power runs (``make idle-power`` now prints it):

==========================================  ====== ========  ========
group (top run 21e)                         cells  idle, mW  full, mW
==========================================  ====== ========  ========
clock tree to ungated registers and gates   149    3.08      3.10
pads of the branches                        203    3.08      3.08
clock root delays and tile spokes           43     0.99      0.99
other logic                                 23,104 0.85      16.76
SRAM clock taps                             16     0.71      0.71
registers                                   6,445  0.33      8.73
clock gates                                 198    0.08      0.20
clock tree behind the gates                 1,125  0.03      8.78
hold buffers                                5,652  0.00      1.25
total                                              9.16      43.61
==========================================  ====== ========  ========

The clock gates of the RTL change hold the data still (other logic 0.85 mW
against 18.8 mW in top run 10), and what is left is the clock network ahead
of the gates. Every one of the 203 pads that balance the branches stood on a
gate's clock pin, so it ran at idle. A gated branch now gets its pads behind
its gate, between the gate's output and its tree, where they stop with it.
On top run 21's placement (top run 23, tree and global route, 6 threads) the
balance is the same: 204 pads, branch means 505.2 to 564.6 ps (run 21: 203
pads, 505.9 to 564.6 ps), setup +4.0 ps after the tree and -5.9 ps after
global route (run 21: +10.2 and -6.2 ps), no overflow. Its hold repair after
global route stopped at -26.9 ps, and the hold fix then left -10.1 ps at 4
endpoints with 39 buffers. The pads' 3.08 mW would leave the top at about
6.1 of 43.6 mW idle (14%, limit 15%), an estimate from run 21e's table that
only a routed run with its power runs can confirm; top run 23 was not routed
in this pass.

Clock leaves beside their sinks (top run 24)
--------------------------------------------

The 15 lane capture pins over the clock-slew limit in top run 21e hang on one
leaf buffer that the tree builder had put 50 um east of its 9 flops (the
buffer at x 369.6 um, the flops at x 314 to 323 um, with 18.4 fF of routed
wire). The lane column there is only 13 to 23% full, so the place was the
builder's choice, not a lack of room, and splitting the leaf (top run 22c)
could not help. After the tree, flow/sdfec_top/leaf_place.tcl now moves every
leaf buffer whose sinks' middle lies more than 15 um away to that middle,
before the branches are balanced. On top run 21's placement with the pads
behind the gates (top run 24, 6 threads): 58 leaves moved; register clock
pins over 60 ps at SS by a placement estimate (an STA session of our own
outside the flow) 15 before and 8 after, the 8 left being the tiles' clk
pins at the ends of their spokes, and the flop above from 58.3 to 19.5 ps.
The branches came closer as well:

==================================  ===============  ===============  ===============
figure                              top run 21       top run 23       top run 24
==================================  ===============  ===============  ===============
branch means after the tree         505.9 to 564.6   505.2 to 564.6   505.2 to 551.1
setup after the tree                +10.2 ps         +4.0 ps          +8.4 ps
hold repair after the tree          -28.2 ps         -28.8 ps         -18.9 ps
setup after global route            -6.2 ps          -5.9 ps          +8.7 ps
hold repair after global route      -37.3 ps         -26.9 ps         -14.2 ps
hold after the hold fix             --               -10.1 ps         met (30 buffers)
overflow                            0                0                0
==================================  ===============  ===============  ===============

Top run 24 is the flow as committed at the end of this pass. It was judged at
global route only; the detailed route of this pass ran on top run 22, started
before the leaf and pad changes.

Where the hold buffers go (top run 24)
--------------------------------------

The top's hold buffers (9.23% of its cell area at top run 24's global route,
against under 8%) were traced on top run 24's tree database in an STA session
of our own: each buffer's worst hold path, its launch and capture registers,
and the branch (gate or buffer) that clocks each. Of 4,513 buffers traced:

================================================  =======
launch branch to capture branch                   buffers
================================================  =======
feeder stage to feeder stage (commit to start,    1,177
start to beat 2, beat 2 to beat 4, hold to
commit), each stage behind a gate of its own
lane launch registers to the tiles' inputs        1,127
din ports to the feeder's hold and commit stages  544
window and lane registers to SRAM inputs          about 500
output counters to the APB snapshot               85
================================================  =======

The feeder's stages pass data flop to flop with little logic between them,
and every stage hangs on a gate of its own, so the skew between those gates
plus the derates on their own branches must be made up by delay on every bit.
A balance that puts the feeder's gates under one parent (so that the common
path takes the derate off) or that holds them within a few ps of each other
would remove most of the first row; the lane-to-tile row follows from the
tiles' insertion against the lane gates. Neither is built yet.

Top run 22 routed
-----------------

Top run 22 (top run 21's tree with the hold fix after global route) was
routed in detail at 8 threads: 32,355 violations after the first iteration,
9,564, 8,416, then 36, 24 and 17, and none after 8,751 s, at up to 24.5 GB.
The ECO stage (4 threads) made 128 Vt swaps and gave 2 slew drivers their
SLVT twin; by its own extraction setup went from -31.5 to +1.8 ps and hold
at FF stood at -16.2 ps (run 21: -28.3 ps). Sign-off ran on it without the
RTL-level checks, whose inputs are those of top run 21e (``--only`` with every
group but bench, coverage, mutants and rtl, 12 cores, about 20 minutes):

=============  ============================================  ============================================
check          top run 21e                                   top run 22
=============  ============================================  ============================================
passing        23 checks, all groups run                     20 checks of the groups run, DRC, LVS,
                                                             equivalence, gatesim, power and levels among
                                                             them
setup func SS  -8.3 ps, din_row_start to bank_read_enable    -5.4 ps, the same endpoint
hold func FF   -29.8 ps, 32 endpoints, din_llr into the      -13.2 ps, 20 endpoints, lane registers into
               feeder                                        u_tile_w0's inputs; din_llr met
hold func TT   -18.7 ps                                      met
port skew      56.4 ps at SS                                 55.5 ps at SS, 48.5 at TT, 45.4 at FF
clock slew TT  86.9 ps, 15 pins                              88.4 ps, 9 pins
slew           12 pins, worst 0.328 ns                       19 pins, worst 0.353 ns
drop           3.06% VDD, 2.71% VSS                          the same
hold buffers   9.55% of the top's cell area                  9.73% (5,819)
channel nets   1,411 of 8,308 off track                      1,415
flat timing    -49.9 ps setup SS, -22.7 ps hold FF, shift    -45.7 ps, -23.9 ps, -11.6 ps
               hold FF -10.6 ps
skew           124.4 ps SS, 112.4 ps FF                      123.5 ps SS, 111.4 ps FF
=============  ============================================  ============================================

The hold fix did what it was written for: din_llr into the feeder no longer
misses at FF or TT. The misses left at FF are lane registers into the tiles'
inputs, the second-largest group of hold buffers above. Top run 22 has
neither the pads behind the gates nor the leaves beside their sinks, so its
idle power and clock slew are those of the old tree.

.. image:: pictures/sdfec_top_run22_final.png

The picture was written by flow/common/layout_image.tcl, as ``make
layout-pictures`` runs it, from top run 22's database after the ECO stage.

Tile insertion and risers (top run 25)
--------------------------------------

The "more than 100 ps" that routing seemed to add to every branch (Clock tree
after routing, above) was a misreading. The branch means in the tree log are
printed before clock_trunk.tcl puts three root delays of about 133 ps ahead
of the tree, and the trunk's own line gives top run 22's sinks at 657.8 ps
where the routed ones average 647.2 ps. In an STA session of our own on top
run 22's routed placement, the flow's clock estimate (wires as M5) lies 13.1
ps after sign-off's SS extraction on the mean of the 214 branches, with 5.7
ps of spread (standard deviation). A clock RC fitted to the extraction
(r 1.87e-2, c 1.78e-1) moves the mean to -2.8 ps and leaves the spread at 5.6
ps; no pair of a sweep of 12 did better. So the wire model does not cause the
skew, and a fitted estimate was not kept.

The tiles trail the center for two other reasons. The trunk took the tile's
insertion as the midpoint of its view's clock-tree arcs (238.2 ps), which are
timed at an ideal slew with no derate; the tile's registers sit 276 to 286 ps
after its clk pin. And the riser, a stage away from the pin, drove 40 to 85 um
of wire that global route treats as a leaf net and keeps off the clock layers,
so it went on M2 and gave the tile pins 69 to 127 ps of slew. Pin arrival plus
the tile's register arrival at that slew reproduces each tile's mean in top
run 22's flat skew run within 2 ps:

=========  ========  ========  ============  ==========
tile       pin, ps   slew, ps  pin + table   flat, ps
=========  ========  ========  ============  ==========
u_tile_e0  402.9     86.9      681.3         681.3
u_tile_e1  425.8     127.3     709.9         710.3
u_tile_w0  425.3     111.2     707.2         707.4
u_tile_w3  437.5     125.0     721.4         723.2
=========  ========  ========  ============  ==========

flow/sdfec_top/tile_clock.tcl now times the routed tile alone at seven clk
slews and writes the earliest, mean and latest register arrival beside the
views. clock_trunk.tcl reads it at each tile pin's slew, puts the riser
right under the pin, sizes each riser so that the tiles' registers meet, and
aligns the middle of the tiles' spread with the middle of the top's, since
the skew check bounds the earliest and latest register of the whole block.
Five variants ran on top run 24's placement (tree step and global route, 2
threads). Skew is predicted by ``make skew`` on each tree's netlist with its
clock wires at the fitted RC and the tiles' sign-off parasitics; the same
prediction gives top run 22 101.1 ps where routing measured 123.5 ps, most of
the difference on its long risers, which the new trunk no longer has.

=========  ===================================  ==========  ==============  =============
run        change                               skew SS/FF  hold buffers    setup at GRT
=========  ===================================  ==========  ==============  =============
top 24     committed tree                       102.9/90.3  5,457 (9.23%)   +8.7 ps
top 25a    table, riser under the pin, sizes    112.9/69.3  --              --
           judged without a new estimate
top 25b    25a with the sizes re-estimated,     107.1/70.8  3,757 (tree)    --
           means aligned
top 25c    25b with the SRAM taps a level up    107.4/73.7  3,218 (tree)    --
top 25     25b with the middles aligned (kept)  88.8/70.0   4,610 (7.90%)   -6.7 ps
top 25cd   25 with the SRAM taps a level up     89.0/70.0   3,986 (6.89%)   +13.5 ps
=========  ===================================  ==========  ==============  =============

Top run 25 puts the tile pins within 5.7 ps of each other after the tree
(run 24: 20.7 ps), finds 602 hold endpoints after global route (run 24:
1,087) and passes the hold-buffer check at global route. Its setup after the
repair is -6.7 ps, on lane 1 data into a tile; an STA session on the
global-route estimate traced its worst din path to a 238 ps AND5x1 behind a
wire that the repair left unbuffered where run 24's repair had put two
buffers, which we take as the repair's variation, since 25cd, with the same
trunk, ends at +13.5 ps. The hold fix left 9 din endpoints into the feeder at
-10.1 ps (run 24: met). The SRAM taps a level up (25cd) make the ungated group
that holds the bank write enables 9.4 ps later, which the port skew does not
allow, so they were not kept. Seven of the eight risers end as BUFx4f, with
57 ps of slew at the tile pins at SS, because the pad that measures a pad's
delay makes the earliest tile the latest.

Top run 27 ran the committed flow with this trunk from the floorplan to
global route at the flow's 6 threads, on top run 24's netlist and the tile
as signed off. It repeats top run 25 line for line: the same trunk line
after the tree, -6.703 ps after the repair at global route, and the hold fix
with 60 buffers and 9 endpoints left, worst -10.1 ps at u_feeder.hold[188].

Not checked: detailed route, port skew, clock-pin slew at TT, flat timing and
idle power of the new trunk, and repeats of either global route. The middle
alignment leaves the tiles' mean 28 ps after the center's, which costs
din-to-center paths that much in the flat timing, whose port budgets count
from the mean of all registers (top run 22 measured 45 ps there already).
Release 1.0 was built from the flow before this change.

Feeder gates under one parent (top runs 24f1 to 24f3)
-----------------------------------------------------

With top run 24's 4,513 hold buffers taken back out of its tree database, an
STA session at FF found 1,385 feeder endpoints under the 10 ps margin. Every
pair of feeder stages shares the tree only down to delaybuf_39_clk, and below
it each stage's gate hangs on a buffer of its own with a three-level subtree.
For commit into start about 23 ps of skew remains after 36.7 ps of common-path
credit, about 9 ps of it real skew and 14 ps the early and late derates on
some 130 ps of unshared path, against a data path of QN, one inverter and D
(about 38 ps). So the buffers come from separate gated branches, as the hold
buffer trace suggested. The lanes-to-tiles group has another cause: the tile
spokes leave at the clock port, so those checks share no clock path, and at
FF the tile's insertion, which lies inside its Liberty hold time, shrinks less
than the top's tree. A common parent cannot help there.

Three variants ran on top run 24's placement with the trunk of run 24 (tree
step and global route, 3 threads). gate_parents.tcl hangs the six feeder gates
on one new buffer at their middle, fed from the lowest net they shared, and
gate_balance.tcl pads the set at that buffer's input:

================================  ===========  ===========  ===========  ===========
figure                            top run 24   24f1         24f2         24f3
================================  ===========  ===========  ===========  ===========
change                            --           one parent   gate copies  parent fed
                                                            per 20 um    through a
                                                            square       buffer
hold buffers at global route      9.23%        8.53%        8.23%        9.07%
feeder stage to stage             1,420        946          376          775
lanes to tiles                    1,391        1,476        1,107        1,709
setup after global route          +8.7 ps      +9.6 ps      -27.6 ps     +12.9 ps
after the hold fix                met          -14.3 ps     -22.9 ps     -31.4 ps
================================  ===========  ===========  ===========  ===========

(The group counts here follow each buffer's connections, not its worst path,
so run 24 reads 1,420 and 1,391 where the trace above gave 1,177 and 1,127.)
The parent raised the feeder's common-path credit from 36.7 to 46.8 ps, but
its feed is one long wire, 78.5 ps at FF by the global-route estimate against
52 ps by the placement estimate, so the feeder ran later than the balance had
assumed and din_llr into the feeder missed hold after the fix. Copies per
square deepened the whole tree by about 57 ps; a buffer on the feed made the
set 16.7 ps late, and the balance can only pad. None is kept: top run 25's
trunk alone passes the hold-buffer check at global route (7.90%), and no
variant passed it here.

Channel stage with fan-out strips (top run 24 copies)
-----------------------------------------------------

The channel stage (two-row record, Channel nets) was left out of the flow
because a cut-down detailed route of the center channels did not converge.
On top run 24's clock-tree database the 2,238 nets from the center to tiles
e0 and w0 end on cells spread across the center, a median 14.6 um from its
edge and 1.12 um off the pin's track. In top run 22's route, 447 of the 552
nets whose center cell sat within 3 um of the edge jogged inside the channel
(81%, against 55 to 59% further in), so the jogs belong at the center's edge.
fanout_strip.tcl keeps a strip of 3.024 um free of cells inside the center's
east and west edges, above the clock band (727 um2, 3.1% of the center), and
the stage now stops (FLW-0817) if a cell other than a tap lies in a strip.

Global route on copies of top run 24's clock-tree database (3 threads), with
the cells moved out of the strips by legalization (1,245 cells, at most 7.5
um):

==========================================  ===========  ===========  ===========
center nets, guides in the channel          run 24 flow  stage alone  stage and
                                                                      strips
==========================================  ===========  ===========  ===========
on another layer inside the channel         899          131          88
overflow                                    0            0            0
==========================================  ===========  ===========  ===========

85 of the 88 are write-back nets on M6 whose guide drops to M4 through the
closed M5. The cut-down detailed route of the earlier experiment did not fit
in 8 GB on run 24's database at the flow's 0.57 um gcells, so the west side
alone (tile w0 and the cells on its nets) was routed with the gcells doubled.
With strips and with the stage alone it converged to 0 violations in 5
iterations (2,432, 938, 100, 1, 1, 0 with strips) with all 1,119 nets
straight by the channel rule, and so did run 10's crop that had failed
before (1,672, 81, 51, 0). So the earlier failure looks tied to the finer
gcells or the full-die crop, not to the center's cells; at 0.57 um the first
iteration gave 3,310 violations with strips and 3,222 without, and both were
stopped in iteration 1 by the memory limit of the trial.

Top run 26 then ran the flow from the floorplan to global route with the
strips before placement, top run 25's trunk and the stage before global
route (4 threads). The strips first stopped detailed placement (DPL-0033,
890 cells not in rows): they covered the rows' end caps on the center's
edges, so they now begin beside them. Global route converged after 10 extra
iterations with no overflow, and the channel check counts every tile-to-tile
net straight and 146 center nets with a guide on another layer in the
channel. But the closed channels cost timing and hold buffers:

===========================================  ===========  ===========
figure at global route                       top run 25   top run 26
===========================================  ===========  ===========
setup after repair                           -6.7 ps      -17.6 ps
hold endpoints found after the tree          4,189        3,968
hold endpoints found after global route      602          1,656
after the hold fix                           -10.1 ps     -3.7 ps (1)
hold buffers (layout check)                  7.90%        10.36% (6,164)
skew predicted, SS / FF                      88.8 / 70.0  109.1 / 98.0
center's latest register, SS                 709.1 ps     741.7 ps
===========================================  ===========  ===========

The tiles' registers stay within 4 ps of each other in run 26; the skew
comes from a late group in the center, whose placement the strips changed.
The worst setup endpoints are the center's write-back lane registers
(gen_side[1] lane 3 data_q), the nets that now cross the channels on M4
and M6 alone. The stage and the strips stay in the flow behind a setting
(TOP_CHANNEL_STAGE, off), and the flow as committed is top run 25's. Not
traced: where the extra 1,550 hold buffers sit, and whether the setup loss
is the closed channels' detours or the strips' displacement.
