sdfec_top: first placement and global route
===========================================

The top went through synthesis, floorplan, placement and the clock tree at
833 ps with both corners loaded, on the tile views written from the tile's
first detailed placement (107.5 x 105.6 um). Global route ran into overflow in
the center span and was stopped in its tenth extra iteration, so no global
route database was written. The layout picture is of the clock tree stage
(4_cts.png in the reports).

What failed on the way, and the fixes
-------------------------------------

Global placement diverged (GPL-0305) whenever the clock band under the tiles
held no free rows: behind a soft blockage, a hard one, or with its rows cut.
With the band's rows open it converged in about 400 iterations, but the timing
repair inside global placement grew the cells and about 1,900 of them spilled
under the tiles. The band now stays open through global placement and loses its
rows and taps under the tiles right after it. Legalization, allowed 220 um,
moves the spilled cells back into the center, and the clock tree step gives the
band new rows and taps.

A blockage over the band's taps also failed legalization's row check
(DPL-0004), which is why the rows are cut rather than blocked.

Hold repair after the clock tree stopped at RSZ-0060 with 7,472 buffers. The
post-tree repair now fixes setup only.

The SDC first bounded the clk to apb_prdata snapshot path by 833 ps after the
port's 4 ns output budget, which gave -3.3 ns. That path now gets the core
period plus the budget. The early sign-off then found the SRAM check derate
helping, ports without budgets in shift mode, and the tiles' constant outer
lane 3 and passed-on scan enable as unconstrained endpoints. All of them are
fixed in the SDC and the configuration.

Figures
-------

==========================  ==========  ===============  ==========  ==========
stage                       cells       cell area um2    func WNS    func TNS
                                                         at SS, ps   at SS, ns
==========================  ==========  ===============  ==========  ==========
synthesis                   23,330      4,082 (flops as
                                        SDFH)
global placement                                         -86.9       -24.3
detailed placement          27,669      4,526            -96.3       -25.8
clock tree, setup repair    29,566      5,251            -487.6      -611.9
==========================  ==========  ===============  ==========  ==========

The synthesized count includes 2,496 buffers and ties. The flow's own timing
(scan enable free, 330 ps budget) read -576 ps after placement, all on shift
paths through the scan enable tree. SLVT is 7.5% of the synthesized cells.
Utilization of the core with macros is 88.8% after placement, and the center's
free area is 54.8% used.

Global route overflows in the center and barely recovers:

================  ================  ===================  =================
extra iterations  congested gcells  horizontal overflow  vertical overflow
================  ================  ===================  =================
5                 10,005            15,609               4,293
10                9,049             14,537               3,153
================  ================  ===================  =================

Horizontal overflow lies across the whole center (x 448 to 577 um) and is
worst in its west 16 um (6,141 at iteration 10), where the west lane registers
and the first SRAM column meet, and in its south 20 um. Vertical overflow sits
at the west edge of the center and in the west channel (x 432 to 464 um), low
in the strip. Past the center's edges there is almost none. The horizontal
overflow at the west edge is the vertical cut the plan warned of. The bank
buses of all 16 banks reach the west lanes there, over SRAM rows that leave
only M6 (and M2 and M4 between the rows) for horizontal wires.

==================================  =====================
step                                time
==================================  =====================
synthesis                           0:35
floorplan, macros, taps, grid       1:10
placement                           5:40
clock tree                          3:45
pin access                          3:35
global route, 10 extra iterations   about 17 min, stopped
==================================  =====================

Not done
--------

Hold repair, the reset of the SRAM and tile clock pins onto the register tree,
a routable global route, and every check after it. Placement guidance for the
lane registers was not set (a region made global placement diverge). Even so,
2,090 of 2,184 lane flops landed within 15 um of their edge.
