Hollyhock-SDFEC verification
============================

Hollyhock-SDFEC is verified with one testbench at both levels. The
``signoff`` run simulates ``sdfec_top`` through ``tb/sdfec_tb.sv`` on the RTL
and on the netlists, in func mode only and without looking inside, and the
tile is tested where it stands, in all eight places of the top. What that
bench cannot see we check with scripts of our own: the scan chains of the
netlists, the four-state behaviour after reset, the window loop of at most 38
cycles on which the schedule depends, the lane protocol at the tiles' ports,
and the layout, timing and power targets that sign-off does not judge.

The results below come from release 1.1, one ``make signoff`` on a clean
clone (runs/, release 1.1 record): its tile, which repeats the ECO variant of
tile run H2 in timing, drop and layout (SIGNOFF PASS; its bench, which runs
through the top, gives a row latency of 513 cycles for every row, as
Hollyhock-SDFEC interface specification (Output) allows), its top (SIGNOFF
OPEN, the die area alone open), and the own checks on the same databases,
unless a row names another run.

Testbench
---------

Each test is a ``+test=NAME`` run of the bench. It sends rows from the case
files in ``tests/cases``, which ``model/make_cases.py`` writes from the
reference model, compares every row on dout with the model, and ends with
BENCH PASS or BENCH FAIL. The sign-off allows twelve runs, so ``reset_core``
and ``reset_both`` share one (``+test=reset_core,reset_both``), and so do
``flush`` and ``flush_final``. Each test of
such a run starts from its own power-on reset and draws the same random
numbers as it would alone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - test
     - what it does
   * - ``workload``
     - 1,100 rows at full rate. Measures the decoded bits per cycle over a
       window of 1,500 cycles and the row latency from din to dout, and reads
       the three counters.
   * - ``idle``
     - 300 rows, 100 cycles for the tiles to drain, then an idle window of
       1,400 cycles, which the idle power run reads
   * - ``gapped``
     - 400 rows with gaps in the input, then a flush
   * - ``scales``
     - Writes without their byte strobes change nothing. Then 300 rows at each
       of the scales (2, 0), (0, 2) and (15, 15).
   * - ``flush``
     - A flush after a half row, a second flush written during the first, the
       rows of ``flush_b`` that fail every pattern, four flushes written
       against full-rate input at different clock phases, and the 43 rows of
       ``flush_c`` (two kinds of second decode, below)
   * - ``reset_core``
     - a core reset in mid-traffic, then 300 rows
   * - ``reset_apb``
     - The 1,100 rows of ``reset_apb`` at full rate with ten APB resets alone,
       each followed by a read whose setup phase is in the first or second
       apb_pclk cycle after apb_presetn rises. STATUS must show the core out
       of reset with its own ready and flushing, and ROWS the running count
       with no pslverr. CORRECTIONS and FAILED must read 0 with no wait state
       until ROWS is read, then the model's sums at that count. CTRL and SCALE
       read their reset values after the first reset, and the last two resets
       fall in the closing flush, where STATUS must show flushing.
   * - ``reset_both``
     - both resets in mid-traffic, then 300 rows
   * - ``handshake``
     - Core and APB resets at every offset of the configuration handshake, a
       core reset into a counter read, and a write that lands in another's
       handshake
   * - ``core_reset_apb``
     - APB accesses during a core reset, which end with pslverr and no wait
       state, and a SCALE written in the reset that the rows after it use
   * - ``start_clear``
     - stream_start cleared after a core reset in mid-traffic
   * - ``disabled``
     - Enable cleared and the core reset, 2,000 rows sent and none decoded,
       then enable set again
   * - ``flush_final``
     - At scales (4, 0), a stream A of 20 rows is flushed after its input has
       stopped for 80 cycles, then a clean stream B (every LLR 7 or -7, up to
       three weak errors a row) is flushed by a write after its row 320 at
       full rate. Then the same with 156 rows of A and the write after row
       260. Every row of both streams is checked against the model's stream
       of the length caught. A second-decode scale of 0 writes every soft
       real tile as 0, so a real tile written as hard decisions while a
       later second decode still reads it changes rows on dout
       (Hollyhock-SDFEC design specification, Final decisions). The lengths put
       B's second decodes in flight at its flush within 103 - 12u rows before
       A's last row modulo 256, for every length the crossing can give.
   * - ``counter_snapshot``
     - The 1,000 rows of ``counter_snapshot`` at full rate and scales (2, 0),
       a noisy stream in which six rows leave with a count of 15. In six
       rounds while rows leave, ROWS must lie between the rows on dout
       before and after its read, and CORRECTIONS and FAILED must then read
       the model's sums over that many rows with no wait state, also when
       read again later. After a core reset the first 500 rows are sent
       again, and both must read 0 until ROWS is read, although rows with
       corrections and failures have left. Once those rows are out, an APB
       reset alone follows, and both must read 0 again until the next ROWS
       read and the model's sums after it, with a correction and a failed
       row in the snapshot held before the reset.

Every test of release 1.1 passes at both levels on the RTL, and on the
synthesized and the final netlist from three random starts and from all ones.
``counter_snapshot`` came later and has run on the top's RTL alone (bench runs
B12 and B13 below), as have ``flush_final`` and the reads after an APB reset
in ``reset_apb`` (bench run B15). The tile's figures are those of its own
sign-off, in which the top's bench runs with the tile's RTL or netlists in all
eight places.

=========================  ===========  ==========================  ======================
figure                     sign-off     tile, release 1.1           top, release 1.1
                           bar
=========================  ===========  ==========================  ======================
tests on the RTL           all          12 of 12                    12 of 12
tests on the netlists      all          24 of 24                    24 of 24
lines covered              90%          404 of 404                  893 of 893
branches covered           90%          101 of 101                  257 of 257
mutants caught             26 of 30     29 of 30, 1 more proved     30 of 30
                                        equivalent
