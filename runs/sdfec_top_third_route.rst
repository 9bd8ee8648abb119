sdfec_top: SRAMs upright in one row, first global route through the flow
=========================================================================

This run took the top from the floorplan through placement, the clock tree
and the flow's global route (`make top-grt`) at 833 ps, with both corners
loaded and 8 threads, in the scratch folder build/flow_top3. Synthesis, the
netlist and the tile views are those of the second run. The SRAMs stand
upright (R0) in one row of 16 instead of four rows of four turned R90, and
the SRAM grid has half as many M7 straps. Pin access now passes and the
global route converges with no overflow.

Why pin access failed
---------------------

The second run stopped in pin access::

   [ERROR DRT-0073] No access point for u_window.gen_bank\[0\].u_sram.u_macro/rdata_out[0] (fakeregfile_128x64).

It was not a problem of that one pin or of its corner. The pin access run by
hand in a session that seemed to succeed had failed with the same DRT-0073.
The error was caught, and its count of pins without access used
getAccessPoints, which was not empty for any pin even after the error, so
every pin looked served. Counted
by preferred access points, all 210 signal pins of every SRAM were left
without any, because the router writes none back after the error.

We then ran pin access on bank 0 alone, disconnecting each failing pin and
running again. At least 40 pins fail (the loop stopped at 40): rdata_out[0],
[5], [8], [13] and so on, every fifth or third pin up the edge. They are the
pins that lie across the end of one of the SRAM's M4 supply bars. Every pin is
a 24 x 24 nm M4 square on the abstract's west edge, and the bars (VDD and
VSS, 96 nm wide, 0.768 um apart each) start 24 nm east of the pins. M4 needs
72 nm next to a shape wider than 25 nm.

Upright, M4 runs east-west, so the router leaves these pins straight west
along M4, away from the bar. Turned R90, the pins are on the south edge and
M4 runs along it. The only ways in are then a via up to M5, whose M4
enclosure reaches 11 nm past the pin beside the bar, or M4 along the edge
beside the bar, and both break the 72 nm. rdata_out[0] is simply the first
such pin. The same bank at the same place in the same database passes with
R0 and MY and fails with R90, MXR90 and R270, so no change to the grid,
halo, blockages or via-in-pin settings can help. Nothing of ours lies near
the pin (no special wire, obstruction or blockage within 0.5 um).

The fix is in the floorplan: the SRAMs stay upright. Four rows of upright
SRAMs would be 134 um tall, so they stand in one row, which takes the same
33.6 um of height as the four turned rows, as the second run estimated. The
width of the row sets the center at 193.8 um (196.8 um after the M5
stretch), so the die grows from 864.9 to 899.5 um.

Vertical overflow
-----------------

The vertical overflow of the second run sat over the SRAMs of the two middle
columns, where four turned SRAMs were stacked north-south and the rotator
stages by one and by two joined pairs in neighbouring rows. In one row these
stages run east-west, in the bands above and below the row, where every
layer is free. North-south wires meet one SRAM (33.6 um) and have a 3.2 um
gap with every layer after each 8.36 um of SRAM.

Over the SRAMs the SRAM grid's M7 straps took about a third of M7. Upright,
the M7 straps land straight on the east-west M4 supply bars, which span the
SRAM's width (8.26 um). At a pitch of 5.12 um instead of 2.56 um two strap
pairs still cross every bar, and the straps take about a fifth of M7. The
floorplan check now counts the bars that a grid via lands on::

   pass all 1408 SRAM supply bars meet the grid

Figures
-------

Slack is setup at SS in func mode (scan enable low), with placement parasitics
and ideal clocks before the tree::

   func  slow setup WNS     46.8 ps TNS        0.0 ps (3_3_place_gp)
   func  slow setup WNS     49.5 ps TNS        0.0 ps (3_5_place_dp)
   func  slow setup WNS   -209.3 ps TNS   -60803.3 ps (4_1_cts)
   func  slow setup WNS   -444.7 ps TNS  -244478.0 ps (5_1_grt)

