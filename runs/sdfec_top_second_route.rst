sdfec_top: SRAM rows turned R90, second placement and global route
===================================================================

This run took the top through synthesis, floorplan, placement and the clock
tree at 833 ps with both corners loaded and 8 threads, in the scratch folder
build/flow_top2. Three things changed since the first run. The tile views
were written again from the tile's detailed placement with 8 test patterns
(83.3 x 105.6 um, TILE_STAGE 3_place). The top RTL copies the rotator selects
per 64 bits and registers the window controls a cycle ahead. The SRAMs are
turned R90 and stand in four rows of four. The flow's global route stopped at
pin access (DRT-0073, below), so the global route figures come from the same
router run by hand on the clock tree database, without pin access.

Why the SRAMs were turned
-------------------------

The first global route overflowed across the whole center. Over an SRAM the
abstract blocks M1 to M4, so only M6 runs east-west there, and the two rows of
eight R0 SRAMs covered 67 of the 110 um of height. The first run's report gives
a horizontal capacity of 24 per gcell (0.57 um) clear of the SRAMs and 6 over
them. Summed over one column of gcells that crosses the SRAMs:

==============================  ===========  ===========  ============  ========
floorplan                       SRAM height  gcells on    gcells clear  column
                                um           SRAMs, 6     of SRAMs, 24  total
                                             each         each
==============================  ===========  ===========  ============  ========
2 rows of 8, R0 (first run)     67.2         118          74            2,484
4 rows of 4, R90 (this run)     33.4         59           133           3,546
==============================  ===========  ===========  ============  ========

At iteration 10 the first route was short by 6,141 in the west 16 um of the
center, about 219 a column over 28 columns, so the worst columns needed at
least 2,700. The four rows give about 3,500 (a little less after the SRAMs' own
M6 straps), which is a third above that. One row of 16 R0 SRAMs would leave as
much height but needs a 194 um center for the west pin gaps, so we turned them.

Arrangement and sizes
---------------------

Pairs 4 apart share a row, pairs 2 apart (modulo 8) sit in neighbouring rows,
and pairs 0 to 3 are on the east half. This is the plan's column order
0, 4, 2, 6, 1, 5, 3, 7 folded into rows, with the banks of a pair side by side.
The floorplan notes of the top (sdfec_top floorplan and power grid, Center)
give the reasoning and the rotator distances.

====  ================  ==========
row   banks, W to E     y um
====  ================  ==========
0     8 9 0 1           83.424
1     12 13 4 5         61.824
2     10 11 2 3         40.224
3     14 15 6 7         18.624
====  ================  ==========

Rows are 21.6 um apart (two M8 pitches), so every row meets one VDD and one VSS
M8 strap. The pins come to the south edge, so the band below each row is its
escape channel (13.2 um between rows, 18.4 um in the south band).

=====================  ==================  ==================
figure                 first run           this run
=====================  ==================  ==================
tile                   107.5 x 105.6 um    83.3 x 105.6 um
logic area (SDFH)      4,082 um2           4,425 um2
center width           128.6 um            162.3 um (158.4 by the rows)
center by area         124.8 um            130.8 um
die                    1016.1 x 110.2 um   864.9 x 110.2 um
aspect ratio           9.2 : 1             7.85 : 1
=====================  ==================  ==================

The rows set the center's width rather than the logic, so the free center is
38.6% used after placement, against 54.8% in the first run.

What failed on the way, and the fixes
-------------------------------------

With the SRAMs turned, their M4 supply bars run north-south, parallel to the
M7 straps. The SRAM grid now has two M6 strap pairs on each SRAM that cross
the bars (88 stacked vias a net on each SRAM) and meet the M7 straps.

Legalization passed (5.5 um largest move), but the improvement pass after it
failed its own check and then crashed::

   [INFO DPL-0310] Assigned 28593 cells into segments.  Movement in X-direction is 12001122.000000
   [INFO DPL-0314] Found 4171 site alignment problems.
   [WARNING DPL-0201] Placement check failure during legalization.
   Error: detail_place.tcl, 38 bad optional access

It passed on the same database with the SRAMs removed, and failed the same way
with the SRAMs moved onto the site grid, so it is the R90 SRAMs it cannot handle.
The top now runs without it (ENABLE_DPO = 0). In the first run it shortened
the wire length by 2.0% (470,876 to 461,415 um).

The flow's global route step stops in pin access::

   [ERROR DRT-0073] No access point for u_window.gen_bank\[0\].u_sram.u_macro/rdata_out[0] (fakeregfile_128x64).

