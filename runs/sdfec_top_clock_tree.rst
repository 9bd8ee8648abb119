sdfec_top: the clock tree, hold repair and the center's congestion
==================================================================

Runs 4 to 9 took the top from its placement through the clock tree and
global route at 833 ps with the views of the placed, clock-tree and routed
tile (tile runs F and G). Run 3 had left the top 209 ps short after the tree
with no repair, and every fix below came out of reading the tree's paths.

Scan enable in the flow
-----------------------

The flow times func with scan_en free, so that hold repair also sees the
shift paths. At 833 ps the enable's path through the four tiles'
feedthroughs to the outermost tile's scan flops missed by 651 ps (run 4), and
every repair worked on it first. The enable changes only while the clocks run
at the shift period, which sign-off times in shift mode, so the flow now
keeps only its hold checks (set_false_path -setup in the flow's mode alone;
sign-off never reads that mode). The tile's SDC got the same line.

What the tree builder did
-------------------------

With the tiles on the clock net, the builder splits the sinks into a macro
tree and a register tree and balances the two against the tiles' insertion
from their Liberty view. It counts the 172 clock gates as macros. The top's
registers were then clocked after 26 delay buffers at the root of the
register tree, and the gates after 18 more on theirs (probe on run 5's
placement, views of the tile's clock tree)::

   tile clk pins: 8 pins     min 497.6  median 545.6  max 584.8
   sram clk pins: 16 pins    min 947.0  median 960.3  max 984.2
   flops: 6591 pins          p10 873.3  median 903.4  max 973.0
   worst slack max -108.84, hold violators 3270

With the views of the placed tile, whose clk pin still had 120 fF of
unbuffered load, the registers came at 1,357 ps. Five per cent of derate on
900 ps of unshared clock path is 45 ps a side, and the SRAMs, put on the
macro tree by the builder, were clocked 150 ps after the registers that feed
them until they were taken off it.

The tree as built now
---------------------

The tiles and SRAMs are taken off the clock net before the builder runs
(pre_cts.tcl). After it (post_cts.tcl):

1. The SRAMs' rclk and wclk go on the nearest ungated leaf of the register
   tree.
2. Each clock gate's branch is padded at the gate's clock pin until every
   group of registers reaches the latest group's mean arrival
   (gate_balance.tcl). Without this the ungated registers came up to 230 ps
   ahead of the gated ones.
3. The tiles get a trunk in the clock band: a BUFx24 every 80 um each way
   from the clock port, a riser under each tile pin, pads on the nearer
   risers, and a delay between the port and the register tree that brings
   the registers' mean to the tile pins plus the tile's mean insertion
   (clock_trunk.tcl).

Probe on the same placement, before repair::

   clock trunk: tiles at 368.2 ps, tile insertion 292.5 ps,
     top registers at 686.1 ps (target 697.3), 6 root delays
   tile clk pins: 8 pins     min 363.2  median 370.8  max 381.3
   sram clk pins: 16 pins    min 684.9  median 698.7  max 718.2
   flops: 6399 pins          p10 659.7  median 686.3  max 829.5
   worst slack max -50.79, hold violators 1649

Hold repair and congestion
--------------------------

After the tree, hold repair with BUFx2 alone (the platform's *xp* pattern
bars the hold buffers HB1xp67 to HB4xp67) inserted 5,682 buffers, 1,300 to
2,700 of them in 20 um squares of the feeder, north of the SRAM row in the
middle of the center. Global route then no longer converged: runs 6 and 7
still overflowed by over 5,000 gcells after 15 extra iterations. (A process
of run 6 outlived its stop and wrote into the same folder, so their
iteration reports are not told apart here.) Run 8 allowed the HB cells and
had the new tree; hold repair then cost 0.4% of area, but the feeder still
packed at the placement density of 0.80, and run 8 overflowed by 2,907,
2,357 and 2,043 gcells after 5, 10 and 15 iterations, all horizontal, at x 460
to 500 um and y 60 to 110 um. The center's logic fills under a third of the
span that the SRAM row sets, so run 9 places at a density of 0.55.

==============================  ============  ============  ============
figure                          run 7         run 8         run 9
==============================  ============  ============  ============
tile views                      clock tree    routed (F)    routed (F)
placement density               0.80          0.80          0.55
setup after detailed place      +37.9 ps      +37.9 ps      +28.0 ps
setup after tree, unrepaired    -49.3 ps      -48.7 ps      -129.4 ps
hold endpoints before repair    3,158         3,153         3,336
setup after tree and repairs    -230.1 ps     -162.3 ps     +3.0 ps
global route overflow, iter 5   not apart     2,907         24
global route overflow, iter 10  not apart     2,357         2
==============================  ============  ============  ============
