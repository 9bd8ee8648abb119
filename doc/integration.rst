Hollyhock-SDFEC integration notes
=================================

``sdfec_top`` is hardened as one block, with its eight ``sdfec_tile``
instances (``u_tile_e0`` to ``u_tile_e3`` east of the center, ``u_tile_w0`` to
``u_tile_w3`` west of it and mirrored MY) already placed and routed inside.
The chip holds twelve instances of ``sdfec_top``, one a slice, and each is
an independent decoder with its own clocks, resets, registers and scan
chains. This page gives what the chip team needs to place, connect, time and
test them. What the ports and registers do is in the Hollyhock-SDFEC interface
specification, and why the block is built as it is, in the Hollyhock-SDFEC
design specification.

Every figure below is marked with the run it comes from (runs/ holds the run
table). When a new run is handed off, ``make handoff`` rewrites
``build/handoff/summary.txt`` with the outline and pin places read from the
new abstracts, and the figures here are updated from it and from the new
sign-off report.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their routed databases
into ``build/handoff``, then reads them back and compares them. Nothing there
is committed. The current views are from tile run G and top run 10.

==================================  ============================================
file                                content
==================================  ============================================
``sdfec_top/sdfec_top.gds``         layout as the flow wrote it, with the tiles'
                                    layout merged in
``sdfec_top/sdfec_top.lef``         abstract, every layer the block uses
                                    obstructed over its whole outline
``sdfec_top/sdfec_top.v``           gate-level netlist, tiles as ``sdfec_tile``
                                    instances
``sdfec_top/sdfec_top.spef``        parasitics of the top, for SS and FF
``sdfec_top/sdfec_top_func.sdc``    constraints of func mode
``sdfec_top/sdfec_top_shift.sdc``   constraints of shift mode
``sdfec_tile/sdfec_tile.*``         the same views of the tile
``sdfec_tile/sdfec_tile_SS.lib``    timing model of the tile at SS
``sdfec_tile/sdfec_tile_FF.lib``    timing model of the tile at FF
``sdfec_tile/sdfec_tile_pins.csv``  tile pin map, committed as
                                    ``doc/tile_pin_map.csv``
``summary.txt``                     outlines and pin places from the abstracts
==================================  ============================================

The corners are those of the ASAP7 libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C. The platform ships one set of
extraction rules, so each level has one SPEF, and it serves both SS and FF.
It matches the parasitics that sign-off extracted, value for value. The
extraction script stops if the rules ever hold more than one process model,
since one SPEF a corner is then needed.

Each mode SDC is the level's own SDC read as sign-off reads it, with the mode
set (``scan_en`` or ``inner_scan_en`` held at 0 in func and at 1 in shift,
and the scan clock period in shift), on the routed database with its
parasitics, and then written out. Port delays are therefore written against
one register's clock pin (``-reference_pin``), the one nearest the mean
arrival at both corners, and the SDC reads only with the level's own
netlist. Timed on the hand-off views alone in OpenSTA, with the tile's
Liberty for the tiles, top run 10 gives setup -75.1 ps at SS and hold
-26.3 ps at FF in func mode, and the tile +3.1 ps and +1.8 ps, within 1 ps of
sign-off. Sign-off picks the register at each corner on its own, hence the
small difference.

The tile's Liberty files are written one corner a session by the same rule
that writes the views the top is built on, from the tile's SDC without its
driving cells. The check made by ``make handoff`` fails when a view is
missing, when a LEF pin is missing from the pin map or the other way round,
when a Liberty file's pins differ from the LEF's, when the SS and FF files
are not the slow and the fast library, when a netlist's ports differ from its
LEF's signal pins, when a GDS has another top cell, an empty cell other than
the SRAM's, or a tile count other than eight, and when a mode SDC does not
hold the scan enable as its mode requires. ``make handoff-fault`` plants
three faults (a pin dropped from the pin map, the SS file given as the FF
one, the top's GDS given as the tile's) and passes only when the check fails
on each.

Outline and pins
----------------

===========  ====================  ===========  ===========
level        outline (um)          area (um2)   run
===========  ====================  ===========  ===========
sdfec_top    899.478 x 110.160     99,086.5     top run 10
sdfec_tile   83.268 x 105.570      8,790.6      tile run G
===========  ====================  ===========  ===========

