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

Detailed route
--------------

Run 21's detailed route (8 threads, from 23:44) went from 31,882 violations
after the first iteration to 9,605, 8,045, 812, 77 and 23, and then held at
23 (16 M3 spacing, 3 M4 end-of-line keep-out, 3 shorts and one V3 cut
spacing) for the next iterations, which took 10 to 20 minutes each and grew
to 32.8 GB. Top run 10 had gone the same way (851, 148, 23, 11, 9, 1, 0) and
finished at its 17th iteration after 1 hour 56 minutes. The route was still
running when this record was written, so the ECO stage, sign-off and the
project's own checks of the one-row top on the taller tiles have not been
run; the next pass starts from this database.

.. image:: pictures/sdfec_top_run21_grt.png

What was not run: detailed route to the end, the ECO stage, sign-off, flat
timing, skew, idle power, channel nets and the hand-off views of top run 21.
