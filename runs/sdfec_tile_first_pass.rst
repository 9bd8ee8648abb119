sdfec_tile: first pass to GDS and sign-off
==========================================

Tile runs F and G took the tile from synthesis to GDS at 833 ps with both
corners loaded (`make tile-final`, 6 and 7 threads), and ran `signoff` in
full on each. Run F failed sign-off on static drop, setup and slew; run G
fixed all three and passed.

Clock tree and hold
-------------------

The first clock tree of this pass ran out of hold buffers (RSZ-0060 after
7,074) with a hold margin of 15 ps. A probe on the placed tile showed why:
1,572 endpoints missed hold with no margin at all (with clock wires estimated
on M5), 994 of them scan inputs and 579 the lanes' receive registers. The
chains were stitched by location only, so a shift often crossed from one
clock gate's branch to another, and the receive registers behind the lanes'
clock gates came up to 60 ps after the mean arrival that the port budgets
count from, while the inputs were credited only 25 ps.

* The chains now take the flops of one clock gate at a time (29 groups a
  chain).
* Lane inputs are credited 50 ps for hold, and every lane output must give
  50 ps back, which the registers behind the senders' own clock gates do.
* The hold margin is 6 ps, the difference that flat timing showed between a
  tile alone and in the top.

The first tree of run F then needed 1,211 hold buffers and global route 188
more. The valid bits of the write-back lanes, which enable their clock gates,
missed setup by 64 ps with the data's 600 ps budget (review P4), and got the
read lanes' 450 ps.

Sign-off of run F
-----------------

Run F routed with no violations and failed sign-off on three checks::

   FAIL  ir           drop/VDD: 0.98043 % (at most 0.5)
                      drop/VSS: 1.246 % (at most 0.5)
   FAIL  slack        setup/func/SS: -0.011741 ns, 4 of 9546 endpoints miss
   FAIL  electrical   slew/func/FF: 36 pins over; worst
                      u_chase/u_locate_icg/u_cell/SE 0.3441 ns (at most 0.32)

The drop hardly moved when the tile was fed at four times as many points
(0.96% with the top's M7 crossing every 2.7 um instead of 10.8), so it lies
in the tile's own grid: the worst cells sat between M5 straps 5.4 um apart.
Run G has M5 straps every 2.7 um, keeps 10 ps of setup margin and 10% of slew
margin in repair, and leaves the scan enable's setup to shift mode in the
flow (it held up repair at 833 ps, and sign-off never times it there).

Figures
-------

==============================  ==============  ==============
figure                          run F           run G
==============================  ==============  ==============
cells after synthesis           31,384          31,384
starting utilization            51.96%          51.96%
setup SS func (sign-off)        -11.7 ps        +3.1 ps
setup FF func (sign-off)        +107.0 ps       +98.4 ps
hold FF / SS (sign-off)         +3.0 / +8.1 ps  +2.6 / +9.0 ps
setup SS shift (sign-off)       +9,155 ps       +9,170 ps
hold buffers                    1,399           1,641 (2.39% of area)
SLVT share                      not measured    0.75%
router violations               0               0
DRC (kit deck, 36 windows)      0               0
LVS                             pass            pass
static drop VDD / VSS           0.98% / 1.25%   0.45% / 0.43%
workload power                  23.46 mW        23.64 mW
cell area                       5,002.5 um2     5,011.9 um2
core area                       8,518.8 um2     8,518.8 um2
clock skew (sign-off)           34 ps           48.5 ps
idle power (idle-power check)   not measured    1.05 mW, 4.5%
verdict                         FAIL            PASS
==============================  ==============  ==============

Run G took 69 minutes to GDS on 7 threads, 50 of them in detailed route.
Sign-off took 11 minutes at -j 7. The DRC deck ran on 36 of the die's 99
windows, and its 19,511 markers in rules that stock blocks also break are not
judged. The layout picture is pictures/sdfec_tile_final.png.