The outline that the block will be handed off with is the one-row center on
the taller tiles: a tile of 73.548 x 119.880 um (8,817 um2, the tile as signed
off) and a strip of 818.694 x 124.470 um (101,902 um2, 6.58:1, floorplan of
top run 21). The two-row strip of 742.176 x 124.470 um overflowed at global
route and was dropped. Top run 21 is routed, but its hand-off views have not
been written yet, so the views, pin places and figures below are still those
of top run 10 and tile run G. In top run 21 the clock ports enter at the
south end of the center's west lane column.

Every signal pin of ``sdfec_top`` is on M5, inside the center span of the
strip. The demapper inputs are on the north edge and everything else is on
the south edge.

================================  =====  ====  ==================
ports                             edge   pins  x (um), top run 10
================================  =====  ====  ==================
din_llr[255:0]                    north  256   428.700 to 503.004
din_valid, din_row_start          north  2     413.340, 413.532
dout_bits, dout_valid,            south  70    397.020 to 494.172
dout_row_start, dout_corrections
apb_*                             south  90    354.396 to 412.188
clk                               south  1     360.156
rst_n                             south  1     404.124
scan_en, scan_in[20:0],           south  43    351.324 to 548.124
scan_out[20:0]
================================  =====  ====  ==================

The supply pins are the M9 straps of the block's mesh, 0.96 um wide, running
north to south over the core (y 0.261 to 109.899 um) at a pitch of 10.8 um
per rail, VSS 2 um west of each VDD strap (83 straps per rail, the first VSS
centred at x 4.0 um). The M1 and M2 rails and the M8 mesh reach the east and
west edges, so the abstract also shows their ends as VDD and VSS pin shapes
there.

Clocks
------

``clk`` (833 ps) and ``apb_pclk`` (10 ns) are asynchronous to each other. In
shift mode both run at 10 ns. The block was closed with the clock ports as
ideal sources and every port budget counted from the mean arrival of the
clock at the block's own registers, which is what the chip's tree has to
balance against.

==========  ======  =============  =============  ===========
clock       port    mean arrival,  mean arrival,  run
                    SS             FF
==========  ======  =============  =============  ===========
clk         south   631.1 ps       408.0 ps       top run 10
apb_pclk    south   146.4 ps       86.5 ps        top run 10
==========  ======  =============  =============  ===========

The chip's tree should therefore treat each ``clk`` port as a sink whose
registers lie that far behind it, and clock the registers that drive ``din``
and take ``dout`` at that arrival. Each clock port was closed with a BUFx4
driving it, and the block's uncertainty is 25 ps for setup and 8 ps for
hold. The twelve instances share no path, so their skew
against each other only matters to the chip's own logic.

Inside the block the top's tree carries ``clk`` along a trunk in the clock
band under the tiles to each tile's ``clk`` pin, which sits at the south end
of the tile's inner edge on M4. In tile run G the tile's registers are
284.3 ps (SS) and 175.8 ps (FF) after that pin, and the top delays its own
register tree so that registers on both sides of every hop are clocked
together.

Port budgets
------------

A budget is the share of the period outside the block, counted from the mean
arrival above. For example a chip register clocked with the block's
registers has 330 ps for its clock-to-output and the wire to a ``din`` pin,
and the block keeps the rest of the 833 ps. A minimum of 0 means the data
may change no earlier than that same arrival.

========================================  =====  ========  =============  ============
ports                                     mode   clock     input max/min  output
                                                           (ps)           max/min (ps)
========================================  =====  ========  =============  ============
din_*                                     both   clk       330 / 0
dout_*                                    both   clk                      375 / 0
apb inputs (paddr, psel, penable,         both   apb_pclk  4,000 / 0
pwrite, pwdata, pstrb, pprot)
apb_prdata, apb_pready, apb_pslverr       both   apb_pclk                 4,000 / 0
scan_in[19:0], scan_out[19:0]             func   clk       100 / 0        100 / 0
scan_in[19:0], scan_out[19:0]             shift  clk       2,000 / 0      2,000 / 0
scan_in[20], scan_out[20]                 both   apb_pclk  2,000 / 0      2,000 / 0
========================================  =====  ========  =============  ============