control mutants caught     14 of 20     14 of 20                    18 of 20, 1 set aside
decoded bits per cycle     63.9         64.0                        64.0
=========================  ===========  ==========================  ======================

Every function group passes in both sign-offs. The top of release 1.1 fails
only its die-area goal, which stands in signoff/pending with the outline;
release 1.0's top had also failed on its drop, hold at FF and port skew.

The model's self-check (``python3 model/check_model.py``) passes on the
committed cases with no failure. Among other things it confirms that dout
carries the decisions of each bit's last decode, and that the model's counter
registers follow Hollyhock-SDFEC interface specification (Transfers): after
a ROWS read, CORRECTIONS and FAILED hold its snapshot, and after a core reset
or an APB reset they read 0 until the next ROWS read. An APB reset leaves the
counters running.

Bench run B13
~~~~~~~~~~~~~

Bench run B13 checked the RTL with the one-snapshot counter reads (a ROWS
read takes the snapshot that CORRECTIONS and FAILED then return) and the bench
whose ``counter_snapshot`` ends with an APB reset alone, on 27 December 2026.
It is ``signoff run signoff/sdfec_top.toml --only design,bench,coverage,mutants
-j 3``, so it judged the top's design file, its twelve runs on the RTL,
coverage and mutants, and nothing else. Gate simulation was not run. The
tile's function checks were not run either, and the tile's design file does
not list ``counter_snapshot``. Bench run B12 was the same run on the same RTL
(at ``-j 4``), with the bench before the APB reset was added.

=========================  ===========  =========================  =========================
figure                     sign-off     top, bench run B12         top, bench run B13
                           bar
=========================  ===========  =========================  =========================
runs on the RTL            all          12 of 12, with 13 tests    12 of 12, with 13 tests
lines covered              90%          898 of 898                 898 of 898
branches covered           90%          264 of 264                 264 of 264
mutants caught             26 of 30     30 of 30                   30 of 30
control mutants caught     14 of 20     18 of 20, 1 set aside      18 of 20, 1 set aside
simulation time, all runs  40 s         3.9 s                      4.6 s
=========================  ===========  =========================  =========================

``counter_snapshot`` took 0.4 s of the 4.6 s of bench run B13 and 0.6 s of
the 3.9 s of bench run B12. The totals follow the load of the machine, which
other runs shared both times. Before the test was added, the twelve runs of
release 1.1's bench took 4.1 s on the same RTL, in a run of the design and
bench checks alone.

The draw is that of release 1.1, with survivors 93 and 105 and mutant 97 set
aside (Survivors at the top below). It puts no mutant into the new counter
logic (the valid flag and the request on ROWS alone), so changes were planted
in copies of ``sdfec_registers.sv`` and run through the twelve runs outside
the sign-off. The first five were run with the bench of bench run B12 and not
again since. The last two were run with the bench of bench run B13, in a
Verilator build made with the options of ``make lane-monitors``, and the last
again with the bench and the mended RTL of bench run B15, in a Verilator build
made with the sign-off's options.

=============================================  ===============================
planted change                                 result
=============================================  ===============================
CORRECTIONS and FAILED read the snapshot even  B12: ``counter_snapshot`` fails,
when none was taken since the core reset       2,287 and 6 read after the core
                                               reset, before ROWS
the held snapshot not cleared by a core reset  B12: ``counter_snapshot`` fails,
                                               as above
the held snapshot never marked as taken        B12: every run fails,
                                               CORRECTIONS reads 0
FAILED returns the snapshot of CORRECTIONS     B12: every run fails
the held snapshot not cleared by an APB reset  B12: every run passes
the valid flag cleared through a synchronizer  B13: ``counter_snapshot`` fails,
of the core reset that the APB reset does not  362 and 1 read after the APB
reset                                          reset, before ROWS, and every
                                               other run passes
``apb_rst`` taken out of the clear of the      B13: every run passes.
valid flag                                     B15: ``counter_snapshot`` and
                                               ``reset_apb`` fail
=============================================  ===============================

The synchronizer that gives STATUS.core_in_reset has no reset, so an APB
reset alone leaves core_in_reset at 0 and only ``apb_rst`` clears the valid
flag. On this RTL the last two changes are the same logic, and the bench
catches it. ``counter_snapshot`` fails as in B13, and ``reset_apb`` fails with
4 errors, the first ``CORRECTIONS reads 363 in cycle 1 after an APB reset, the
model gives 0``. The other ten runs pass. Only ``counter_snapshot`` shows it
in FAILED, since no row of ``reset_apb`` fails.

With release 1.1's registers (``eco/counter_snapshot.patch`` reversed), the
bench of bench run B13 passes every run but ``counter_snapshot``, which fails
with 45 errors in the same Verilator build (39 with the bench of bench run
B12), the first ``read of CORRECTIONS after the power-on reset takes 3 wait
states``.

Bench runs B14 and B15
~~~~~~~~~~~~~~~~~~~~~~

Two defects of the top's RTL were mended after bench run B13, and the bench
got a test for each. The APB side's synchronizers of the core's reset, ready
and flushing were reset by ``apb_rst``, the first to 1. For two apb_pclk
cycles after an APB reset alone, STATUS therefore read 0x3 whatever the core
was doing, and a read of ROWS, CORRECTIONS or FAILED ended at once with
pslverr. The three synchronizers now have no reset. The same reset of
core_in_reset had also cleared the valid flag of the counter snapshot on
every APB reset, which is why B13 could not catch the last planted change
above.

In the scheduler, the last row of the stream that decides whether a second
decode writes its real tile as hard decisions (Hollyhock-SDFEC design
specification, Final decisions) was registered in the flush's first cycle.
In that cycle it still held the last row of the stream flushed before, so a
second decode writing back then could write a real tile hard while a later
second decode still had to read it. The last row is now the row waiting for
its even slot, else the last row taken. In ``flush_final`` the stale value
was A's last row, so we chose A's lengths and B's flush points to put it on
the decodes in flight at every crossing phase.

