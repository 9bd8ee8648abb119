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
is committed. The current views are those of release 1.1, which is one
``make signoff`` from a clean clone of commit 67e8231 followed by ``make
handoff``. The tile of release 1.1 repeats the ECO variant of tile run H2,
with the same routed database and the same timing and drop figures as
release 1.0.
The top of release 1.1 is the flow of top run 31 (din registered at the north
edge, one clock tree over the tiles' pins, the channel stage's straight
channel nets, and the ECO stage's clock trims) built afresh, routed in detail
and taken through the ECO stage. The read-back passed all 23 of its checks
on these views.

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
On both levels of release 1.1 it matches the parasitics that sign-off
extracted at SS and at FF, value for value (compared from the name map on;
the tile's name map escapes the hierarchy divider in 1,398 net names
where sign-off's does not). The extraction script stops if
the rules ever hold more than one process model, since one SPEF a corner is
then needed.

Each mode SDC is the level's own SDC read as sign-off reads it, with the mode
set (``scan_en`` or ``inner_scan_en`` held at 0 in func and timed as an
input in shift, and the scan clock period in shift), on the routed database with its
parasitics, and then written out. Port delays are therefore written against
one register's clock pin (``-reference_pin``), the one nearest the mean
arrival at both corners, and the SDC reads only with the level's own
netlist. Timing on the hand-off views alone in OpenSTA, with the tile's
Liberty for the tiles, was not measured on release 1.1. On the views of top
run 10 and tile run G it came within 1 ps of sign-off, the difference being
that sign-off picks the reference register at each corner on its own.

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

Tile timing views against the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's SS and FF Liberty files are timing models that OpenSTA's
``write_timing_model`` builds from the routed tile, one corner a session, on the
tile's SDC without its driving cells and on the flow's own extraction. Each
input has a setup and a hold value against ``clk``, each output a
clock-to-output table over its load, and each scan return buffer a
combinational arc from ``outer_scan_in[c]`` to ``inner_scan_out[c]``. The
``clk`` pin carries the earliest and latest register arrivals. Every value
holds the tile's own clock tree, so the views are read with propagated clocks,
as sign-off reads them.

``make handoff-liberty`` times the routed tile again in OpenSTA, one corner a
session with the writer's SDC and libraries but on the parasitics that
sign-off extracted for that corner, and compares every arc of each view with
it. Setup and hold are compared with the tile as its own sign-off times it,
with its 5% derates and 3 fF port loads, because the top applies no derate to
a check arc. Delay arcs are compared without derates on either side, because
the top derates them by the same 5% as its own cells. The top's hold analysis
takes the early arrival of a delay arc from the same single value, so each
delay arc is compared twice, with the tile's latest and with its earliest
arrival. Each output is timed at the view's own load index nearest the tile's
condition (the port wire and the SDC's 3 fF), which is 2.88 fF for 1,920 of
the 2,034 clock-to-output arcs and 5.76 or 11.52 fF for the long port wires.
The clock and every input are at 0 ps slew, as the writer times them.

An arc is off when the view differs from the tile by more than 5 ps or 2% of
the tile's value, whichever is larger, and the check passes only when no arc
is off and none is missing on either side. For each arc off, the script looks
for a cause in a second timing of the tile (without derates and port loads,
with an ideal clock, with the SDC's driving cell on ``clk``, or on the late
path) and names the first that accounts for it within the same tolerance. A
named cause never passes an arc. The top times the tile from the view, so an
arc off by a known amount is as wrong there as any other, and a cause that
fits one arc by chance would hide a real error. A cause that would move a
whole kind of arc alike, such as the clock driver, is named only when it fits
every arc of that kind that is off. ``make handoff-liberty-fault`` moves the
late clock-to-output rise of ``outer_rst`` by 20 ps in a copy of the SS view
and passes only when the check fails on that arc with no known cause. The
target first makes sure that the arc is within tolerance in the view as
written.

The release 1.1 tile fails the check at both corners, with 6,050 of its 8,120
arcs off and a cause named for each. The differences below are the view's
value less the tile's, and an arc is one input or output edge.

===========================  =====  ============  =====  ============  =====  ===========================
arcs                         count  SS worst      off    FF worst      off    cause
                                    (ps)                 (ps)
===========================  =====  ============  =====  ============  =====  ===========================
input setup                  2,006  -19.0         2,006  -11.6         2,006  derates set aside
input hold                   2,008  -19.7         2,008  -12.0         2,008  derates set aside
clock to output, late        2,034  -2.6          0      -2.2          0
clock to output, early       2,034  +23.6         2,034  +13.4         2,034  late arrival only
feedthrough, late            16     -1.8          0      -1.7          0
feedthrough, early           18     -1.6          2      -1.6          2      no arc for the scan enable
clock tree                   4      0.0           0      0.0           0
===========================  =====  ============  =====  ============  =====  ===========================

The views are exactly the tile timed the writer's way. Every setup and hold
value equals the tile timed without derates and port loads to within 0.001 ps.
The derated values follow from those by the derates alone, so the port loads
move no input path, and the whole difference is the 5% derate on the data path
and on the tile's clock tree behind the pin. Setup and hold are both
optimistic for the top. At SS a setup value asks 7.9 to 19.0 ps less than the
tile needs (5.1 to 11.6 ps at FF) and a hold value 12.4 to 19.7 ps less (7.9
to 12.0 ps at FF). The worst is ``inner_scan_in[0]``, whose path into the scan
input of its first register takes 132 ps at SS without derates, against 248 ps
of clock tree to that register. The early side of every clock-to-output arc
lies 10.2 to 23.6 ps after the tile's earliest arrival at SS (6.0 to 13.4 ps
at FF), since the view holds the late arrival only and the tile's early
analysis uses the low end of the libraries' pin capacitance ranges. The top's
hold at every receiver of a tile output is optimistic by as much. The late
clock-to-output and feedthrough arcs and the clock-tree arcs agree within 2.6
ps. In release 1.1 the view had no arc at all from ``inner_scan_en`` to
``outer_scan_en``, because the flow's SDC false-paths the late one and the
writer keeps late paths only. The views are now written without that false
path, so they carry the feedthrough (1,288 to 1,352 ps at SS at the lowest
load) and a setup and hold value for ``inner_scan_en`` (2,632 and 186 ps at
SS), which the top's shift mode times (base run B3). On that tile the check
fails in the same way, with 6,052 of 8,124 arcs a corner off, each with a
named cause. The enable's setup value is 137.6 ps optimistic at SS (83.5 ps
at FF), the 5% derate of its 2.6 ns path, and its early feedthrough lies
177.5 ps after the tile's (94.8 ps at FF), since the view holds the late
arrival only. The early side has nanoseconds to spare in shift. The setup
side does not: the placed estimate of 293 ps (Port budgets) leaves about 155 ps once
the derate is counted, and only the flat timing check, which reads the tile's
netlist, times it without the views.

The flat timing check reads the tiles from their netlists and sign-off's
parasitics, so it does not share these errors. On release 1.1 it met hold by
+3.1 ps at func FF.

The check compares no transition table and no pin capacitance, times each
output at one load only, and times no slew but 0 ps. In the hand-off SPEF
of the release 1.1 top, a tile-to-tile channel net comes to about 1.4 fF with
the port wire and the far pin (index 1.44 fF), and a write-back lane into the
center to about 14 fF (between the 11.52 and 23.04 fF indexes). The top's
clock-pin slew reaches 55.1 ps at TT. None of these conditions was timed, and
the typical view was not compared.

The run takes the folders as make variables, by default those of the build.

========================  ============================================  ==============================
variable                  content                                       default
========================  ============================================  ==============================
``LIBERTY_TILE_RESULTS``  the routed tile, ``6_final.odb`` and          the tile as handed off
                          ``6_final.sdc``
``LIBERTY_SIGNOFF``       sign-off's report folder of the tile, whose   ``build/signoff/sdfec_tile``
                          ``parasitics/SS.spef`` and ``FF.spef`` are
                          read
``LIBERTY_VIEWS``         the folder of ``sdfec_tile_SS.lib`` and       ``build/handoff/sdfec_tile``
                          ``sdfec_tile_FF.lib``
``LIBERTY_WORK``          the check's own output                        ``build/h_liberty``
========================  ============================================  ==============================

With ``make -j2`` the two corners run side by side, one thread each, and the
release 1.1 tile took 10 min 53 s. ``sdfec_tile_SS_report.txt`` in the output
folder lists every arc off with its cause, and ``sdfec_tile_SS_arcs.csv``
holds every arc compared, with the FF files beside them.

Outline and pins
----------------

===========  ====================  ===========  ==================================
level        outline (um)          area (um2)   run
===========  ====================  ===========  ==================================
sdfec_top    818.694 x 124.470     101,902.8    release 1.1
sdfec_tile   73.548 x 119.880      8,816.9      release 1.1 (repeats tile run
                                                H2, ECO variant)
===========  ====================  ===========  ==================================

The strip is the one-row center on the taller tiles. A two-row center in a
strip of 742.176 x 124.470 um overflowed at global route and was dropped.

Every signal pin of ``sdfec_top`` is on M5, inside the center span of the
strip between ``u_tile_w0`` and ``u_tile_e0``. The demapper inputs are on the
north edge and everything else is on the south edge.

================================  =====  ====  ===================
ports                             edge   pins  x (um), release 1.1
================================  =====  ====  ===================
din_llr[255:0]                    north  256   344.412 to 451.932
din_valid, din_row_start          north  2     339.612, 339.804
dout_bits, dout_valid,            south  70    344.796 to 473.244
dout_row_start, dout_corrections
apb_*                             south  90    315.804 to 345.180
clk                               south  1     313.500
rst_n                             south  1     335.196
scan_en, scan_in[20:0],           south  43    312.540 to 506.076
scan_out[20:0]
================================  =====  ====  ===================

The supply pins are the M9 straps of the block's mesh, 0.96 um wide, running
north to south over the core (y 0.261 to 124.209 um) at a pitch of 10.8 um
per rail, VSS 2 um west of each VDD strap (76 straps per rail, VSS centred at
x 4.0 to 814.0 um and VDD at x 6.0 to 816.0 um). The M1 and M2 rails and the
M8 mesh reach the east and west edges, so the abstract also shows their ends
as VDD and VSS pin shapes there.

Clocks
------

``clk`` (833 ps) and ``apb_pclk`` (10 ns) are asynchronous to each other. In
shift mode both run at 10 ns. Both clock ports enter at the south end of the
center's west lane column. The block was closed with the clock ports as ideal
sources and every port budget counted from the mean arrival of the clock at
the block's own registers, which is what the chip's tree has to balance
against. The table gives that mean arrival after the port at each corner.

==========  ================  ========  ========  ========  ===========
clock       port              SS (ps)   TT (ps)   FF (ps)   run
==========  ================  ========  ========  ========  ===========
clk         south, x 313.500  601.3     468.8     393.7     release 1.1
apb_pclk    south, x 317.340  161.0     118.2     94.6      release 1.1
==========  ================  ========  ========  ========  ===========

The chip's tree should therefore treat each ``clk`` port as a sink whose
registers lie that far behind it, and clock the registers that drive ``din``
and take ``dout`` at that arrival. Each clock port was closed with a BUFx4
driving it, and the block's uncertainty is 25 ps for setup and 8 ps for
hold. The twelve instances share no path, so their skew
against each other only matters to the chip's own logic.

Inside the block the top's tree carries ``clk`` along a trunk in the clock
band under the tiles to each tile's ``clk`` pin, which sits at the south end
of the tile's inner edge on M4. In the tile of release 1.1 the tile's
registers are 279.1 ps (SS), 210.4 ps (TT) and 173.2 ps (FF) after that pin.
The tiles' pins hang on one tree in the band, with the same buffers and wire
to every tile at each level, balanced on the tiles' registers by way of a
table of the routed tile's register arrivals against the slew at its pin.
The top delays its own register tree so that registers on both sides of
every hop are clocked together, and the ECO stage trims the routed tree by
Vt swaps towards that. In release 1.1 the whole strip's registers lie within
95.0 ps of each other at SS and 84.1 ps at FF, against 100 ps (skew check).

Port budgets
------------

A budget is the share of the period outside the block, counted from the mean
arrival above. For example a chip register clocked with the block's
registers has 330 ps for its clock-to-output and the wire to a ``din`` pin,
and the block keeps the rest of the 833 ps. A minimum of 0 means the data
may change no earlier than that same arrival.

In release 1.1 every ``din`` port lands in a register at the north edge,
standing under its pin, before any logic. The budgets are those of release
1.0, but the block's share of a ``din`` path is now a short wire into a
register, and the registers add one cycle of row latency (Hollyhock-SDFEC
interface specification, Output).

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
scan_en                                   shift  clk       1,000 / 0
scan_en                                   shift  apb_pclk  1,000 / 0
========================================  =====  ========  =============  ============

A BUFx4 drives every input in the constraints (``BUFx4_ASAP7_75t_L`` in the
written SDC), and every output is loaded with 5 fF. ``scan_en`` is held at 0
in func. In shift it is timed against both clocks, through the feedthroughs
of up to three tiles to the scan enables of the last one. The budget comes
from an estimate on the placed top of base run B3 (estimated wires, SS; spare
cells record), a layout that the present flow no longer builds: there the path
took 1.5 ns from the port to the first tile, 1.42 to 1.45 ns through each tile
and 2.63 ns of setup in the last tile's view. The scan data's 2,000 ps missed
setup by 707 ps on that estimate, and 1,000 ps met setup by 293 ps and hold by
57 ps. No routed figure exists: the top with these constraints has not been
routed clean or signed off, and release 1.1's sign-off held the enable
constant in both modes. The two resets are asynchronous. ``rst_n`` must reach its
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
simulated on the routed netlists of release 1.1 at both levels.

===========  ========  ===================================  ==============
chains       clock     flops                                output
===========  ========  ===================================  ==============
0 to 7       clk       2,376 or 2,380, through u_tile_e0    as shifted in
                       to u_tile_e3 and back
8 to 15      clk       2,376 or 2,380, through u_tile_w0    as shifted in
                       to u_tile_w3 and back
16           clk       1,664                                as shifted in
17 to 19     clk       1,665                                inverted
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

==========  =====  ===============  =====================  ==================
level       share  VDD / VSS drop   workload power at TT   run
==========  =====  ===============  =====================  ==================
sdfec_tile  0.5%   0.43% / 0.44%    23.6 mW                release 1.1
sdfec_top   2.5%   2.11% / 1.90%    335.6 mW, tiles and    release 1.1
                                    SRAMs included
==========  =====  ===============  =====================  ==================

Sign-off of release 1.1 fed the top at 1,076 VDD and 1,159 VSS points along
its M9 straps under those pads, as they fall on the strip as built. The worst
drop lies at the SRAMs' own pins, u_window.gen_bank[7] on VDD and
gen_bank[4] on VSS. Each SRAM counts at its own view's power at the
workload, 6.6 mW; release 1.0 added the specification's 3 mW a SRAM to that,
and its 383.9 mW and 3.08% VDD are not comparable with these figures. The
gaps between the SRAM columns, where release 1.0 dropped most, now carry the
grid straps that the regular pitch missed.

Twelve instances take about 4.0 W at the workload of release 1.1. The SRAMs'
share is an estimate, since their model gives only what its Liberty states.
Inside the block, the top's M7 straps meet each tile's M6 supply straps (22
VDD and 23 VSS, 0.288 um wide, every 5.4 um a rail), which are the tile's
supply pins.

Placing twelve instances
------------------------

The abstract obstructs M1 to M9 over the whole outline, so no chip wire
crosses an instance and the chip routes round it. The block's signals use
M2 to M7, and M8 and M9 carry its supply mesh, so M9 over the block belongs
to the block's straps and the chip reaches them only from the bump layer
above. The abstract also obstructs the threshold-voltage implant layers over
the outline, which keeps chip cells out of it.

Around each instance the chip needs:

* Signal channels north and south of the center span (x 312 to 507 um in
  release 1.1) for the 258 ``din`` pins and the 205 other pins, which are
  reached on M5 from outside the outline.
* The clock and reset sources of the Clocks and Resets sections, with
  ``clk`` entering at x 313.500 um on the south edge in release 1.1.
* Bumps over the instance at the pitch given under Power.
* Clearance from the east and west edges for anything but VDD and VSS on the
  block's own M1, M2 and M8 pitch, since its rails and mesh end there.

We know of no keep-out that the block needs beyond its outline. Its own rows
stop one row (0.27 um) inside its north and south edges, and its 2 um end
margins hold the scan loop-back and tie cells of ``u_tile_e3`` and
``u_tile_w3``. The SRAM model (``fakeregfile_128x64``) ships no layout, so its
cell is empty in the GDS and its 16 instances carry nothing. The chip's
layout merge must bring the real SRAM's layout.

Spare cells
-----------

Both levels carry groups of spare cells for a late fix in metal alone. A group
holds twelve cells next to each other, every input on the group's own tie-low
net and every output free. The mix follows the commonest cells of release
1.1's routed netlists, at the drive and flavour that each function uses most.

=========  ===================  =====  ==========================================
role       cell                 count  why
=========  ===================  =====  ==========================================
inv0/1     INVx1 (RVT)          2      the commonest gate at both levels, and the
                                       inverter of a MUX2 built from AO22
buf0       BUFx2 (LVT)          1      the commonest buffer at both levels
nand2      NAND2x1 (RVT)        1      the only NAND2 drive the flow allows
nor2       NOR2x1 (RVT)         1      the only NOR2 drive the flow allows
aoi21      AOI21x1 (RVT)        1      AND-OR-invert, with oai21 the complex
oai21      OAI21x1 (RVT)        1      gates of most patches
ao22       AO22x1 (RVT)         1      a MUX2 with an inverter; the kit has no
                                       MUX2 and synthesis builds muxes from AO22
                                       and OA22
xor2       XOR2x2 (RVT)         1      the tile's parity and syndrome logic
                                       (XNOR2x2 and XOR2x2)
flop0/1    SDFHx1 (LVT)         2      the register of both levels after the
                                       scan swap
tie        TIELOx1 (LVT)        1      drives every input of the group
=========  ===================  =====  ==========================================

Cells are named ``spare_gNN_ROLE`` and the tie net ``spare_gNN_low``. The
gates and the tie cell are dont_touch. The flops are not, since a dont_touch
flop stops the clock tree builder, but their clock pins are tied low, so no
tree reaches them. Groups are placed after global placement and after the scan
chains are stitched, so no spare flop is on a chain until a fix uses it.

The groups stand on a lattice over the tile's core and over the top's center
span, so that every placeable point lies within 25 um of a group. The tile has
32 groups (384 cells). The top has 30 groups on its lattice and six more along
the edges of the SRAM row, whose gaps between SRAM columns are too narrow for
a group (36 groups, 432 cells). None stands in a channel, over a tile or in the
clock band. In base run B1 the tile's farthest placeable point lay 12.3 um
from a group and the spares were 1.04% of its 36,986 cells and 1.02% of its
cell area. ``make layout-spares-tile`` and ``layout-spares-top`` check all of
this on the final databases (Hollyhock-SDFEC layout checks, Spare cells).

Sign-off status
---------------

The tile is signed off. The top's sign-off is OPEN: every check passes but
the die-area goal, which the pending list carries with the outline. The
table is taken from the sign-off reports of release 1.1, and is updated with
each sign-off run.

==========  =============  =============================  ==========================================
level       run            sign-off                       misses
==========  =============  =============================  ==========================================
sdfec_tile  release 1.1    PASS, 28 checks, setup         none
            (repeats tile  +26.5 ps, hold +0.6 ps,
            run H2, ECO    drop 0.43% / 0.44%
            variant)
sdfec_top   release 1.1    OPEN, 28 checks passed,        die area 101,903 against 92,500 um2
                           DRC 0, LVS pass, router 0,     (pending, with the outline)
                           setup +2.5 ps, hold +4.8 ps,
                           port skew 23.9 ps, clock-pin
                           slew 55.1 ps, drop 2.11% /
                           1.90%
==========  =============  =============================  ==========================================

The lock check has nothing to compare in a clone without the locked limits
beside it, so both levels count it as not applicable there; ``signoff lock``
on the project passes. Setup is met at every corner (+2.5 ps at func SS,
+128.7 at TT, +195.0 at FF) and hold too (+4.8 ps at func and shift FF,
+13.0 at TT, +23.7 at SS). No pin exceeds its slew limit (worst 0.311 ns
against 0.32 ns). Port skew is 23.9 ps at SS and 23.6 ps at FF against
41.65 ps.

The project's own checks on release 1.1 pass but for the outline:

=============================  ====================================  ==================
check                          release 1.1                           limit
=============================  ====================================  ==================
flat timing, func SS setup     +5.3 ps                               0
flat timing, func FF hold      +3.1 ps                               0
flat timing, shift             met                                   0
clock skew across the          95.0 ps at SS, 84.1 ps at FF          100 ps
hierarchy
channel nets off their track   0 of 8,308                            0
hold buffers                   7.17% of the top's cell area          under 8%
SLVT share                     4.52%                                 at most 25%
starting utilization of the    25.31% (fails)                        52%
center span
aspect ratio                   6.58:1 (fails)                        5.5 to 6.5
=============================  ====================================  ==================

Idle power passes, at 12.6% of workload for the top's own cells and 5.7%
for the whole block. The scan shift of all 37 chain paths, the four-state
reset, the window loop (37 cycles against 38), the lane monitors and the
power sources pass as well.

No sign-off miss reaches the chip any more. In release 1.0 ``din_llr`` had
to stay stable for 13.0 ps after the block's mean ``clk`` arrival at FF and
2 port registers were clocked up to 43.6 ps after the mean; in release 1.1
every port path meets its budget from the mean arrival above, and every din
port ends at a register under its pin.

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
registers at position 0. In the tile of release 1.1, for example,
``inner_rd_data[128]`` (lane 1, bit 0) is on M4 track 16 at y 0.780 um and
faces ``outer_rd_data[128]`` of the tile nearer the center, and ``clk`` is on
M4 track 4 at y 0.204 um, at x 0.100 um in an east tile and x 73.448 um in a
west one. Inner write-back lane 3 and the clock face no tile pin, since the
tile's outer edge has only three write-back lanes and the clock comes up from
the band.