A BUFx4 drives every input in the constraints (``BUFx4_ASAP7_75t_L`` in the
written SDC), and every output is loaded with 5 fF. ``scan_en`` has no budget because each mode
holds it constant. The two resets are asynchronous. ``rst_n`` must reach its
synchronizer within one ``clk`` period of the port (833 ps in func) and
``apb_presetn`` within 10 ns, and neither has a hold check. Derates are 5%
early and late, 10% on the SRAMs, whose model has a single typical view.

Resets
------

Each reset is asserted asynchronously and released through its own two-flop
synchronizer, so both clocks must run while a reset is held.

=============  =================================  ==========================
reset          minimum length                     clears
=============  =================================  ==========================
rst_n          49 clk cycles and 4 apb_pclk       the whole core, the tiles
               cycles                             and the window
apb_presetn    4 apb_pclk cycles                  the APB copy of the
                                                  configuration and transfers
=============  =================================  ==========================

At power-on both are asserted together and may be released in either order.
After ``rst_n`` is released, the block ignores ``din`` until STATUS.ready
reads 1, which takes the tile reset chain and the configuration handshake.
The chip should wait for it before sending data. Either reset can also be used
alone, with the effects given in the interface specification (Resets). In
shift mode both resets are held inactive, since the reset synchronizers are
on no chain.

Scan
----

The block has 21 chains, from ``scan_in[c]`` to ``scan_out[c]``, shifted with
``scan_en`` at 1 and both clocks at 10 ns. Every flop except the reset
synchronizers is on a chain. The ASAP7 scan flops have only an inverted
output, so a chain inverts when it holds an odd number of flops and no
inverter on the way makes up for it. The lengths below are those counted and
simulated on the routed netlists (top run 10 with tile run G).

===========  ========  ===================================  ==============
chains       clock     flops                                output
===========  ========  ===================================  ==============
0 to 7       clk       2,376 or 2,380, through u_tile_e0    as shifted in
                       to u_tile_e3 and back
8 to 15      clk       2,376 or 2,380, through u_tile_w0    as shifted in
                       to u_tile_w3 and back
16, 18       clk       1,593                                inverted
17, 19       clk       1,594                                as shifted in
20           apb_pclk  40                                   as shifted in
===========  ========  ===================================  ==============

Each tile adds one of its 8 chains (594 or 595 flops) to a chain of the top,
from ``inner_scan_in[c]`` to ``outer_scan_out[c]``, and returns through one
buffer from ``outer_scan_in[c]`` to ``inner_scan_out[c]``. The chip therefore
sees 2,380 shift cycles for a full load at most, 23.8 us at 10 ns.

Registers
---------

The APB4 slave and its register map are in the Hollyhock-SDFEC interface
specification (Registers). Each instance decodes its own word addresses
0x000 to 0x018 from ``apb_paddr[11:0]``, so the chip's APB decoder gives
each of the twelve instances its own 4 KB window.

Power
-----

The block has one supply pair, VDD and VSS, reached only through its M9
straps. The static drop budget is 3% of the supply a rail, shared as 0.5% in
the tile and 2.5% in the top. Both levels' drop figures assume the bump plan
of the design specification (Power): a 50 um pitch per rail over the tiles
and 25 um over the center span, on bump sites of 25 um over the tiles and
12.5 um over the center with VDD and VSS in a checkerboard, each pad feeding
the M9 straps under it (16 um square over the tiles, 8 um over the center).
A chip grid that feeds the block more sparsely than that moves the drop
beyond these figures.

==========  =========  =================  =====================  ===========
level       share      VDD / VSS drop     workload power at TT   run
==========  =========  =================  =====================  ===========
sdfec_tile  0.5%       0.45% / 0.43%      23.6 mW                tile run G
sdfec_top   2.5%       2.96% / 3.45%      388.0 mW, tiles and    top run 10
                                          SRAMs included
==========  =========  =================  =====================  ===========

Twelve instances take about 4.7 W at the workload of top run 10. The SRAMs'
share is an estimate, since their model gives only what its Liberty states. Inside the
block, the top's M7 straps meet each tile's M6 supply straps (20 a rail,
0.288 um wide, every 5.4 um), which are the tile's supply pins.

Placing twelve instances
------------------------

