Hollyhock-SDFEC layout checks
=============================

The block implementation specification sets a few layout targets that the
``signoff`` run does not measure: the starting utilization of each level, the
share of SLVT cells, the area taken by hold buffers, the shape of the nets in
the 4 um channels between the tiles, the top's wires over the tiles, and the
slew at the clock pins in both modes at both corners. We check each of them
with a script of our own in ``scripts/layout_checks``, run from
``mk/layout_checks.mk``.

Every check copies its database into ``build/checks/layout/copies`` first,
since the flow may rewrite it while the check runs, and fails when the database
is missing. It prints one line that starts with ``pass`` or ``FAIL`` and gives
the figure and the database it read, and it exits non-zero on a miss or when it
cannot run. The default databases are the final ones (``6_final.odb``) of each
level, and the floorplans (``2_1_floorplan.odb``) for utilization.

==============================  ==============================================
target                          what it runs
==============================  ==============================================
``layout-checks``               every check below, and fails if any failed
``layout-checks-tile``          the five checks of the tile
``layout-checks-top``           the eight checks of the top
``layout-faults``               every planted fault, each expected to fail
==============================  ==============================================

A single check runs as ``make layout-utilization-tile`` (or ``-top``),
``layout-slvt-tile``, ``layout-hold-tile``, ``layout-clock-slew-tile``,
``layout-spares-tile``, ``layout-channels`` and ``layout-over-tiles``. The
databases can be named on the command line, for example ``make layout-channels
LAYOUT_TOP_DB=build/sdfec_top/results/asap7/sdfec_top/base/5_1_grt.odb``. The
variables are ``LAYOUT_TILE_DB``, ``LAYOUT_TOP_DB``, ``LAYOUT_TILE_FLOORPLAN``
and ``LAYOUT_TOP_FLOORPLAN``.

Starting utilization
--------------------

The target is 52% at both levels. The check reads the floorplan database,
which holds the synthesized netlist with every flop swapped for its scan twin
and the tie cells of the floorplan step, before taps, placement and repair.
(The floorplan step does run a setup repair of unbuffering, sizing and Vt
swaps. It changed nothing in the runs below.) Standard cells count with their
full area, and fill, decap and tap cells are left out.

In the tile the cell area is divided by the core area. At the top the core is
reduced by the footprints of the eight tiles and by each SRAM with its halo
(``MACRO_PLACE_HALO``, 1 um), so the channels, the clock band and the end
margins stay in. The line also gives the figure over the center span alone,
which is how the floorplan sizes the center.

A tolerance of 0.25 points is allowed. The tile's core width is rounded up to
whole sites, which can cost up to 0.07 points, and the tie cells are added
after the core is sized.

Share of SLVT cells
-------------------

At most 25% of the cells of each level may be SLVT, which means a master name
ending in ``_ASAP7_75t_SL``. The check counts the standard cells of the
level's final database, without fill, decap and tap cells. At the top the SRAMs
and the tiles are not counted, since the tile's cells are counted in the
tile's own run.

Hold buffers
------------

The buffers that hold repair inserts must take under 8% of the cell area of
each level. ``repair_timing -hold`` names each buffer ``hold<n>``, under the
hierarchy of the net it repairs (``u_lanes/hold5235``). We confirmed this by
running a hold repair on a copy of the placed tile, which inserted 153
``HB4xp67_ASAP7_75t_R`` buffers, every one named that way. The check adds up
the area of the cells so named and divides it by the area of all standard
cells (fill, decap and tap cells left out).

The flow's logs guard the naming. The check reads the logs of the database's
stage and those before it (``4_1_cts.log`` for ``4_cts.odb``), adds up the
``Inserted N hold buffers`` lines, and fails if the logs report buffers while
no instance carries the name.

Channel nets
------------

Every net that crosses a channel, between two neighbouring tiles or between
the center and tile ``e0`` or ``w0``, must join pins on one track, run
straight and have no cell of the top on it. The check finds these nets from the
tiles' ``inner_*`` pins, which face the center, and judges them as follows.

