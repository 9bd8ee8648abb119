Hollyhock-SDFEC simulation checks
=================================

Hollyhock-SDFEC has scan chains in the netlists of both levels, two
asynchronous resets, and a window loop of at most 38 cycles from a decode's
first SRAM read to its last write-back, on which the schedule depends. The
``signoff`` run simulates the block through its own testbench, on the RTL and
on the netlists, in func mode only and without looking inside. We check these
three things with simulations of our own. Each check is a make target in
``mk/simulation.mk`` that prints one summary line with its figure and exits
non-zero on a miss, or when it cannot run (a missing netlist, a tool that
fails, a log without a verdict). Results go to ``build/checks/simulation``.

=======================  =====================================================
target                   what it runs
=======================  =====================================================
``scan-shift``           scan shift of the tile netlist, and of the top
                         netlist with the tile netlist in all eight places
``xprop``                four-state reset of the RTL of ``sdfec_top`` (with
                         its tiles) and of ``sdfec_tile`` alone, in Icarus
``window-loop``          the window loop of ``sdfec_top`` at full rate, in
                         Verilator
``simulation-faults``    the planted faults of the three checks, each of
                         which must make its check fail
=======================  =====================================================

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

The flow's final netlists (``6_final.v``) are the default, and
``TILE_NETLIST`` and ``TOP_NETLIST`` name others. Neither level had been
routed yet, so the check ran on netlists written from earlier databases by
``make scan-placed-netlists``, which copies them first. We ran it three times:

=================================  =================================  =========
tile netlist                       top netlist                        paths
=================================  =================================  =========
the tile after its clock tree      the top after its clock tree       37 of 37
(``4_cts.odb``)                    (``4_cts.odb``), on views of that  shift
                                   tile                               exactly
the tile after its clock tree      the top's placed database          37 of 37
(``4_cts.odb``)                    (``3_place.odb``)                  shift
                                                                      exactly
the tile's placed database         the top placed in the check's own  37 of 37
(``3_place.odb``)                  build folder, on views of that     shift
                                   tile, before the flow's top run    exactly
                                   had placed it
=================================  =================================  =========

The placements stitch the chains after global placement and repair the design
afterwards, and the clock tree adds its buffers (162 at the top), so the
netlists hold whatever buffers the repair and the tree put in. All three runs
gave the same chains:

=============  =================================  ==========================
chains         flops                              output
=============  =================================  ==========================
tile 0 to 7    594 (chains 0, 2, 5) or 595        inverted on the 595-flop
                                                  chains
tile returns   0                                  true
top 0 to 15    2,376 or 2,380                     true
top 16 to 19   1,593 (16 to 18) and 1,594 (19)    inverted on chains 16 to 18
top 20         40                                 true
=============  =================================  ==========================

