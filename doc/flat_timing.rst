Hollyhock-SDFEC flat timing and clock skew
==========================================

The top is signed off with the tile as a Liberty view, so the ``signoff`` run
never times a path inside a tile against the top's clock tree, and its clock
skew counts only the top's own registers. We close that gap with two checks of
our own that time the whole strip at once: the top's netlist with each of the
eight tiles linked to the tile's own netlist. Both run in OpenSTA (``sta``)
from ``mk/flat_timing.mk``, with the scripts in ``scripts/flat_timing``.

=====================  ======================================================
target                 what it runs
=====================  ======================================================
``flat-timing``        setup and hold of the flat strip in func and shift
                       mode, at SS and at FF, failing on any negative slack
``skew``               the spread of clk arrival over every register clock
                       pin of the strip, in func mode at SS and FF, at most
                       100 ps
``flat-timing-fault``  two planted faults, each expected to fail
                       ``flat-timing``
``skew-fault``         a planted fault, expected to fail ``skew``
=====================  ======================================================

Inputs
------

Every input is a make variable, and the defaults are the final files. The
netlists are the ones the flow writes with the final database, and the SPEF
files are the ones the ``signoff`` run extracts during its timing checks, one
for each corner.

==================  =========================================================
variable            default
==================  =========================================================
``TILE_NETLIST``    ``build/sdfec_tile/results/asap7/sdfec_tile/base/6_final.v``
``TOP_NETLIST``     ``build/sdfec_top/results/asap7/sdfec_top/base/6_final.v``
``TILE_SPEF_SLOW``  ``build/signoff/sdfec_tile/parasitics/SS.spef``
``TILE_SPEF_FAST``  ``build/signoff/sdfec_tile/parasitics/FF.spef``
``TOP_SPEF_SLOW``   ``build/signoff/sdfec_top/parasitics/SS.spef``
``TOP_SPEF_FAST``   ``build/signoff/sdfec_top/parasitics/FF.spef``
``FLAT_SDC``        ``flow/sdfec_top/sdfec_top.sdc``
``FLAT_OUT``        ``build/checks/flat/run``
==================  =========================================================

A missing or unreadable input stops the session with an error, and the target
fails. Two more variables serve netlists from before the final ones:
``FLAT_PARASITICS=none`` times without wire parasitics, and
``FLAT_CLOCKS=ideal`` times with ideal clocks, for netlists that have no clock
tree yet. ``skew`` refuses ideal clocks.

Flat timing
-----------

Each mode and corner gets a session of its own, because OpenSTA mixes the
clock latencies of the corners when several are loaded. A session reads the
platform's NLDM Liberty of its corner (SS or FF, the LVT, RVT and SLVT
libraries of the releases the flow uses) and the SRAM's
``fakeregfile_128x64`` view, which is typical only. It reads both netlists and
links ``sdfec_top``, so the eight tiles are hierarchical instances of the same
tile netlist. The session fails if any of ``u_tile_e0`` to ``u_tile_e3`` and
``u_tile_w0`` to ``u_tile_w3`` is missing, is linked to anything but the tile
netlist, or if a leaf cell has no Liberty.

The tile's SPEF is read once for each copy (``read_spef -path u_tile_e0`` and
so on), then the top's. OpenSTA takes the parasitics of a net from its highest
segment, which for a net that enters a tile is the top's wire alone. The
tile's port wires and the pins inside the tile then fall out of the network,
and the net is timed with its pin capacitance only. ``stitch_spef.py`` therefore
writes each top net that reaches a tile pin again, joined with the port nets
of the tiles it reaches, and that file is read last. Every loaded driver must
then be fully annotated, and a driver without parasitics, or with part of its
net missing, fails the check. On the stand-ins below, 9,230 top nets were
stitched to 15,320 tile port nets and no driver was left unannotated. The
stitched net (``east_rd_data[5]``, from ``u_tile_e0`` to ``u_tile_e1``) then
loads its driver with 2.14 fF instead of the 0.60 fF of pin capacitance alone.

The top's SDC is read with ``SIGNOFF_MODE`` set to the mode and, with
propagated clocks, with ``::clock_tree_built`` set, so that the port budgets
count from the mean clock arrival of the flat strip. The clocks are then
propagated, and the top's SPEF and the stitched nets are read again, because
the SDC's loads are timed wrongly until the SPEF is read after them.
Recovery, removal and clock gating checks are on. The figures are the worst
slack and the total negative slack of setup and of hold, over all path groups.
Each session writes ``figures.txt``, the worst paths (``setup.txt``,
``hold.txt``) and the annotation report into ``FLAT_OUT/MODE_CORNER``.