Bench run B14 is ``signoff run signoff/sdfec_top.toml --only design,bench -j
3`` in a clone of commit 0a047e6 (the bench of B15) with
``rtl/top/sdfec_registers.sv`` and ``rtl/top/sdfec_scheduler.sv`` of commit
0cbea2e, the RTL before the mends. The design check passes, and ten runs
pass. Two fail:

=====================  ======  ================================================
run                    errors  first message
=====================  ======  ================================================
``reset_apb``          16      ``STATUS reads 0x3 in cycle 1 after an APB
                               reset, with the core ready``
``flush,flush_final``  23      ``flush_final_b of 342 rows, row 189 differs:
                               got count 3 bits ...``, with bits 0 and 2 set
                               that the model has clear
=====================  ======  ================================================

In ``reset_apb`` every read in the first two cycles after a reset fails:
STATUS three times, each ROWS read with pslverr, no wait state and 0, and the
first read of CORRECTIONS or FAILED in each round with pslverr. In
``flush_final`` 5 rows of the first B and 18 of the second differ, and both
A streams match. With one old file at a time, in a Verilator build with the
sign-off's options, the old registers fail ``reset_apb`` alone and the old
scheduler ``flush,flush_final`` alone. With a copy of the bench that starts
B 0 to 12 clk cycles after an apb_pclk edge, the flushes caught B after 339
to 344 and 279 to 284 rows. The old scheduler failed at every phase, with 3 to 5 and
16 to 18 rows wrong, and the mended one passed at every phase.

The bench's own new checks were each seen to fail once, in a copy of the
bench or with a copy of the cases. A count of A one too high fails the row
count of A, B's input stopped at the flush write fails both the check that
B's input outlasts its flush and the lookup of the stream's length, rounds of
reads after the input has stopped fail the check that rows leave during each
round, and a ``flush_final_b/dout.hex`` cut short stops the run with
``dout.hex ends inside a stream``.

Bench run B15 is the command of B13 at ``-j 4`` on commit 0a047e6, the
mended RTL with this bench, on 27 December 2026. Gate simulation and the
tile's function checks were not run. The tile's design file lists neither
``flush_final`` nor ``counter_snapshot``, and its ``reset_apb`` run, which now
takes the longer test, has not been run with the tile's netlists.

=========================  ===========  ===================  ===================  ===================
figure                     sign-off     bench run B13        bench run B14        bench run B15
                           bar
=========================  ===========  ===================  ===================  ===================
runs on the RTL            all          12 of 12, with 13    10 of 12, with 14    12 of 12, with 14
                                        tests                tests                tests
lines covered              90%          898 of 898           not run              899 of 899
branches covered           90%          264 of 264           not run              266 of 266
mutants caught             26 of 30     30 of 30             not run              30 of 30
control mutants caught     14 of 20     18 of 20, 1 set      not run              18 of 20, 1 set
                                        aside                                     aside
simulation time, all runs  40 s         4.6 s                7.3 s                6.6 s
=========================  ===========  ===================  ===================  ===================

``flush,flush_final`` took 1.5 s of the 6.6 s and ``reset_apb`` 0.5 s. The
draw leaves the survivors of B13, 93 and 105, and sets mutant 97 aside again.
It puts no mutant into the mended lines. So changes were planted
in copies of the mended files and run through the twelve runs with the bench
of B15, in the same Verilator build as above.

=============================================  =================================
planted change                                 result
=============================================  =================================
the core-reset synchronizer reset to 1 by      ``reset_apb`` fails, 16 errors,
``apb_rst`` again                              STATUS reads 0x7 in cycle 1
the ready synchronizer reset by ``apb_rst``    ``reset_apb`` fails, STATUS reads
                                               0x2 in cycles 1 and 2
the flushing synchronizer reset by             ``reset_apb`` fails, STATUS reads
``apb_rst``                                    0x2 in cycle 1 of the flush
the last row counts phantom rows               ``flush,flush_final`` (325
                                               errors) and ``scales`` fail
the last row leaves out the row waiting for    every run passes
its slot
=============================================  =================================

The last change cannot show. A second decode in flight is at least 127 rows
behind the last row taken, and both values of the last row are then farther
from it than any d(7 - u), which is at most 103, so no write changes.

``make xprop`` passes on the mended RTL, whose three synchronizers have no
reset (Four-state reset below).

Own checks
----------