The abstract obstructs M1 to M9 over the whole outline, so no chip wire
crosses an instance and the chip routes round it. The block's signals use
M2 to M7, and M8 and M9 carry its supply mesh, so M9 over the block belongs
to the block's straps and the chip reaches them only from the bump layer
above. The abstract also obstructs the threshold-voltage implant layers over
the outline, which keeps chip cells out of it.

Around each instance the chip needs:

* Signal channels north and south of the center span (x 351 to 548 um in
  top run 10) for the 258 ``din`` pins and the 205 other pins, which are
  reached on M5 from outside the outline.
* The clock and reset sources of the Clocks and Resets sections, with
  ``clk`` entering at x 360.156 um on the south edge in top run 10.
* Bumps over the instance at the pitch given under Power.
* Clearance from the east and west edges for anything but VDD and VSS on the
  block's own M1, M2 and M8 pitch, since its rails and mesh end there.

We know of no keep-out that the block needs beyond its outline. Its own rows
stop one row (0.27 um) inside its north and south edges, and its 2 um end
margins hold the scan loop-back and tie cells of ``u_tile_e3`` and
``u_tile_w3``. The SRAM model (``fakeregfile_128x64``) ships no layout, so its
cell is empty in the GDS and its 16 instances carry nothing. The chip's
layout merge must bring the real SRAM's layout.

Sign-off status
---------------

The tile is signed off and the top is not. The table is taken from the
README and the sign-off reports of the runs named, and is updated with each
sign-off run.

==========  ===========  ===========================  ==========================================
level       run          sign-off                     misses
==========  ===========  ===========================  ==========================================
sdfec_tile  tile run G   PASS, 27 checks, setup       none
                         +3.1 ps, hold +2.6 ps,
                         drop 0.45% / 0.43%
sdfec_top   top run 10   FAIL, 24 checks passed,      setup -75.1 ps (func SS, SRAM write data
                         DRC 0, LVS pass, router 0    from the lanes), hold -26.3 ps (func FF,
                                                      ``din_llr`` into the feeder), drop 2.96%
                                                      VDD and 3.45% VSS, port skew 141 ps
                                                      against 42 ps, slew on 53 pins, levels
                                                      (passes when run again)
==========  ===========  ===========================  ==========================================

The project's own checks on top run 10 also miss flat timing across the
hierarchy (setup -75.1 ps, hold -49.3 ps), clock skew (254.3 ps against
100 ps), channel nets that leave their track (1,698 of 8,308), the top's
starting utilization (19.98% against 52%), its idle power (69.4% of workload
against 15%) and its die area goal (99,086 against 92,500 um2).

Two of the misses reach the chip directly. Until the hold at FF is closed,
``din_llr`` must stay stable for 26.3 ps after the block's mean ``clk``
arrival at FF, not 0. The port skew miss means that at SS 87 of the 742
registers on port paths are clocked up to 141 ps away from the mean that the
budgets count from.

The hand-off views themselves have not been through a chip-level flow.
There is no Liberty model of ``sdfec_top``, so the chip times the block from
its netlist, SPEF and mode SDC with the tile's Liberty, and no chip-level
DRC has read the abstracts.

Tile pin map
------------

``doc/tile_pin_map.csv`` lists every pin shape of the tile's abstract, one
line each, and is generated by ``make handoff`` (``make handoff-doc`` copies
it into doc/). The check fails while the committed copy differs from the
views handed off. Its columns are the pin, direction, edge (inner, outer, or
core for the supply straps), layer, track index on that layer, the pin's
centre in the tile's own frame (x, y) and in the frame of a west tile placed
MY (x_my, y_my), the lane and the bit within the lane for lane pins, and the
pin it faces on the neighbouring tile.

Mirroring keeps every y, so facing pins meet on one track on both sides of
the strip. A tile's outer pins face the next tile's inner pins, and its inner
pins face the outer pins of the tile nearer the center, or the center's lane
registers at position 0. In tile run G, for example, ``inner_rd_data[128]``
(lane 1, bit 0) is on M4 track 16 at y 0.780 um and faces
``outer_rd_data[128]`` of the tile nearer the center, and ``clk`` is on M4
track 4 at y 0.204 um, at x 0.100 um in an east tile and x 83.168 um in a
west one. Inner write-back lane 3 and the clock face no tile pin, since the
tile's outer edge has only three write-back lanes and the clock comes up from
the band.