The eight tile chains hold all 4,756 scan flops of the tile and chains 16 to
20 all 6,413 of the top. Chains 0 to 15 are exactly four tile chains each, so
the top adds no flop to them. The SE pins of 4,801 cells in the tile (flops
and clock gates) and 6,595 at the top (with the eight tiles' inner_scan_en)
follow the scan enable. The tile alone runs in about 20 seconds
(``SCAN_LEVELS=tile``). The whole check takes 6 to 7 minutes and up to 4.5 GB,
most of it in clocking the 44,000 flops of the strip for 2,480 cycles.

The routed netlists came later. On the tile as signed off (the ECO variant of
tile run H2) and top run 21e, both after the ECO stage, the check again
passes: 37 of 37 paths shift exactly, tile chains of 594 and 595 flops, top
chains of 40 to 2,380 flops, and 4,801 and 6,647 scan enable pins. The top's
chains 16 to 18 now hold 1,600 flops each and chain 19 holds 1,601 and is the
inverted one, against 1,593 and 1,594 in the earlier netlists above.

Three planted faults are made by ``tests/faults/scan_broken_chain.py`` on a
copy of the tile netlist (``make scan-shift-fault``), one for each part of the
check:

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
apb_pclk edge. The bench then polls STATUS until ready, reads a counter (a
snapshot handshake), writes SCALE, sends 40 rows of the workload case at full
rate and starts a flush, so that the rows leave on dout. The tile gets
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

==========  =====================================================  =========
level       samples after reset                                    unknown
==========  =====================================================  =========
sdfec_top   1,023 clk and 84 apb_pclk, 40 rows sent on dout        0
sdfec_tile  139 clk, with 42 lane samples under a qualifier        0
==========  =====================================================  =========

The planted fault ``tests/faults/xprop_dout_valid_reset.sed`` removes the
reset of dout_valid from a copy of the output stage (``make xprop-fault``).
dout_valid then stays unknown through the whole core reset, and the check
fails with 50 unknown samples.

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

All 2,073 decodes of the run were measured (1,100 first and 973 second
decodes), with every read on the expected bank, address and edge and every
write carrying the tile's result. The loop is the same for every decode of a
position and matches the plan, 1 cycle under the limit at position 3. This
run used the RTL. It has not been run on a netlist.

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
sits in all eight tiles and has to show on dout or on the APB port. The tables
below list the survivors of the sign-off runs and what we did about each.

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
mutants run (``+signoff_mutant=N``), and with the tile's final netlist.

=================================  ==========================================
run                                result
=================================  ==========================================
tile RTL, 12 tests                 all pass
no mutant, mutated netlist         all pass
tile final netlist, 12 tests from  all 48 pass
all ones and three random starts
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

At the top, survivor 102 (106 in the later draw) holds ``stage_valid[19]`` of ``u_tile_e3`` at 1,
which keeps that tile's result valid high. Its extrinsic beat counter and
error slide then advance in every cycle, but the row strobe reloads the slide
one cycle before beat 0 and start restarts the counter, so the result is the
same on every beat. The extra valids reach the center through the lanes of
tiles e2 to e0 and only clock capture registers, so we take this mutant as not
observable at the top as well. The lane monitors would catch it at
``inner_wb_valid[0]`` of ``u_tile_e3``, but the top's mutant runs flatten
``sdfec_top``, so there is no tile port to watch.

Survivor 3 of the top holds bit 2 of ``first_q`` at 1 in the test of S1 = 0,
in the decoder of pattern 7 in ``u_tile_w1``. Pattern 7 flips all three least
reliable positions, and the fault only matters when S1 of that pattern is 0.
A decode with S1 = 0 and S3 nonzero fails in that pattern, but the mutant
solves it as a double error with both error values 0 and offers a candidate.
``u_tile_w1`` runs second decodes only, so the count on dout shows it when
every other pattern fails too. The last 19 rows of a flushed stream reach
their second decode with the real half as received, because no later first
decode rewrites it. ``model/make_cases.py`` therefore ends ``flush_b`` with 8
rows that fail every pattern in both decodes and whose all-flip pattern has S1
= 0 and S3 nonzero, drawn against the buffer halves that the model reads. Their
second decodes run on four consecutive odd slots twice over, so two of them
land on ``u_tile_w1`` whatever the slot phase. The generator redraws a row until
a run of the model keeps all 8 that way, and stops with an error if it cannot.
With the mutant, rows 94 and 98 of ``flush_b`` leave with counts 6 and 5
instead of 15, and the flush test fails.

=====================  ===============  ===============
run                    all              control
=====================  ===============  ===============
tile, before           29 of 30         14 of 20
tile, after            29 of 30         14 of 20
tile, with monitors    30 of 30         17 of 20
top, before            29 of 30         19 of 20
top, after             30 of 30         18 of 20
top, gate enables      30 of 30         18 of 20
=====================  ===============  ===============

The row with monitors is the tile's draw with the lane monitors compiled into
the signoff bench, a run whose design check failed as described above, so the
tile stands at 29 of 30 and 14 of 20. The top's draw, run again on the same
RTL and bench, still gives 30 of 30 and 18 of 20 with survivors 93 and 106.

The gate-enables row is the top's function run (lock, design, bench,
coverage, mutants) on the RTL whose history line and beat-0 read addresses
load on the free-running clock (the specification's freeze section): bench 16
of 16, coverage 100% of lines and branches, survivors 93 and 105, the same two
mutants as before under the new draw's numbering (105 holds
``stage_valid[19]`` of ``u_tile_e3`` at 1, which the paragraph above takes as
not observable at the top).

The top's after run is on the RTL with the clock gates for idle power, whose
own run gave 29 of 30 and 18 of 20 before the new ``flush_b``. Its draw sets
one control mutant aside (a clock gate of the scheduler's write line) and
leaves survivor 93, ``amount[0]`` stuck at 1 where the decision rotator of the
write map (``u_window.u_write_final``) loads its shift.

Survivor 93 changes no SRAM write. The rotator loads its shift either at slot
0 or on its first edge after busy was low. At slot 0 the amount is
WRITE_DELAY - 1 = 23, which is 7 modulo 8, so bit 0 is already 1 and only the
load after a stop can differ, for at most the 7 cycles until the next slot 0.
The decisions it rotates reach a bank only in a hard write, and a write needs
a decode on the scheduler's write line. That decode has been in the history
line since it read beat 0, at least WRITE_DELAY cycles earlier, and busy stays
high while a decode is in either line, so the rotator has passed slot 0 before
any write that uses it. The mutant therefore alters only the write data of
banks whose write enable is low. The sign-off sets such a mutant aside only for
a kit RAM's pins, and the banks here sit behind ``sdfec_sram``, so it stays a
survivor. No port of the top shows it, and the SRAM pins are inside the
flattened top that the mutant runs simulate.