Each own check is a make target that prints a line starting with ``pass`` or
``FAIL`` with its figure, and exits non-zero on a miss or when it cannot run
(a missing database or netlist, a tool that fails, a log without a verdict).
``make own-checks`` runs the first nine below, in four groups side by side (the simulations, the layout checks, flat timing then skew on the same sessions, idle power), and ``make handoff`` the last.
Every check has a fault target that plants a fault and passes only when the
check fails on it, and ``make simulation-faults`` runs the four faults of the
simulation checks.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - target
     - what it checks
     - planted fault
     - latest result
   * - ``power-sources-check``
     - The feed points that sign-off's drop analysis reads are written again
       from each level's floorplan and must equal the committed files.
     - ``power-sources-check-fault`` drops the top's last M9 feed point. The
       check fails on the top, as it should.
     - Passes on release 1.1 for both levels. It failed in release 1.0
       because it wrote its log into a folder that a clean clone does not
       have yet, and the Makefile now makes the folder first.
   * - ``scan-shift``
     - Every scan chain of the routed netlists is traced and shifted in
       Icarus (Scan shift below).
     - ``scan-shift-fault`` plants three faults on a copy of the tile
       netlist. Each was caught on the placed tile's netlist.
     - Passes on release 1.1, with 37 of 37 paths shifting exactly.
   * - ``xprop``
     - Four-state reset of the RTL at both levels (Four-state reset below)
     - ``xprop-fault`` removes the reset of dout_valid. Caught on the RTL of
       the first pass, with 50 unknown samples.
     - Passes on release 1.1, with no unknown control output at either
       level, and on the RTL of bench runs B13 and B15 with the reads of
       CORRECTIONS and FAILED.
   * - ``window-loop``
     - The loop from a decode's first SRAM read to its last write-back at
       every tile position, at most 38 cycles (Window loop below)
     - ``window-loop-fault`` takes every write 2 cycles late, and adds a
       register on the write-back hop. Both were caught on the RTL of the
       first pass.
     - Passes on release 1.1, 37 cycles at most over 2,073 decodes. It has not been run on a netlist.
   * - ``lane-monitors``
     - The lane protocol at the ports of all eight tiles during the bench's
       twelve tests (Lane monitors below)
     - ``lane-monitors-fault`` holds the tile's ``read_valid[1]`` at 1
       (mutant 26). All 12 tests fail with it, on the tile RTL as signed off.
     - Passes on release 1.1, 12 of 12 tests. Of the netlists,
       only tile run H's final netlist has been run (48 of 48 runs pass).
   * - ``layout-checks``
     - Starting utilization (52%), SLVT share (at most 25%), hold buffers
       (under 8% of the cell area), the top's aspect (5.5 to 6.5), channel
       nets, wires over the tiles and clock-pin slew against Liberty, as
       Hollyhock-SDFEC layout checks describes
     - ``layout-faults`` plants a fault for each check. All were caught, the
       hold-buffer fault again after the hold fix's buffers were counted too.
     - The tile passes all four of its checks (utilization 51.96%, SLVT
       1.15%, hold buffers 4.03%). The top of release 1.1 fails two, both in
       signoff/pending: utilization 25.31% of the center span and aspect
       6.58:1. Its hold buffers (7.17% of its cell area), channel nets
       (8,308 of 8,308 straight), SLVT share (4.52%), wires over the tiles
       and clock-pin slew pass. Release 1.0 had also failed on hold buffers
       (9.23%) and on 1,426 channel nets off their track.
   * - ``flat-timing``
     - Setup and hold of the whole strip, the top's netlist with each tile
       linked to the tile's netlist and parasitics, in func and shift at SS
       and FF (Hollyhock-SDFEC flat timing and clock skew)
     - ``flat-timing-fault`` removes ``u_tile_e2`` from the top netlist, and
       sets clk to 600 ps. Both were caught on inputs from before the final
       databases.
     - Passes on release 1.1: func SS setup +5.3 ps, func FF hold +3.1
       ps, shift met. Release 1.0 had failed with -12.0, -15.7 and -1.4 ps
       (shift FF hold).
   * - ``skew``
     - The spread of clk's arrival over every register clock pin of the
       strip, at most 100 ps at SS and at FF
     - ``skew-fault`` puts eight delay cells before ``u_tile_e1/clk``.
       Caught on inputs from before the final databases.
     - Passes on release 1.1: 95.0 ps at SS and 84.1 ps at FF. Release
       1.0 had failed with 124.8 and 114.7 ps.
   * - ``idle-power``
     - Power over the idle test's window, from a second sign-off power run,
       at most 15% of the workload power, for each level and for the whole
       block
     - ``idle-power-fault`` gives a level that idles at 20%, and a block
       whose top passes at 10% while its tiles idle at 30%. Both fail, as
       they should.
     - Passes on release 1.1: the tile at 4.3% (1.01 of 23.63 mW), the
       top's own cells at 12.6% (5.12 of 40.66 mW) and the whole block at
       5.7% (13.19 of 229.72 mW). Release 1.0 gave 14.7% and 6.1%, and
       top run 21e's top had idled at 21.0%, before the clock pads went
       behind their gates.
   * - ``handoff``
     - GDS, LEF, Liberty, netlists, SPEF, mode SDCs and the tile pin map of
       both levels, written to ``build/handoff`` and read back
       (Hollyhock-SDFEC integration notes)
     - ``handoff-fault`` drops a pin from the pin map, gives the SS Liberty
       as the FF one, and the top's GDS as the tile's. All three were caught
       on the views of tile run G and top run 10.
     - Passes on release 1.1, 23 checks.

The faults of the scan, layout, flat-timing, skew and handoff checks were
last run on the netlists and databases of their time, before the final ones,
and those of xprop and window-loop on the RTL of the first pass.

Scan shift
----------

The tile has 8 chains, from ``inner_scan_in[c]`` to ``outer_scan_out[c]``, and
8 return paths from ``outer_scan_in[c]`` to ``inner_scan_out[c]`` through one
buffer each. At the top, chains 0 to 7 run out through the four east tiles,
loop back at ``u_tile_e3`` and return through the tiles' return buffers to
``scan_out``. Chains 8 to 15 do the same on the west side. Chains 16 to 19 hold
the top's own flops on clk and chain 20 those on apb_pclk. The reset
synchronizers keep their asynchronous flops and are on no chain.

The check first counts every chain in the netlist. It follows the chain from
its input port through buffers and inverters to the SI pin of the next scan
flop, and from that flop's QN onwards. At the top a tile counts as the length
and polarity of its own chain, taken from the tile netlist. ASAP7's
SDFH cells have only QN, so every flop inverts, and an inverter on the way
inverts too. The count fails when a chain forks, stops, loops or ends on
another port, and when a scan flop lies on no chain or on two. It also
requires the SE pin of every scan flop and clock gate to be driven from the
scan enable port through buffers, and at the top the inner_scan_en of every
tile, through the outer_scan_en of the tiles before it. A clock gate whose SE
is not on scan_en would leave its flops unclocked in shift.