The last line was measured in a session on the global route database, with
global route parasitics and the built tree, because the flow step runs no
repair and reports no slack.

The global route ran with the flow's arguments (30 extra iterations, a report
every 5) after pin access, which found access on all pins::

   #macroGenAp            = 63699
   #macroValidPlanarAp    = 63699
   #macroNoAp             = 0
   [INFO GRT-0018] Total wirelength: 775663 um

================  =========================  =========================
extra iterations  second run (no pin access)  this run
                  gcells, H / V overflow      gcells, H / V overflow
================  =========================  =========================
5                 1,230, 71 / 1,503           63, 73 / 1
10                619, 36 / 695               9, 12 / 0
12                                            0, 0 / 0 (converged)
15                328, 12 / 345
20                422, 82 / 412
================  =========================  =========================

The overflow left at iteration 5 is horizontal, in single gcells in the south
band below the middle of the row (x 420 to 465 um), where the south ports
meet the logic. The final report:

=====  ========  ======  =====
layer  resource  demand  usage
=====  ========  ======  =====
M2     663,214   220,669  33.3%
M3     776,044   233,701  30.1%
M4     643,653   285,843  44.4%
M5     616,011   142,706  23.2%
M6     532,945   255,258  47.9%
M7     474,944   44,170   9.3%
=====  ========  ======  =====

======================  ==================  ==================
figure                  second run          this run
======================  ==================  ==================
die                     864.9 x 110.2 um    899.5 x 110.2 um
center width            162.3 um            196.8 um
SRAMs                   4 rows of 4, R90    1 row of 16, R0
cells after placement   28,593              28,954
wire length after
placement (HPWL)        550,694 um          542,138 um
cells after the tree    30,477              30,814
func WNS / TNS, place   +31.0 ps / 0        +49.5 ps / 0
func WNS / TNS, tree    -185.9 ps / -19.7   -209.3 ps / -60.8
                        ns                  ns
func WNS / TNS, global  not measured        -444.7 ps / -244.5
route                                       ns
pin access              DRT-0073            passes
global route            by hand, stopped    flow, no overflow
                        at 21 iterations    after 12
======================  ==================  ==================

The overflow map of iteration 5 (horizontal above, vertical below, SRAMs
outlined) and the layout picture are in the run's reports folder as
pictures/sdfec_top_third_route_overflow.png, and pictures/sdfec_top_grt.png
shows the whole strip after global route.

=========================  ======
step                       time
=========================  ======
floorplan                  1:04
placement                  4:49
clock tree                 3:53
global route with pin      7:04 (pin access 1:58)
access
=========================  ======

Checks
------

The floorplan check passes on the detailed placement with 10 items, one more
than before (the SRAM supply bars). On the second run's placement it fails on
the SRAM row and on the supply bars, as it should. The early sign-off on the
netlist passes lock, constrained, exceptions and sdc.

Not done
--------

Timing after the clock tree is worse than in the second run (-209.3 ps
against -185.9 ps, TNS three times larger) and falls to -444.7 ps with global
route parasitics. The worst paths end on the west lane registers
(gen_side[1].u_lanes.gen_lane[1].data_q[118] and its neighbours) and start
in the window, for example::

   u_window.read_parity[3]$_DFF_P_/QN           1503.9
   place9085/Y (BUFx10, fanout 59)              1669.8
   _31049_/Y (AO22x1)                  209.6    1879.4
   _31051_/Y (AOI22x1)                 192.5    2072.0

so the read mux now drives long wires across the wider center. The rotator
distances in one row (pairs 1 apart are up to seven slots, about 160 um,
apart) will add to this. Neither was analysed further, and no repair ran
after the tree or the global route. The clock reaches these flops after
44 delay buffers (1.2 ns), as in the earlier runs.

The improvement pass after legalization is still off, although its reason
(the turned SRAMs) is gone. Detailed route, hold repair and the Floorplan
section of the design specification (still two rows of eight) were not
worked on.