Clock skew
----------

The ``skew`` target reads the func sessions at SS and FF. For every register
clock pin of the strip (the top's flops, both clock pins of each SRAM, and every
flop in the eight tiles) we take the late arrival of clk's rising edge, with
the 5% derate of the SDC. A pin behind an inverter is measured from the edge
that reaches it. The skew across the hierarchy is the latest arrival minus the
earliest, and it must be at most 100 ps at both corners (block implementation
specification, Targets).

Pins that clk never reaches are left out and counted: the registers on
apb_pclk, and in each tile the lane registers whose valid bit is held low at
that tile's position, whose clock gates are then held off (read lane 3 behind
the neighbour's tie cells, and in the outermost tiles the write-back lanes
from beyond them).

The plan budgets about 30 ps between neighbours, so that hold buffers stay
under 8% of the cell area. For each pair of neighbours (the center and
``u_tile_e0`` or ``u_tile_w0``, and each tile with the next one out) the check
prints the difference of the two blocks' mean arrivals, and the spread over
both blocks together. A mean offset above 30 ps is marked but does not fail
the check, since the 100 ps limit is the target.

Runs before the final databases
-------------------------------

``make flat-placed-inputs FLAT_TILE_DB=... FLAT_TOP_DB=...`` copies two
databases with their stage SDC into ``build/checks/flat/placed``, writes their
netlists without taps and fillers, and writes SPEF estimated from placement
(``estimate_parasitics -placement`` with the platform's layer values and the
clocks propagated), one file for both corners. ``make flat-timing-placed
skew-placed`` then runs both checks on them. We ran three sets of inputs, all
copied into ``build/checks/flat`` first.

==========  ================================================================
set         inputs
==========  ================================================================
final tile  the tile's final netlist (``6_final.v``) with the flow's extracted
            SPEF (``6_final.spef``, OpenRCX, used for both corners), and the
            top's ``4_cts.odb`` of its current run, with the top's own clock
            trunk and SPEF estimated from placement
stand-ins   the tile's ``3_place.odb`` of an earlier run of the rebuild, and a
            top placed by the top's flow on views of that tile. Each got a tree
            from ``clock_tree_synthesis`` with the flow's arguments and no
            timing repair, and SPEF estimated from placement
no trees    the top's synthesized netlist and the placed tile's netlist, with
            ideal clocks and no wire parasitics
==========  ================================================================

==========  ========  =========  =========  ========  ============
set         session   setup WNS  setup TNS  hold WNS  hold THS
==========  ========  =========  =========  ========  ============
final tile  func SS   -88.2      -9,635.2   -119.7    -42,689.7
final tile  func FF   +113.3     0.0        -133.1    -98,134.0
final tile  shift SS  +1,567.0   0.0        +3.3      0.0
final tile  shift FF  +1,747.0   0.0        -54.5     -1,227.5
stand-ins   func SS   -217.9     -74,709.6  -406.5    -1,050,496.2
stand-ins   func FF   +150.2     0.0        -205.9    -741,606.2
stand-ins   shift SS  +1,545.7   0.0        -184.8    -6,012.1
stand-ins   shift FF  +1,733.4   0.0        -104.6    -20,327.2
no trees    func SS   +76.5      0.0        +6.4      0.0
no trees    func FF   +323.2     0.0        -17.9     -5,853.6
no trees    shift SS  +1,667.2   0.0        +6.4      0.0
no trees    shift FF  +1,800.3   0.0        -17.9     -4,573.2
==========  ========  =========  =========  ========  ============

Figures are in ps, and every set fails ``flat-timing``. On the final tile the
worst hold path runs from a write-back register of ``u_tile_e0``
(``u_lanes/g_back[1].data[63]``) into the center's capture register, because
the tile is clocked about 157 ps ahead of the center at SS, and the worst setup
path starts at a ``din_llr`` input. The same run fails the annotation rule on 74
drivers: the top's trunk, riser and pad nets of its clock carry the name of the
buffer that drives them (``clock_riser_u_tile_e0`` is both), so OpenSTA reads
their inner nodes as pins of that buffer and drops them. Those wires are then
missing from the clock arrivals below.

