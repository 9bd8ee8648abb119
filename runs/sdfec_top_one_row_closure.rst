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

.. image:: pictures/sdfec_top_final.png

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