Then it simulates the netlists in Icarus Verilog with the kit's cell models.
The kit models only the RVT cells, so each model is repeated under its LVT and
SLVT name, and tap and fill cells get empty modules. Each flop model gets
20 ps from clock to output. With zero delay, a flop behind a clock gate or a
clock buffer would take its neighbour's new value on the same edge, and a
chain would look shorter than it is. The SRAMs use their behavioural model.
The bench holds scan_en at 1 and both resets inactive, drives the functional
inputs low, runs both clocks at 100 MHz in phase and changes the scan inputs
on the falling edge. The inputs are unknown before the first cycle, so each
output becomes known exactly one chain length later. A path passes when every
output bit from then on equals its input delayed by the counted length, and
inverted when the count of inversions is odd. The scan inputs toggle at
random during the first 100 cycles, which the comparison covers, and then
hold. This keeps the logic behind the flops quiet, which sets the run time.

The default netlists are the final ones after the ECO stage
(``eco/6_final.v`` of each level), and ``TILE_NETLIST`` and ``TOP_NETLIST``
name others. The chains of the routed netlists of the ECO variant of tile run
H2 and top run 21e are below. Before either level was routed, the check ran
three times on netlists written from earlier databases by ``make
scan-placed-netlists`` (the tile and the top after their clock trees or
placed), and every path shifted exactly in those runs too.

=============  ==============================  ==================  =======================
chains         flops, routed netlists          earlier netlists    output, routed netlists
=============  ==============================  ==================  =======================
tile 0 to 7    594 (chains 0, 2, 5) or 595     the same            inverted on the
                                                                   595-flop chains
tile returns   0                               0                   true
top 0 to 15    2,376 or 2,380                  the same            true
top 16 to 19   1,600 (16 to 18), 1,601 (19)    1,593 (16 to 18),   inverted on chain 19
                                               1,594 (19)          (earlier 16 to 18)
top 20         40                              40                  true
=============  ==============================  ==================  =======================