=============  ==========  =========  ======================================
set            skew SS     skew FF    mean offset between neighbours at SS
=============  ==========  =========  ======================================
final tile     371.0       288.2      1.5 to 48.5 between tiles, 157.2
                                      (center to ``u_tile_e0``) and 107.4
                                      (center to ``u_tile_w0``)
stand-ins      528.8       243.1      21.1 to 227.1 between tiles, 356.7 and
                                      426.2 from the center
=============  ==========  =========  ======================================

Both sets fail ``skew``. On the final tile the center's own registers spread
from 621 to 811 ps at SS, and the tiles' from 440 ps (``u_tile_e2``) to 610 ps
(``u_tile_w0``):

===========  ===========  ========  ========  ========
block        registers    earliest  mean      latest
===========  ===========  ========  ========  ========
center       6,407        621.3     687.5     810.7
u_tile_e0    4,757        511.9     530.3     559.8
u_tile_e1    4,623        488.3     507.1     536.2
u_tile_e2    4,623        439.8     458.6     487.7
u_tile_e3    4,179        439.8     460.1     487.7
u_tile_w0    4,757        561.7     580.1     609.6
u_tile_w1    4,623        538.1     556.9     586.0
u_tile_w2    4,623        514.4     533.2     562.3
u_tile_w3    4,179        489.6     509.9     537.5
===========  ===========  ========  ========  ========

The center's count includes the 32 SRAM clock pins, and 1,734 clock pins were
left out as not reached by clk.

Planted faults
--------------

``make flat-timing-fault`` runs two faults on whatever netlists the variables
name, each in the func SS session alone. The first is a copy of the top
netlist without ``u_tile_e2`` (``tests/faults/flat_missing_tile.py``), which
must stop the session with ``the top netlist has no u_tile_e2``. The second is
a copy of the top's SDC with clk at 600 ps
(``tests/faults/flat_tight_period.sh``), which must fail on setup. ``make
skew-fault`` puts a chain of eight ``HB4xp67`` delay cells between the top's
clock net and ``u_tile_e1/clk`` (``tests/faults/flat_clock_delay.py``), and
``skew`` must fail at SS.

=====================  ==========  ===========================================
fault                  inputs      result
=====================  ==========  ===========================================
no ``u_tile_e2``       no trees,   the session stops with ``Error: flat.tcl,
                       stand-ins   61 the top netlist has no u_tile_e2``
clk at 600 ps          no trees    func SS setup WNS +76.5 becomes -156.5 ps
                                   (TNS -187,991.3 ps), and the check fails
clk at 600 ps          stand-ins   func SS setup WNS -217.9 becomes -450.9 ps
delay chain on         stand-ins   mean arrival in ``u_tile_e1`` 1,214.2
``u_tile_e1/clk``                  becomes 1,857.0 ps at SS, skew 528.8
                                   becomes 962.0 ps (243.1 to 440.8 at FF)
=====================  ==========  ===========================================

The clock fault could only be run on inputs whose skew already fails, so there
it shows as the figure the chain adds, not as a change of verdict. On the no
trees inputs the period fault turns a passing func SS session into a failing
one.

Run time and memory
-------------------

All sessions ran on 2 threads. On the final tile set (319,465 leaf cells) a
func session took 233 to 241 s and 4.3 GB, of which the skew measurement is
about 50 s, and a shift session took 188 to 193 s and 3.1 GB. ``make
flat-timing skew`` took 14 minutes. On the stand-ins a func
session took 199 s and 4.2 GB and a shift session 94 to 103 s and 2.5 GB, and
``make flat-timing skew`` took about 10 minutes. Without parasitics a session
took 25 to 35 s and 1.4 GB. Stitching the boundary nets takes 6 to 15 s a
session. The top's SPEF from ``signoff`` carries coupling capacitance, as the
tile's extracted SPEF does, so the memory figure should be watched on the
first run with both final files.

Limits
------

The SRAMs have a typical view only, which both corners use, with the SDC's
10% derate. None of the figures above is a sign-off figure: at least the top's
parasitics are estimated, one SPEF serves both corners, and the stand-ins'
trees were built without repair. The neighbour figures compare whole blocks.
They do not isolate the registers at the facing edges, which are the ones
that decide hold on the hop paths, although those paths are timed in
``flat-timing``. The stitching joins a top net with single-port tile nets
only. A tile net that joins two ports (a feedthrough without a buffer) would
be left to the top's wire and reported as partly annotated.