* Between tiles, the net joins exactly the ``inner_*`` pin of the outer tile
  and an ``outer_*`` pin of the next tile towards the center, both on their
  facing edges, on one layer and at one y. No other cell or port is on it.
  Every ``outer_*`` pin of tiles 0 to 2 must lead to such a net.
* From the center, the tile pin is on the inner edge, no cell on the net lies
  in the channel, and no tile but the other side's innermost one is on it
  (reset and scan enable reach ``e0`` and ``w0`` on one net).
* On a routed database, every wire or via of the net that reaches into the
  channel must be a wire on the pin's layer, centred on the pin's track, and
  these wires must span the channel from side to side.

Tile outputs that nothing at the top loads are left out: the inner write-back
lane 3 of tiles 1 to 3, since a tile has three outer write-back lanes, and
some decision and correction bits of ``e0`` and ``w0`` (980 pins in all). The
clock pin of a tile is not an ``inner_*`` pin and is not judged here.

Without detailed routing the pins and cells are still judged and the global
route guides, if any, are counted, but the check fails, since the wires are
what it is for.

Wires over the tiles
--------------------

No routed signal wire of the top may lie over a tile, on any layer. The check
reads every wire and via of every net that is not power or ground. A shape that
reaches into a tile's footprint passes only if the part inside lies within one
pitch of a pin of that tile on the same net, which is where the wire lands on
the pin. On a database without detailed routing it counts the global route
guides that lie wholly inside a tile and fails.

Clock-pin slew
--------------