A pin access run by hand in a session finds access points on all 210 signal pins
of every SRAM, so the error is not a pin without any access. Allowing vias in
M4 pins (VIA_IN_PIN_MIN_LAYER M4, MAX M4 or M5) did not change it, and those
settings were taken out again. This is open, and `make top-grt` fails until it
is solved.

The GUI picture now works with `QT_QPA_PLATFORM=offscreen openroad -gui`,
an explicit area and the power nets hidden. The routing congestion heat map
stays empty on a database read back from disk, so the overflow map is drawn
from the router's report by a small script instead (top-congestion-map).

Figures
-------

Slack is setup at SS in func mode (scan enable low), with placement parasitics,
ideal clocks before the tree and the built tree after it::

   func  slow setup WNS     28.2 ps TNS        0.0 ps (3_3_place_gp)
   func  slow setup WNS     31.0 ps TNS        0.0 ps (3_5_place_dp)
   func  slow setup WNS   -185.9 ps TNS   -19677.9 ps (4_1_cts)

====================  ===============  ===============  ================  ================
stage                 cells, first     cells, this run  WNS/TNS, first    WNS/TNS, this
                      (area um2)       (area um2)       ps / ns           run, ps / ns
====================  ===============  ===============  ================  ================
synthesis             23,330 (4,082)   25,752 (3,958)
global placement                                        -86.9 / -24.3     +28.2 / 0
detailed placement    27,669 (4,526)   28,593 (4,623)   -96.3 / -25.8     +31.0 / 0
clock tree, setup     29,566 (5,251)   30,477 (5,345)   -487.6 / -611.9   -185.9 / -19.7
====================  ===============  ===============  ================  ================

The synthesized area of this run is with plain flops (4,425 um2 as SDFH). SLVT
is 12.4% of the synthesized cells and 6.2% after placement. The flow's own
timing, with the scan enable free, reads -637.8 ps after placement, again on
shift paths through the scan enable tree. The clock tree stage ran setup repair
only (hold repair stays off, as in the first run). It worked on the worst 5%
of the 6,873 violating endpoints (343) and stopped with violations left
(RSZ-0062). Its worst paths were not analysed in this run.

The lane registers are less tightly packed than before. 1,523 of 2,184 lane
flops are within 15 um of their edge (2,090 in the first run).

Global route, run by hand from the clock tree database with the flow's
arguments (30 extra iterations, a report every 5) and no pin access:

================  ================  ===================  ==================
extra iterations  congested gcells  horizontal overflow  vertical overflow
================  ================  ===================  ==================
5, first run      10,005            15,609               4,293
10, first run     9,049             14,537               3,153
5, this run       1,230             71                   1,503
10, this run      619               36                   695
15, this run      328               12                   345
20, this run      422               82                   412
================  ================  ===================  ==================

The overflow fell to iteration 15 and rose again by iteration 20, so the route
was stopped in its 21st extra iteration, after about 17 minutes.

Horizontal overflow is almost gone, with single gcells scattered over the
center. What is left is vertical and lies on the SRAMs of the two middle
columns (x 397 to 468 um), most of it in rows 1 and 2. At iteration 10, 640 of
the 695 lie between x 400 and 460 um. Every row also shows a thin line along its
south edge, where the pins' M5 escapes share the tracks with wires passing
north-south. Over an SRAM these wires have only M5 and M7, and the SRAM grid's
M7 straps take about a third of M7. Much of this traffic will be the rotator
stages by one and by two, which now join pairs stacked north and south.
The overflow map is in
pictures/sdfec_top_second_route_overflow.png (horizontal above, vertical below,
SRAMs outlined).

==================================  =====================
step                                time
==================================  =====================
synthesis                           0:43
floorplan, macros, taps, grid       about 1:00
placement                           5:35
clock tree                          3:41
global route by hand, 4 threads     about 17 min, stopped at 21
==================================  =====================

Checks
------

The floorplan check passes on the detailed placement (9 items, with the SRAM
rows, orientation, pitch and pin tracks). The early sign-off on this run's
netlist passes lock, constrained, exceptions and sdc.

Not done
--------

Pin access on the turned SRAMs (DRT-0073) is unsolved, so `make top-grt` and
every step after it fail. The global route by hand did not converge and was
stopped, so no route guide, global route database or slack after global route
exists. The vertical overflow over the middle columns was not worked on. The
first things to try are fewer SRAM M7 straps (the M6 pairs now do the job
the dense M7 did) or wider gaps between the middle SRAMs for M3. Hold repair,
moving the SRAM and tile clock pins onto the register tree, and the clock
tree stage's -186 ps were not worked on either. The Floorplan section of the
design specification still shows two rows of eight.
