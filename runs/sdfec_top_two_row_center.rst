sdfec_top: the revised outline and the two-row center
=====================================================

The revised outline puts the strip at about 6:1. The tile is 73.5 x 119.9 um
(tile run H), and the center holds its 16 SRAMs in two rows of eight against
the north and south edges, with the logic in a band of about 52 um between
them. Top runs 11 to 14 took that floorplan towards its first global route,
which is where the plan judges it. None of them reached global route. This
record says what stopped each one and what changed before the next.

Tile run H
----------

TILE_HEIGHT sets the tile to 444 rows (119.88 um), and the width follows from
the cells at 52%: 73.548 um, a die of 8,817 um2 against the goal of 8,850.
The read lanes keep their tracks from the south end and the M4 tracks above
105 um stay free. The write-back lanes spread over 1,530 free M6 tracks.

===============  =============  ==============
stage            setup WNS ps   other
===============  =============  ==============
global place     +11.1
clock tree       +10.0
global route     +7.8           0 overflow
detailed route   --             0 violations
sign-off         +12.1          hold -4.4 ps
===============  =============  ==============

Sign-off failed on output hold at FF: 63 read-lane feedthroughs into
outer_rd_data missed by up to 4.4 ps (89.6 ps in all). The narrower tile
shortened those paths, and the flow's hold margin of 6 ps did not cover the
difference between its estimate and the extraction, so tile run H2 repairs
hold with a 12 ps margin. Power fell from 23.6 to 23.1 mW and the wire from
220,170 to 210,910 um.

Top run 11: the first floorplan
-------------------------------

The first floorplan came to 743.958 x 124.470 um, 100 um2 over the goal,
because the die was widened by 3.5 um until an M5 pair landed in the east
margin. That margin now gets an M5 pair of its own, which gave 740.394 um.
Sized on the core height and with a tie for every tie load, as the
utilization check counts them, the die is 742.176 x 124.470 um (92,378 um2,
5.96:1).

The static drop of the floorplan grid, with 3 mW a SRAM, the tiles at their
load and 45 mW spread over the center (make top-floorplan-ir), was 221 mV on
VDD in both lane columns. Each 7 um lane column held one VDD M7 strap, and it
lay exactly over a VDD M5 strap, where pdngen drops the via stack to the
rails, so the column's rails hung on one M5 strap 120 um long. With core M7
at an offset of 3.096 um instead of 2.016 um the drop is 0.93% VDD and 1.12%
VSS, worst in tiles w1 and w3, within the 2.5% share. The M6 straps over the
SRAM rows and the M5 straps on their bars (review D2) carry the SRAMs: they
drop under 2 mV.

Global placement of the first try reached -12.9 ps, but it had spread logic
into the clock band under the tiles, whose rows are kept until after placement.
Legalization then had to bring over 1,000 cells back past the south SRAM row,
and it gave up after 23 minutes (DPL-0036). The band now loses its rows and
taps before placement.

The second try placed at -105.7 ps and legalized at -104.3 ps. The worst
paths run from din_row_start and din_valid through the window's enable logic
into bank_read_enable and bank_write_enable: the din ports sit on the north
edge, beyond the north SRAM row, and the port buffer (HB3xp67) took 117 ps on
9.4 fF against 65 ps in top run 10. The clock tree step then failed to
legalize 35 cells, first of them a root delay buffer that the tree builder had
put next to the clock port, under the south SRAM row where there are no rows.
The clock ports now enter at the south end of the west lane column, and the
trunk and SRAM clock buffers keep to the lane columns and the band.

Top run 12: logic in the end margins
------------------------------------

Run 12 used the routed tile's views and the new clock scripts. Global
placement ended at -2,785 ps. With the SRAM gaps closed, the open area of the
center is about 6,900 um2 (the band and the two lane columns) for 4,900 um2 of
cells, and routability-driven placement inflated them by 40% to 6,745 um2. At
a target density of 0.70 that does not fit, so placement spilled logic into
the 2 um end margins at both ends of the strip, 300 um from the center, and
the resizer strung twelve buffers along each such wire. Legalization failed on
386 cells.