Neither ``sdfec_tile.sdc`` nor ``sdfec_top.sdc`` sets ``set_max_transition``,
so no SDC limits the slew at a clock pin. The check says so in its line and
then holds every clock pin to its Liberty ``max_transition`` (320 ps for the
ASAP7 cells), in modes ``func``
and ``shift`` (each read with ``SIGNOFF_MODE`` set) at the slow and fast
corners. A clock pin is an input in the clock network of any cell but a buffer
or an inverter, which takes in the flops, the clock gates and the macros'
clock pins. Pins whose Liberty gives no limit (a macro's view may give none)
are named in the line and not judged.

Parasitics are extracted from the wires of a routed database and estimated
from placement otherwise. The libraries are those of the flow's settings for
the level (``make vars``, written into the check's own folder).

If an SDC sets ``set_max_transition`` later, the check takes its tightest value
that can reach a clock pin and holds every clock pin to it as well as to
Liberty. It reads that value from the file itself, because the timer's
``report_check_types`` leaves out ``-clock_path`` limits, and it fails on a
value it cannot read.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only fixes. The flow adds
them after global placement, on a lattice over the tile's core and over the
top's center span, and legalization then moves them with the other cells. A
group holds twelve cells named ``spare_gNN_ROLE``, one of each role
``inv0``, ``inv1``, ``buf0``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``,
``ao22``, ``xor2``, ``flop0``, ``flop1`` and ``tie``. The tie cell
``spare_gNN_tie`` is a ``TIELOx1`` and drives the group's net
``spare_gNN_low``. The check reads the final database of a level (``make
layout-spares-tile`` or ``layout-spares-top``) and judges the following.

==============  ==============================================================
item            rule
==============  ==============================================================
reach           every placeable point within 25 um of a group
share           spares are 0.75% to 1.5% of the level's standard cells
legality        every spare on a row's site grid, in the row's orientation,
                and overlapping no cell
placement       every spare outside macro halos and placement blockages, in
                the tile inside the core, and at the top inside the center
                span, so that none is in a channel, over a tile or in the
                clock band under the tiles and channels
dont_touch      set on every gate and tie cell, never on a flop
ties            every input of an unused spare on its group's tie net
scan            a used flop has SI and QN on a scan chain, CLK on a clock net
                and SE on the scan enable
names           ``spare_gNN_ROLE`` with a known role, one cell of every role
                in each group
==============  ==============================================================

A placeable point lies on a row, outside every macro with its halo and
outside every hard placement blockage, and inside the region (the whole core
of the tile, and at the top the span between ``center_x0`` and ``center_x1``
of the strip geometry that the database records). The flow leaves no halo on
the macro instances, so the check takes ``MACRO_PLACE_HALO`` (1 um) from the
top's settings. Points are taken on the centre line of every row, at most
1 um apart and at both ends of every free piece of the row. Each group stands
at the centroid of its cells' centres, and the distance from a point is to the
nearest centroid. The line gives the farthest point and its nearest group, and
also the farthest cell of any group from its own centroid. A table of every
group's centroid, cells and spread is written beside the database copy
(``spares_tile.groups.txt``).

The 25 um is the reach of a metal-only fix. The flow places the groups within
22 um (``SPARE_COVER``) before legalization, which leaves 3 um for
legalization to move them. The share is about 1% of the cells, and the window
reaches further above than below because the top adds groups along its SRAM
row to bring the gaps between SRAM columns within reach.

A spare counts as used once one of its outputs drives anything. An unused one
must have every input on its tie net, the clock pin of a flop included, so an
unused flop is on no scan chain. A used flop must have SI driven, through
buffers or inverters at most, by a flop, a tile's scan output or a port, and
QN must reach an SI, a tile's scan input or a port. Its CLK and SE must be on
nets that clock and enable flops of the level's own netlist.

The check fails on a database that was not legalized, since the reach is
meant after legalization. Every fault is written to the list beside the copy,
and the line counts them by item.

``make layout-fault-spares`` takes group ``spare_g00`` out of a copy of the
top and expects the reach to fail. It first runs the check on the copy as it
is and stops if that copy is already out of reach. The group stands at the
south-west corner of the center span, which it leaves about 40 um from the
next group. The tile is not used for this fault because one group less still
leaves its core within reach. Without ``spare_g00`` the routed tile's
south-west corner lies 24.9 um from ``spare_g04``.

The check was run on the databases of the base built with spares: the tile's
routed database (the ECO variant) and, since the top had not been routed yet,
the top's global placement (``3_3_place_gp.odb``) and its legalized placement
(``3_5_place_dp.odb``). Each run took 5 to 9 s.

==================  ======  ===================  ===================  ======  ==================
database            groups  spare cells          farthest point       spread  result
==================  ======  ===================  ===================  ======  ==================
tile, routed        32      384, 1.04% of        12.31 um at (1.08,   2.64    FAIL, 64 ties
                            36,986 cells, 1.02%  89.78), ``g20``
                            of cell area
top, global         36      432, 1.45% of        21.01 um at          2.28    FAIL, 72 ties,
placement                   29,857 cells, 1.22%  (340.74, 64.94),             159 legality,
                            of cell area         ``g15``                      5 placement
top, placed         36      432, 1.44% of        20.89 um, as above   2.45    FAIL, 72 ties
                            30,095 cells, 1.21%
                            of cell area
==================  ======  ===================  ===================  ======  ==================

No database passes yet, because the clock pin of every spare flop is left
unconnected instead of on the group's tie net (two flops in each group). With
those pins tied on a copy of the routed tile, the tile passes. The tile's
farthest point is on the west edge of its core. The top's lies in the 0.9 um
gap between the second and third SRAM from the west, near the SRAMs'
mid-height. In the global placement five cells of ``spare_g14`` lie in the
halo of the westmost SRAM, since a group is laid out eastwards from its place,
and legalization moves them out. The top's share will fall once the clock
tree and repair add their cells (release 1.1's routed top had 36,314). The
planted fault was caught on the top's placed database. Without
``spare_g00``, 932 of 69,688 points lie over 25 um from a group, the farthest
39.6 um away at the span's south-west corner.

Results
-------

The tile was being rebuilt while these checks were written, and its clock tree
step stopped in hold repair (RSZ-0060, 7,074 hold buffers inserted, then the
maximum buffer count). Neither level has a final database yet, so the checks
on final databases fail as missing, and the table gives what they gave on the
latest databases that existed.

=====================  ===========  ==================================  =========  =======
check                  level        figure                              stage      result
=====================  ===========  ==================================  =========  =======
starting utilization   tile         51.96%                              2_1        pass
starting utilization   top          20.16% (center span 28.8%)          2_1        FAIL
SLVT share             tile         0.00% (1 of 32,824 cells)           3_place    pass
SLVT share             top          6.07% (1,764 of 29,062 cells)       3_place    pass
hold buffers           tile         0.00%, no hold repair yet           3_place    pass
hold buffers           top          0.00%, no hold repair yet           3_place    pass
channel nets           top          8,308 nets, pins aligned, no cell,  3_place    FAIL
                                    not routed
wires over tiles       top          not routed                          3_place    FAIL
clock-pin slew         tile         1,679 ps against 320 ps, no tree    3_place    FAIL
clock-pin slew         top          22,280 ps against 320 ps, no tree   3_place    FAIL
=====================  ===========  ==================================  =========  =======

The top's starting utilization misses the target because the row of sixteen
SRAMs sets the center's width (193.8 um against 130.8 um by the 52% rule, as
the Floorplan section of the design specification says). The slew figures on
placed databases come before the clock tree, so every clock net is one driver
with all its pins, and they show only that the check reads and judges the
pins (4,801 in the tile, 6,631 at the top). At the top, 40 clock pins have no
limit in their Liberty and are named but not judged: the ``clk`` pins of the
eight tiles, whose views give none, and the ``rclk`` and ``wclk`` pins of the
SRAMs, whose Liberty gives only a library ``default_max_transition`` of
0.227 ns that the timer does not apply to them. The hold figure of the tile
after its clock tree will be far above 8% if the 7,074 buffers of the stopped
run are needed, about 14% of the cell area at the 0.10 um2 of the buffers in
our own repair run. The top's clock tree step stopped in hold repair the same
way (7,805 buffers inserted), so neither level has reached global route, and
the guide counts of the channel check have not yet run on a real global route.

Planted faults
--------------

Each fault script in ``tests/faults`` makes a faulty copy in
``build/checks/layout/faults``, and its target runs the check on it and passes
only if the check fails with the planted fault named in its line or in its list
of faults.

==========================  ==================================  ===================================
target                      fault                               line of the check
==========================  ==================================  ===================================
layout-fault-utilization    20 rows off the top of the tile's   54.78% in a core of 8,080.8 um2
                            core
layout-fault-slvt           every third cell swapped for its    33.34% (10,942 of 32,824 cells)
                            SLVT twin
layout-fault-hold           4,914 ``hold<n>`` buffers spliced   10.00% of cell area
                            before flop D pins
layout-fault-channels       a buffer in the channel between     ``u_tile_e1/inner_rd_data[0]``
                            ``e0`` and ``e1``                   joins 0 tile pins, 1 top-level
                                                                cells
layout-fault-channel-jog    straight wires drawn on every       the straight wires pass, the step
                            channel net, one stepping through   fails (leaves the track, via on
                            M5                                  M4-M5)
layout-fault-over-tiles     an M5 wire across ``e2``            wire on M5 over ``u_tile_e2``
layout-fault-clock-slew     SDC copy with                       limits slew to 5 ps, 1,679 ps
                            ``set_max_transition -clock_path    against 5 ps
                            5``
==========================  ==================================  ===================================

The faults were run with ``make layout-faults``, on the tile's floorplan and
placed databases and on the top's placed database (``LAYOUT_TILE_DB`` and
``LAYOUT_TOP_DB`` named on the command line), and all seven were caught. Note
that the placed tile already misses its Liberty limits before the clock tree,
so there the slew fault shows that the SDC's limit is read and applied. It
will tell more on a database with a clock tree. The same straight wires drawn for the channel fault also pass
the check of wires over the tiles (8,387 routed nets), which shows that the
landings on the tiles' pins are allowed.
