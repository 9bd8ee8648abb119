Decoder tile: 8 patterns, clock tree and first global route
============================================================

Run E is the tile with 8 test patterns (L = 3), taken through synthesis,
placement, the clock tree and the first global route at 833 ps with both
corners loaded and 6 threads (``make tile-grt``). It is the first run with the
pattern count that the design specification fixes.

Size and placement
------------------

The flow's synthesis gives 31,384 cells (29,376 without buffers and ties) and
4,081 um2, so the die at 52% is 83.3 x 105.6 um. Setup at SS in func, with
placement parasitics and ideal clocks::

   func  slow setup WNS      4.2 ps TNS        0.0 ps (3_3_place_gp)
   func  slow setup WNS     10.9 ps TNS        0.0 ps (3_5_place_dp)

Clock tree
----------

The first attempt used the stock clock tree step, which repairs timing with
the SDC as it was read before the tree. The port budgets then still counted
from an ideal clock, while every receive register sat about 190 ps down the
tree, so each input looked 190 ps early for hold. Hold repair ran out of
buffers::

   final |  13 |  7075 |  0 | +13.5% | -186.602 | -130575.000 | u_lanes/g_back[2].data[30]$_DFF_P_/D
   [ERROR RSZ-0060] Max buffer count reached.

The tile now skips the stock repair (SKIP_CTS_REPAIR_TIMING) and reads its SDC
again after the tree (post_cts.tcl), so that at_mean_arrival counts the budgets
from the built tree, then repairs setup only. Hold repair waits for the next
pass, when the budgets will be checked against the top's views.

Global route
------------

Global route finds no overflow. M4, which carries the read lanes and their
feedthroughs, is the busiest layer at 48%, so the pin spreading of the plan
(bit i of lane m on track 16i + 4m) leaves room::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              210621         91991           43.68%             0 /  0 /  0
   M3              303232        112395           37.07%             0 /  0 /  0
   M4              232140        110785           47.72%             0 /  0 /  0
   M5              223928         20637            9.22%             0 /  0 /  0
   M6              141506         27835           19.67%             0 /  0 /  0
   Total          1111427        363643           32.72%             0 /  0 /  0

=========================  ============  ============  ============
figure                     detailed      clock tree    global route
                           placement
=========================  ============  ============  ============
setup WNS ps               +10.9         -31.4         -80.3
setup TNS ps               0             -247.6        -440.6
overflow                   --            --            0
=========================  ============  ============  ============

After the tree the worst endpoints are clock-gating checks: a read lane's
valid input goes straight into the enable of the clock gate of that lane's
receive registers. The input keeps the 600 ps outside budget of the data, and
the gate's clock arrives earlier than its registers' clocks, so the enable
misses by up to 80 ps::

   Startpoint: inner_rd_valid[3] (input port clocked by clk)
   Endpoint: u_lanes/g_read[3].u_icg/u_cell
             (rising clock gating-check end-point clocked by clk)
        600.00  931.45 ^ input external delay

The fix is a budget of its own for the valid and start bits (less outside and
more inside than the data, since one bit a lane can take a fast route across
the sending tile), with the matching output budget on the outer edge. It is
not made yet.

There is no overflow to map, so the congestion table above stands for the
map. A small picture of the placed tile would not fit in a small PNG at a
scale where cells show, so none is committed.

Not run
-------

Hold repair, detailed routing, and every sign-off check after placement.