The eight tile chains hold all 4,757 scan flops of the tile, and chains 16 to
20 all 6,441 of the top (6,413 in the earlier netlists). Chains 0 to 15 are
exactly four tile chains each, so the top adds no flop to them. The SE pins of
4,801 cells in the tile (flops and clock gates) and 6,647 at the top (with the
eight tiles' inner_scan_en) follow the scan enable. On the clock-tree
netlists the tile alone ran in about 20 seconds (``SCAN_LEVELS=tile``), and
the whole check took 6 to 7 minutes and up to 4.5 GB, most of it in clocking
the 44,000 flops of the strip for 2,480 cycles.

Three planted faults are made by ``tests/faults/scan_broken_chain.py`` on a
copy of the tile netlist (``make scan-shift-fault``), one for each part of the
check. They were run on the placed tile's netlist:

==========================================  ====================================
fault                                       what fails
==========================================  ====================================
one scan flop replaced by its falling-edge  simulation: tile chain 1 shifts in
twin (SDFL)                                 594 cycles, counted 595
the SE pin of one scan flop tied low        scan enable: the flop's SE does not
                                            follow inner_scan_en
the SI pins of two neighbouring flops       count: 55 scan flops on no chain,
swapped                                     which form a loop of their own
==========================================  ====================================

Four-state reset
----------------

The check starts the RTL from unknown everywhere, applies the resets at their
minimum lengths from Hollyhock-SDFEC design specification (Clocks, resets and
modes), and then requires every control output to be known in every cycle
once its reset has acted. Data inputs stay unknown whenever their qualifier is
low (``din_llr`` without ``din_valid``, the APB address and data outside a
transfer, ``scan_in`` in func mode), so the check also shows that no unknown
input leaks into control.

==========  ==============================  ====================================
level       control, always known           known when the qualifier is 1
==========  ==============================  ====================================
sdfec_top   dout_valid, dout_row_start,     dout_bits and dout_corrections with
            apb_pready, apb_pslverr         dout_valid, apb_prdata when a read
                                            completes
sdfec_tile  inner_wb_valid,                 outer_rd_scale, outer_rd_pass and
            inner_wb_start,                 outer_rd_bypass with outer_rd_start,
            outer_rd_valid,                 outer_rd_data with outer_rd_valid,
            outer_rd_start, outer_rst,      inner_wb_corrections with
            outer_scan_en                   inner_wb_start, inner_wb_data and
                                            inner_wb_decision with
                                            inner_wb_valid
==========  ==============================  ====================================

scale, pass and bypass are lane data without a reset behind the lane's clock
gate, and the next tile reads them only with start, so they count as
qualified data. After a reset they stay unknown until the first beat of the
lane. The scan outputs are left out, because in func mode they carry the last
flop of a chain in the netlist, and the RTL ties them low.

At the top, both resets are asserted together after 6 cycles of unknown
inputs. rst_n is held for 49 clk cycles and apb_presetn for 4 apb_pclk cycles.
The core outputs are judged from the second clk edge of the reset, since the
reset synchronizer asserts at once and the output registers take the
synchronous reset on the next edge. The APB outputs are judged from the second
apb_pclk edge. The bench then polls STATUS until ready and reads CORRECTIONS
and FAILED, then ROWS (a snapshot handshake) and the two again. The snapshot
registers have no reset, so the first two reads show that the valid flag alone
keeps them from the read data. It then writes SCALE, sends 40 rows of the
workload case at full rate and starts a flush, so that the rows leave on dout,
and reads ROWS, CORRECTIONS and FAILED once more. Each read of CORRECTIONS and
FAILED must complete without pslverr, or the check fails. The tile gets
inner_rst for 49 cycles, the core reset's minimum, which its own reset follows
along the chain. Its outputs are judged from the third edge, since inner_rst
passes one register before it reaches the tile's logic. Six decodes then run on
all four read lanes, with scale, pass and bypass known on the start beats only,
and write-back beats come in on the three outer lanes.

Icarus Verilog 13 cannot read the RTL as written. It stops at the packed array
parameters (``ROOT_ROWS`` in the GF package, ``LANE_FIRST`` and
``LANE_THIRD`` in the search, ``LANE_FIRST``, ``MAGNITUDE`` and ``THRESHOLD``
in the extrinsic unit) with "sorry: packed array parameters are not supported
yet", and once those are declared as variables it stops again at variable
indices into multi-dimensional packed arrays ("Array index expressions must
be constant here") in the rotator, the window, the search, the chase and the
row store. So Yosys elaborates the unchanged RTL first (``read_slang``, then
``proc`` and no optimization) and writes plain Verilog, which Icarus
simulates with the kit's clock gate model and the SRAM's behavioural model.
Every value keeps its four states. The one difference is that an ``if`` or a
``case`` on an unknown condition becomes a multiplexer that merges both arms,
where the RTL would take the ``else`` arm, so the check errs on the
pessimistic side.

The top's figures below come from the RTL of top run 21e, with one ROWS read
after reset and none of CORRECTIONS and FAILED, from the RTL of bench run B13
with the reads above, and from the mended RTL of bench run B15 (``make
xprop`` on 27 December 2026, both). The tile's RTL is the same in all three.
The B13 run took 156 s, of which the top took 150 s (28 s in Yosys, 78 s in
Icarus's compiler and 44 s of simulation), and the one on the mended RTL 188 s while
another sign-off run shared the machine. In the mended RTL the synchronizers
of the core's reset, ready and flushing on apb_pclk have no reset. The check
applies both resets together and no APB reset alone, and STATUS, pready and
pslverr stay known.

==========  ===============  ============================================  =======
level       RTL              samples after reset                           unknown
==========  ===============  ============================================  =======
sdfec_top   top run 21e      1,023 clk and 84 apb_pclk, 40 rows sent on    0
                             dout
sdfec_top   bench run B13    1,239 clk and 102 apb_pclk, 40 rows sent on   0
                             dout, 6 reads of CORRECTIONS and FAILED
sdfec_top   bench run B15    1,203 clk and 99 apb_pclk, 40 rows sent on    0
                             dout, 6 reads of CORRECTIONS and FAILED
sdfec_tile  both             139 clk, with 42 lane samples under a         0
                             qualifier
==========  ===============  ============================================  =======

The planted fault ``tests/faults/xprop_dout_valid_reset.sed`` removes the
reset of dout_valid from a copy of the output stage (``make xprop-fault``).
dout_valid then stays unknown through the whole core reset, and the check
fails. Two more faults were planted in copies of ``sdfec_registers.sv`` for
the new reads and run through ``scripts/xprop.py --fault`` on the top alone.
They have no make target.

==========================================  ==================================
planted change                              result
==========================================  ==================================
the CORRECTIONS snapshot register is never  fails, apb_prdata unknown in both
loaded                                      reads of CORRECTIONS after a ROWS
                                            read
the snapshot's valid flag has no reset      fails, apb_prdata unknown in both
                                            reads before the first ROWS read
==========================================  ==================================

Window loop
-----------

Hollyhock-SDFEC design specification (Schedule, and Tile pipeline) requires
that a decode's extrinsic values are back in the SRAMs within 38 cycles of the
SRAM read of its first beat, at every tile position. By the plan, beat 7 of
position k lands at edge 18 + 2k + P, which is 37 at the farthest position
with P = 13.

``tb/window_loop/window_loop_tb.sv`` runs ``sdfec_top`` in Verilator much as
the workload test of the signoff testbench does, with a power-on reset, a wait
for STATUS.ready, and the 1,100 rows of the workload case at full rate. The
bench reaches into the design, which the signoff testbench may not. Its
monitor takes each decode's start from the launch registers at the center's
edges (lane m of a side goes to position m, and odd lanes carry second
decodes), numbers the rows by counting first and second decodes in order, and
takes each decode's eight result beats from the write-back port of its tile.
From the map of the specification it then works out the words that each beat
must read and write (bank 2b plus the row's parity, address half the row
modulo 128). It checks that the beat's reads are on the SRAM pins at the
expected edge, finds the first write of each word after its read, checks that
the written word is the tile's result (or its hard decisions), and takes the
decode's loop from the read of beat 0 to its last write.

The data comparison matters because the write strobes come from the
scheduler's write line and not from the returning valid bits. A register too
many on a hop would not lengthen the loop seen on the strobes. It would write
the wrong beat on schedule.

On the RTL of top run 21e:

===========  ========  =======  =============
tile         position  decodes  loop, cycles
===========  ========  =======  =============
u_tile_e0    0         275      31
u_tile_e1    1         244      33
u_tile_e2    2         275      35
u_tile_e3    3         243      37
u_tile_w0    0         275      31
u_tile_w1    1         243      33
u_tile_w2    2         275      35
u_tile_w3    3         243      37
===========  ========  =======  =============

Every decode of the run was measured (1,100 first and 973 second decodes),
with every read on the expected bank, address and edge and every write
carrying the tile's result. The loop is the same for every decode of a
position and matches the plan, 1 cycle under the limit at position 3.

``make window-loop-fault`` runs two planted faults. With
``tests/faults/window_loop_late_writes.args`` the monitor takes every write 2
cycles late, and the check fails at 39 cycles on both position-3 tiles. With
``tests/faults/window_loop_hop_register.sed`` a copy of the center's lane
registers has one more register on the write-back data, and the check fails
because the words written are not the tiles' results, while the loop stays at
37.

Mutants
-------

The ``signoff`` mutants check runs the testbench of ``sdfec_top`` against one
mutant at a time. At the tile level it uses the same bench, so a tile mutant
sits in all eight tiles and has to show on dout or on the APB port. The
survivors and what we did about each are below. The numbers are those of the
draws in the sign-offs of the ECO variant of tile run H2 and of top run 21e.

Most tile survivors are in the valid and start bits, and the top cannot see
them. The top uses the valid bits that return from the tiles only as clock
enables of the capture registers in ``sdfec_lanes``, and leaves the start
bits of lane 0 open. The write strobes and data selects come from the
scheduler's write line. A tile gets each decode as 8 beats on consecutive
cycles with start on beat 0, and at full rate the next decode follows on the
next cycle, so every capture register must be read on the edge after it
captured. An extra capture while no beat is due therefore never reaches an
SRAM, and a beat counter that restarts on start sees the same beat numbers
whether or not it also counts between decodes. Several of these mutants do
show at the tile's own ports, and a bench that drives the tile alone would
catch them. The mutants check has no such bench, because the tile is tested
where it stands.

Lane monitors
~~~~~~~~~~~~~

``tb/lane_monitor/sdfec_lane_monitor.sv`` watches the lane protocol at the
ports of all eight tiles while the signoff testbench runs. It is bound into
``sdfec_tb`` and reports through the bench's own error count, so a broken rule
ends the run with BENCH FAIL. It refers only to the ports of ``u_tile_e0`` to
``u_tile_w3``, which the tile netlist keeps, so the same build runs with a tile
netlist in place of the tile RTL. It cannot run where ``sdfec_top`` is
flattened, as in the top's mutant runs. The sign-off's design check does not
accept a bench that reaches into the design, so the monitors run as one of the
project's own checks: ``make lane-monitors`` builds the tile bench with them
in Verilator and runs its 12 tests, and ``make lane-monitors-fault`` plants
mutant 26 by a patch and expects the monitors to fail every test.

===========================  ===============================================
rule                         where
===========================  ===============================================
a decode is 8 consecutive    every read and write-back lane, in and out,
valid beats with start on    from the release of the tile's reset
beat 0, and valid is low
between decodes
start only with valid        outer_rd and inner_wb
outer lane m is inner lane   read lanes 1 to 3, every field, compared when
m + 1 one edge later         valid
inner lane m + 1 is outer    write-back lanes 0 to 2, every field, compared
lane m one edge later        when valid
write-back lane 0 repeats    valid and start, TILE_LATENCY + 1 edges
read lane 0                  between the samples at the ports
outer read lane 3 is low     valid, start, data, scale, pass and bypass
outer_rst is inner_rst two   every edge once the core reset has reached
edges later                  the tile
lane outputs are low in      valid and start of outer_rd and inner_wb, from
reset                        the third edge of inner_rst
===========================  ===============================================

A tile is judged only after the core reset has reached it, because the
netlist runs start from random state. Framing restarts after every core reset,
which may cut decodes on any lane.

The monitors are not part of the signoff bench. With them compiled into it
(enabled by a define in the tile's configuration only), the design check
failed with "192 places where the bench reaches inside the design", since
that bench may not refer into the design at all. The tile's mutant draw in
the same run caught 30 of 30 and 17 of 20, but those figures do not count.
We build the monitors with the signoff bench's files and run its twelve tests
ourselves, with the tile RTL, with the mutated tile netlist of the sign-off
mutants run (``+signoff_mutant=N``), and with a final tile netlist.

=================================  ==========================================
run                                result
=================================  ==========================================
RTL of top run 21e, 12 tests       all pass
no mutant, mutated netlist         all pass
tile run H's final netlist, 12     all 48 pass
tests from all ones and three
random starts
survivors 26, 95, 103, 108         every test fails
survivors 92, 97, 105              every test passes
=================================  ==========================================

With survivor 26 the first error is ``u_tile_e3 lane outputs during reset:
outer_rd_valid 0001``, and each tile's read lanes then fail the framing rule
in every idle cycle. Survivors 95 and 103 fail with ``u_tile_e0 inner_wb lane
0: valid without start outside a decode`` right after the power-on reset, and
108 with ``u_tile_e3 outer_rst is 0, inner_rst was 1 two edges before``.

=========  ===========================================  ==================================================
survivor   change                                       verdict
=========  ===========================================  ==================================================
26 (all)   ``read_valid[1]`` stuck at 1                 Not observable at the top. The next tile's own
                                                        lane reads as valid in every cycle. Its search,
                                                        row store and extrinsic stage take their beat
                                                        numbers from start, and its write-back valid only
                                                        clocks capture registers. Caught by the lane
                                                        monitors at the tile's ``outer_rd_valid[0]``.
92         enable of the search's ``beat_count`` stuck  Not observable at the top. The count advances in
           at 1                                         every cycle, which equals the beat number on every
                                                        beat because a decode's beats are consecutive.
                                                        Shows at the tile's ports only with a gap inside a
                                                        decode, which no bench of the top can send, so the
                                                        lane monitors pass as well.
95         ``read_valid[0]`` takes 1 instead of         Not observable at the top, as for 26, for the own
           ``inner_rd_valid[0]`` out of reset           lane of every tile. Caught by the lane monitors
                                                        at ``inner_wb_valid[0]``.
97, 105    reset value of one ``stage_start`` bit is 1  Equivalent at both levels, although the proof did
                                                        not finish. The extra start leaves the row store
                                                        ahead of every beat, and each stage register it
                                                        loads is loaded again by the first decode before
                                                        use. At the write-back lane it is masked by valid,
                                                        which is 0 at that stage, so the lane monitors
                                                        pass.
103        reset value of one ``stage_valid`` bit is 1  Not observable at the top. One write-back valid
                                                        pulse leaves the tile after each reset and clocks a
                                                        capture register that nothing reads. Caught by
                                                        the lane monitors at ``inner_wb_valid[0]``.
108        the tile's ``rst`` stuck at 0                Not observable at the top. The core reset is at
                                                        least 49 cycles with every read lane invalid, and
                                                        the tile pipeline (20 cycles plus the lane hops)
                                                        drains before the first decode after it. Caught
                                                        by the lane monitors at ``outer_rst``.
=========  ===========================================  ==================================================

Survivors at the top
~~~~~~~~~~~~~~~~~~~~

Survivor 105 of the top (102 and 106 in earlier draws) holds
``stage_valid[19]`` of ``u_tile_e3`` at 1, which keeps that tile's result
valid high. Its extrinsic beat counter and error slide then advance in every
cycle, but the row strobe reloads the slide one cycle before beat 0 and start
restarts the counter, so the result is the same on every beat. The extra
valids reach the center through the lanes of tiles e2 to e0 and only clock
capture registers, so we take this mutant as not observable at the top as
well. The lane monitors would catch it at ``inner_wb_valid[0]`` of
``u_tile_e3``, but the top's mutant runs flatten ``sdfec_top``, so there is no
tile port to watch.

Survivor 93, ``amount[0]`` stuck at 1 where the decision rotator of the write
map (``u_window.u_write_final``) loads its shift, changes no SRAM write. The
rotator loads its shift either at slot 0 or on its first edge after busy was
low. At slot 0 the amount is WRITE_DELAY - 1 = 23, which is 7 modulo 8, so
bit 0 is already 1 and only the load after a stop can differ, for at most the
7 cycles until the next slot 0. The decisions it rotates reach a bank only in
a hard write, and a write needs a decode on the scheduler's write line. That
decode has been in the history line since it read beat 0, at least
WRITE_DELAY cycles earlier, and busy stays high while a decode is in either
line, so the rotator has passed slot 0 before any write that uses it. The
mutant therefore alters only the write data of banks whose write enable is
low. The sign-off sets such a mutant aside only for a kit RAM's pins, and the
banks here sit behind ``sdfec_sram``, so it stays a survivor. No port of the
top shows it, and the SRAM pins are inside the flattened top that the mutant
runs simulate. The draw of top run 21e also sets mutant 97, the enable of the
scheduler's write-line clock gate stuck at 1, aside by the sign-off's rule.

Survivor 3 of the first pass's draw held bit 2 of ``first_q`` at 1 in the test
of S1 = 0, in the decoder of pattern 7 in ``u_tile_w1``. Pattern 7 flips all
three least reliable positions, and the fault only matters when S1 of that
pattern is 0. A decode with S1 = 0 and S3 nonzero fails in that pattern, but
the mutant solves it as a double error with both error values 0 and offers a
candidate. ``u_tile_w1`` runs second decodes only, so the count on dout shows
it when every other pattern fails too. The last 19 rows of a flushed stream
reach their second decode with the real half as received, because no later
first decode rewrites it. ``model/make_cases.py`` therefore ends ``flush_b``
with 8 rows that fail every pattern in both decodes and whose all-flip pattern
has S1 = 0 and S3 nonzero, drawn against the buffer halves that the model
reads. Their second decodes run on four consecutive odd slots twice over, so
two of them land on ``u_tile_w1`` whatever the slot phase. The generator
redraws a row until a run of the model keeps all 8 that way, and stops with an
error if it cannot. With the mutant, rows 94 and 98 of ``flush_b`` leave with
counts 6 and 5 instead of 15, and the flush test fails.

The draw on the RTL with the din input registers left survivors 25 and 29
of the 'all' draw, both in tiles that run second decodes only. Survivor 25
drops a cross term of the GF(16) multiplier in the ratio (S3 + S1^3)/S1^3 of
pattern 4 in ``u_tile_e3``. The ratio's trace bit never changes, so the
pattern still passes or fails as before and only a double correction moves
its two positions. Survivor 29 holds one bit of the times-beta^16 step at 1
in the slide of the competitor's first error in ``u_tile_w1``, which loses the
competitor's flip in real beats 1 to 7 and changes one soft magnitude, and
that only shows when the competitor's margin is under about 7. Ordinary
traffic reaches neither in a way that shows on dout. ``model/make_cases.py``
now writes ``flush_c``, a quiet stream of error-free rows around two kinds of
designed rows. In four consecutive rows the first decode fails in every
pattern and the second can only correct the row by pattern 4 with two errors
whose values use the dropped cross term. In eight further rows a competitor
leaves a margin of 1 on two positions, and a partner row 31 rows later fails
its second decode only while those positions stay at magnitude 1. Four or
more rows of each kind put one on every tile position whatever the slot
phase, and the generator redraws a row until a run of the model keeps every
designed property. With mutant 25 row 10 of ``flush_c`` leaves with 2 bits
wrong, and with mutant 29 rows 34 and 38 leave with count 3 instead of 15, so
the flush test fails for both.

Draws so far
~~~~~~~~~~~~

=============================================================  ========  ========
run                                                            all       control
=============================================================  ========  ========
tile, first-pass RTL                                           29 of 30  14 of 20
tile, with the lane monitors compiled into the bench (void)    30 of 30  17 of 20
tile, sign-off of the ECO variant of tile run H2               29 of 30  14 of 20
top, first-pass RTL                                            29 of 30  19 of 20
top, clock gates for idle power, before the new ``flush_b``    29 of 30  18 of 20
top, clock gates for idle power, with the new ``flush_b``      30 of 30  18 of 20
top, full sign-off of top run 21e                              30 of 30  18 of 20
tile, release 1.0 (the same mutants caught and missed)         29 of 30  14 of 20
top, release 1.0 (the same mutants caught and missed)          30 of 30  18 of 20
top, din input registers, before ``flush_c``                   28 of 30  18 of 20
top, din input registers, with ``flush_c``                     30 of 30  18 of 20
tile, release 1.1 (the same mutants caught and missed)         29 of 30    14 of 20
top, release 1.1                                               30 of 30    18 of 20
top, bench run B12 (the same mutants caught and missed)        30 of 30  18 of 20
top, bench run B13 (the same mutants caught and missed)        30 of 30  18 of 20
top, bench run B15 (the same survivors)                        30 of 30  18 of 20
=============================================================  ========  ========

The tile's RTL has not changed since the RTL freeze, so its draw stands. The
draw with the lane monitors compiled in came from a run whose design check
failed, as described above, and does not count. Top run 21e carries both RTL
changes after the freeze (Hollyhock-SDFEC design specification, RTL freeze). The top's
function run on that RTL before layout gave the same figures and the same two
survivors.