.. image:: pictures/sdfec_top_run12_center_gp.png

Top run 13: the gaps opened
---------------------------

Run 13 let cells stand in the gaps between SRAM columns, with an M5 pair in
the middle of each gap so that their rails are fed (the regular M5 pitch had
left one gap without a strap, PDN-0179). Placement saw 57.0% utilization
instead of 68.8%, and routability inflation was off. Global placement
diverged at a target density of 0.75 and again at 0.70 (GPL-0305, overflow
stuck at 0.91 after 1,900 iterations). The gaps are 2.6 um wide and 35 um
tall, between halos, and their rows are cut up by taps; the same error ended
earlier attempts to put a blockage over the clock band.

Top run 14
----------

Run 14 closes the gaps again and places at a target density of 0.80 with
routability inflation off, so that 4,900 um2 of cells fit the 6,900 um2 of
band and lane columns. Nothing spilled: global placement reached -26.1 ps.
Legalization moved cells far enough to lose 144 ps (-170.1 ps), and the
clock tree left -277.1 ps before repair. Setup repair brought that to
-48.2 ps, worst at the enable of the window's new read-address clock gate
(u_window.u_icg_read_address), whose enable must arrive half a cycle early
and comes from the scheduler's records. Hold repair found 3,300 endpoints,
added 23 buffers before it ran out of room, and legalization then failed on
one of them (DPL-0036), so the run stopped inside the clock tree step.

The new clock scripts balanced 204 branch groups with 102 pads to means of
433.9 to 522.0 ps at placement (4 of the builder's delay buffers taken out,
10 cells of late branches sized up), and put the eight tile pins 4 pads each
at 439.1 ps, with the top's sinks at 692.8 ps against a target of 680.6 ps
(tile insertion 241.5 ps). The skew script was not run on it, since the stage
did not finish.

Top run 15: the one-row center with the taller tiles
----------------------------------------------------

Run 15 is the fallback the plan names: the one-row center (TOP_SRAM_ROWS 1,
density 0.55 with routability inflation, as in run 10) on the tiles of run H.
Its floorplan is 818.694 x 124.470 um, 101,902 um2 and 6.58:1, so it misses
both the die goal and the aspect limit before anything is placed. Timing-driven
global placement diverged (GPL-0305) with the clock band closed before
placement, the same error that had kept the band open until after placement in
runs 9 and 10.

Top run 16: run 14 on the signed-off tile
-----------------------------------------

Run 16 restarted run 14's placement with the views of the tile as signed off
(the ECO variant of tile run H2) and a legalization reach of 60 um from the
clock tree on, which let hold repair's buffers by the SRAMs' far pins reach
the band. The clock tree step finished: setup -48.2 ps after setup repair,
worst again at the read-address gate's enable, and -106.7 ps after hold
repair, which put delay cells on paths that setup needed. Global route
overflowed: 15,300 congested gcells after 5 extra iterations and 15,416 after
10, horizontal in the band's middle and vertical over the SRAM columns, and it
was stopped in its second round.

Two faults of the set-up came out of its logs. The port buffers of din_llr
were HB3xp67, the hold delay cell, which took 196 ps on 19 fF. And the cells
that global placement had left beside the north row's pins (din port buffers,
the SRAMs' tie cells) could move only 27 um up or down, so legalization sent
them 54 um sideways into the lane columns: placement went from -26.1 to
-170.1 ps in legalization. One SRAM (bank 1) was hung on a leaf buffer of
apb_pclk's tree, since the SRAM clock script took any ungated leaf.

Top run 17: the fixes, and the band's congestion
------------------------------------------------

Run 17 placed again with BUFx4 port buffers (BUFFER_PORTS_ARGS) and a
legalization reach of 60 um, and its SRAM clocks were taken only from leaves
of clk's tree. Placement reached -0.7 ps and legalization -1.6 ps. After the
clock tree, setup repair left -37.7 ps at the read-address gate's enable, and
hold repair, with 3,605 endpoints found, took it to -145.9 ps: the feeder's
registers were clocked 107 ps before the mean arrival that the din budgets
count from, and the hold buffers landed on the din paths. Global route then
overflowed by more than run 16: 18,974 congested gcells after 5 extra
iterations, 28,231 horizontal and 35,441 vertical tracks over.

.. image:: pictures/sdfec_top_run17_overflow.png

The map (horizontal layers above, vertical below, the SRAM columns outlined)
shows where. Horizontally the band is over capacity along its whole middle,
where the lanes, the rotators and the read data of 16 banks cross the center
east-west, and over the outer SRAM columns, where those buses climb over the
SRAMs. Vertically the band's middle is over where the din and dout buses and
the SRAMs' own pins meet the east-west buses. The band is 52 um tall between
the halos; its horizontal tracks on M2, M4 and M6 are about 3,200 before the
grid's share, and the buses that must cross it take more. Widening it costs
die area that the goal does not have (92,379 of 92,500 um2), so the floorplan
cannot remove this cause. The two-row center met its starting utilization: the
project's check gives 51.99% of the center span outside SRAMs and halos on the
floorplans of both runs (``make layout-utilization-top`` with
LAYOUT_TOP_FLOORPLAN set to each run's 2_1_floorplan.odb).

Summary
-------

=========  ====================  ==================  ============================
run        reached               setup WNS ps        stopped by
=========  ====================  ==================  ============================
top 11a    detailed placement    -12.9 (placement)   cells in the clock band,
                                                     DPL-0036
top 11b    clock tree            -104.3 (legalized)  root buffer under the south
                                                     SRAM row, DPL-0036
top 12     detailed placement    -2,785 (placement)  logic spilled into the end
                                                     margins, DPL-0036
top 13     global placement      --                  GPL-0305 at 0.75 and 0.70
top 14     clock tree            -48.2 (repaired)    hold buffers found no room,
                                                     DPL-0036
top 15     global placement      --                  one row: 6.58:1, 101,902 um2;
                                                     GPL-0305
top 16     global route          -106.7 (repaired)   15,416 congested gcells
                                                     after 10 iterations
top 17     global route          -145.9 (repaired)   18,974 congested gcells
                                                     after 5 iterations
=========  ====================  ==================  ============================

Runs 11a and 11b used the views of the placed tile run H, runs 12 to 14 those
of the routed tile, runs 16 and 17 those of the tile as signed off (the ECO
variant of tile run H2). Run 11a had the RTL of the first pass, the later runs
the clock gates of the idle-power change.

What decided it: the two-row center's first global routes (runs 16 and 17)
overflowed by thousands of gcells in the band and over the SRAM columns, with
the band's logic placed and legalized within 2 ps of the clock. Room for the
clock tree's and hold repair's cells, the first cause that runs 11 to 14
showed, was settled by the legalization reach; the congestion is a cause that
the floorplan cannot remove within the die goal. As the plan says for that
case, the top went back to the one-row center on the taller tiles (top one-row
record), and the outline, aspect and utilization stand in signoff/pending with
these runs behind them: the first two-row center (top run 1), the turned SRAMs
(top run 2), the one-row center (top runs 3 to 10) and runs 11 to 17.

Channel nets
------------

flow/sdfec_top/channel_routes.tcl draws every tile-to-tile channel net as a
fixed straight wire from pin to pin on the pin's layer and track (6,072 nets),
and blocks M2, M3, M5 and M7 over the two channels beside the center so that
the 2,238 nets from the center to tiles e0 and w0 cross them on M4 and M6
alone. It is meant for the hook before global route
(PRE_GLOBAL_ROUTE_TCL) and is not in the flow yet. On copies of top run 10's
clock-tree database, global route skipped the 6,072 pre-routed nets and
converged with no overflow, and the channel check found all of them straight
(run 10 had 1,698 nets off track). Detailed route of a cut-down top (the
tiles and the 2,352 cells on center-channel nets) did not converge: 1,019
violations after 10 iterations, almost all where the router ran M3 and M5
through the blocked center channels, since the nets fan out vertically there.
The fan-out must move to the center's edge, next to the lane registers, before
the stage can go into the flow. The stage stops with an error on a net that
is not a straight pair of facing pins or that is already routed, and was seen
to do so on run 10's routed database.
