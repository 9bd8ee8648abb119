Hollyhock-SDFEC design review
=============================

The plan was reviewed before any design work, by reading the requirements and
the plan and working concrete cases through it. A second review of the plan
found three more cases, and the project adds the faults it finds itself. Each
row gives the failing case, its severity, the fix now in the plan or the reason
for none, and the test or run that covers it, ending with its latest result
and the run that gave it. Test names are the testbench's runs
(``+test=NAME``), and runs of the flow are recorded in runs/. The tile is
tested where it stands, in all eight places of the top, and a test passes at
both levels when it has passed with the RTL and with the synthesized and
final netlists in both sign-offs. Release 1.0, one make signoff on a clean
clone, repeats every pass named below on the same RTL. Release 1.1, another
make signoff on a clean clone, carries the din input registers at the top
and repeats them too, and the rows give its figures where it closed or left
open what release 1.0 had open. Hollyhock-SDFEC verification gives the figures of these runs and
of the project's own checks.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Tiles 1 to 3 have inner read lane 3 (134 inputs) facing nothing, since
       the outer edge carried only lanes 0 to 2. The top may not tie them, so
       their clock gate enables float and netlist simulation goes to X.
     - The outer edge carries read lane 3 too, driven low inside the tile,
       with its valid low, so that lane's bank never clocks.
     - sign-off structure check at both levels (no undriven net), the tile's
       [[allow]] entry for the constant outputs with its reason, and the bench
       on netlists (gate simulation). Structure and gate simulation pass at
       both levels, in the sign-offs of the ECO variant of tile run H2 and of
       top run 21e.
   * - R2
     - serious
     - With a second-decode scale of 2 eighths an extrinsic of -1 rounds to 0,
       whose sign says 0 where the decoder chose 1. At scale 0 every value
       is 0.
     - The write-back lane carries the real tile's decisions, and the final
       words are written as hard decisions (+7 or -7), which the output
       reads.
     - run ``scales`` at (2, 0), (0, 2) and (15, 15), compared with the model.
       Passes at both levels, in the sign-offs of the ECO variant of tile run
       H2 and of top run 21e.
   * - R3
     - serious
     - A scale written during a core reset is never acknowledged and the
       transfer stalls. After a core-only reset the core has its defaults
       while APB reads the old value. A reset while a counter is captured
       returns a mixed value.
     - A core-in-reset flag crosses into the APB domain. While it is set,
       core-side accesses end at once with pslverr and configuration writes
       update only the APB copy. After either reset the whole configuration
       is sent again.
     - runs ``core_reset_apb``, ``reset_core``, ``reset_apb``,
       ``reset_both`` and ``handshake``. All five pass at both levels,
       in the sign-offs of the ECO variant of tile run H2 and of top run 21e.
   * - R4
     - moderate
     - When input stops, the last 127 rows never get their second decode and
       never leave.
     - A flush runs phantom rows until every row has left, then leaves the
       window empty.
     - runs ``flush`` and ``gapped``, and every case that ends with a flush.
       All pass at both levels, in the sign-offs of the ECO variant of tile run
       H2 and of top run 21e.
   * - R5
     - moderate
     - A core reset in mid-traffic makes the first rows read 128 positions as
       certain zeros, so almost every real half is miscorrected.
     - Control bit stream_start. When it is clear, a decode that reads a row
       from before the stream is bypassed.
     - run ``start_clear``, compared with the model. Passes at both levels, in
       the sign-offs of the ECO variant of tile run H2 and of top run 21e.
   * - R6
     - serious
     - The SRAM abstract blocks M1 to M4, so over the two SRAM rows only M6
       runs horizontally. In natural order the middle cut carries 2,048 bank
       bits against about 2,300 tracks.
     - Bank pair columns in bit-reversed order, maps as three-stage rotators
       that follow it, so every cut carries at most 1,280 bits; no M6 straps
       in the center.
     - the top's first global route overflowed (so P5), and the later
       routes of the one-row center are covered with P5. Passes, as P5.
   * - R7
     - serious
     - 48 mW of SRAM in about 0.012 mm2 gives 3.5 to 7% drop with 50 um
       bumps, over the top's share.
     - Bumps at 25 um per rail over the center; shares of 0.5% in the tile
       and 2.5% at the top.
     - sign-off ir at both levels. Passes for the tile in the sign-off of
       the ECO variant of tile run H2 (P8). Open at the top in release
       1.0 (D2). Passes at the top in release 1.1 (D2).
   * - R8
     - moderate
     - A 100 um center cannot hold 16 SRAMs with halos, the lane columns and
       the top's cells at 52%.
     - Top estimate of about 16,000 cells; center width from the first
       synthesis.
     - first synthesis cell count and the floorplan check, now the
       sign-off size check and the top's starting-utilization check. The
       size check passes in the full sign-off of top run 21e. The SRAM row
       sets the center's width, so the center span starts far under 52%.
       Open: the utilization check fails on top run 21's floorplan (D1), and
       in release 1.1 (25.31%), in signoff/pending.
   * - R9
     - moderate
     - Lane pins on consecutive tracks fill a narrow band of the edge, and the
       feedthroughs then collide with the M6 straps.
     - Pins spread over the whole edge, lanes interleaved bit by bit (M4 track
       16i + 4m), M6 pins between the straps.
     - the tile's first global route: no overflow, M4 at 48% (runs). The
       taller tile of the revised outline also routed globally with no
       overflow (tile run H). Passes: the routing check finds no violation
       in the sign-off of the ECO variant of tile run H2.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - A word is touched by first(q), first(q + d), second(q) and
       second(q + d), but the plan sent row q from second(q). A correction
       that second(q + d) makes is written back and never read, so each bit
       gets three useful decodes instead of four.
     - Second decodes write their buffer tile as hard decisions, and the
       output reads real tile b of row r - 250 from the bank that first(r)
       leaves free at beat b. The flush runs on until those rows have left,
       and a second decode writes its real tile as hard decisions where no
       later decode will.
     - every bench run compares dout with the model, which takes each bit after
       its last decode; the model's own check counts the bits that a
       second(q + d) changed after second(q). Every run passes at both levels,
       in the sign-offs of the ECO variant of tile run H2 and of top run 21e,
       and the model's self-check (``model/check_model.py``) passes on the
       committed cases.
   * - C2
     - serious
     - After a core-only reset, rows arrive before the configuration returns
       from the APB side and are decoded with the core's reset values.
     - The core's reset configuration has enable off and no valid flag; din
       is ignored until the handshake after the reset has completed and the
       last tile is out of reset.
     - run ``disabled`` (enable cleared, core reset, rows sent: none may be
       decoded) and ``core_reset_apb`` (rows after the reset use the new
       scales). Both pass at both levels, in the sign-offs of the ECO variant
       of tile run H2 and of top run 21e.
   * - C3
     - serious
     - With stream_start clear, a tile cannot be told to pass a row through,
       so it corrects rows read from before the stream.
     - Each read lane carries a bypass bit (and a pass bit for the
       hard-decision rule), sampled with start, through the feedthroughs.
       A bypassed tile returns its input, the signs as decisions and no
       corrections.
     - run ``start_clear``, compared with the model. Passes at both levels, in
       the sign-offs of the ECO variant of tile run H2 and of top run 21e.

Found in the project
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - moderate
     - With hard-decision words for the output, a row whose later decode
       second(q + d) never comes (a flush, or a bypassed start-up decode)
       would leave with the sign of a scaled soft value, which can be zero.
     - In those two cases the center writes the second decode's real tile as
       hard decisions from the lane's decision bits.
     - runs ``flush``, ``scales`` (scale 0 in the second decode) and
       ``start_clear``. All three pass at both levels, in the sign-offs of the
       ECO variant of tile run H2 and of top run 21e.
   * - P2
     - minor
     - The write-back lane had no way to report a decode that found no
       codeword, so the failure counter could not tell it from zero
       corrections.
     - A failed decode reports the count 15, which no decode can reach
       (at most 8).
     - counter checks in ``workload``, ``gapped`` and ``scales``. All three
       pass at both levels, in the sign-offs of the ECO variant of tile run H2
       and of top run 21e.
   * - P3
     - moderate
     - The minimum core reset was given as 48 clk cycles, which is 39.98 ns,
       just under the 4 apb_pclk cycles that the APB side needs to see the
       core-in-reset flag.
     - The minimum is 49 clk cycles.
     - runs ``reset_core``, ``reset_both`` and ``handshake`` (resets of 49
       cycles). All three pass at both levels, in the sign-offs of the ECO
       variant of tile run H2 and of top run 21e.
   * - P4
     - moderate
     - A read lane's valid bit enables the clock gate of the tile's receive
       registers in the same cycle, but it shares the data's 600 ps outside
       budget, and the gate's clock comes earlier than its registers'. After
       the clock tree the gate's enable misses by up to 80 ps.
     - The valid and start bits of every lane, read and write-back, get 450
       ps outside and 358 inside, and the sending side leaves them 368 ps
       outside, so the hop still closes. The write-back lane's valid bit
       had the same miss (64 ps in tile run F's first clock tree).
     - sign-off timing of the tile (tile runs F and G). Passes in the
       sign-off of the ECO variant of tile run H2, where a read lane's valid
       bit into its clock gate (``inner_rd_valid[3]``) is the worst setup
       path at SS and still meets.
   * - P5
     - serious
     - The center of the first top floorplan (two rows of eight SRAMs, 67 of
       110 um of height) leaves only M6 for east-west buses over the SRAM
       rows, and the first global route overflowed across the whole center.
     - The SRAMs stand in one row of sixteen in the plan's pair order, which
       leaves every horizontal layer over about 70% of the height. Turned
       SRAMs in four rows were tried first and have no legal pin access.
     - the top's third global route: no overflow (runs). The one-row
       center on the taller tiles keeps the same SRAM row. Passes: top run
       21 routed globally with no overflow and in detail with no
       violations, and the routing check passes in the full sign-off of top
       run 21e.
   * - P6
     - serious
     - At the top the tree builder counts the clock gates as macros with the
       tiles and pads every other sink to the tiles' insertion. The top's
       registers were clocked about 900 ps after the port, and the ungated
       ones up to 230 ps ahead of the gated ones, which cost 110 ps of setup
       and 3,270 hold misses before repair.
     - The tiles and SRAMs come off the clock net before the tree is built.
       Gate branches are padded to one arrival, the SRAMs hang on the
       register tree, and the tiles get a trunk of their own in the clock
       band, with a delay at the port that meets their insertion.
     - top runs 7 to 9 (runs, top clock tree record), and the skew check
       across the hierarchy. The registers are now clocked about 616 ps
       after the port at SS. Open: the skew check fails in release 1.0 (124.8
       ps at SS, 114.7 ps at FF), and sign-off's port skew is 43.6 ps against
       41.65 ps there (top run 21e: 56.4 ps), both in signoff/pending. With
       din registered at the north edge, the window's enables are no longer
       on a port path, and top run 28 puts every port register within 28 ps
       of their mean at global route (din input registers record). Routed,
       the tiles' spokes of top run 28 put their clk pins 17 ps apart at SS
       and 15 ps at FF; the tiles now hang on one tree over their pins. Top
       run 31, routed and signed off with it, has port skew 23.9 ps at SS
       and every hop between tiles meeting hold in flat timing, but the
       tiles' register means fall by position from e0 (637.7 ps) to w3
       (614.9 ps) at SS, and skew across the hierarchy was 123.6 ps at SS
       against the window's SRAM clock pins. The ECO stage now trims the
       routed tree by Vt swaps: SRAM clock buffers above the center's latest
       register go to SLVT, and each pair of tiles gets the twins of its feed
       buffer and risers that bring its means to a skew target. On top run
       31 the skew check passes with 95.0 ps at SS and 84.1 ps at FF, and
       flat timing passes (tile tree record, ECO clock trims). Passes in
       release 1.1: skew 95.0 ps at SS and 84.1 ps at FF, port skew 23.9
       ps at SS and 23.6 ps at FF.
   * - P7
     - moderate
     - With BUFx2 as the only hold buffer and the center placed at a density
       of 0.80, hold repair put thousands of buffers into the feeder and the
       top's global route did not converge.
     - The hold buffers HB1xp67 to HB4xp67 are allowed and the top is placed
       at a density of 0.55, since the SRAM row leaves the center's logic
       under a third of its span.
     - top run 9: global route converges (runs). Top run 21 also routed
       globally with no overflow, and so did release 1.0. Open: the hold
       buffers of release 1.0 take 9.23% of the top's cell area against the
       plan's 8% (layout checks), in signoff/pending. The trunk counted on
       the tiles' registers brings them to 7.42% on the routed top run 28
       (din input registers record), which passes. Passes in release 1.1,
       at 7.17%.
   * - P8
     - moderate
     - With M5 straps every 5.4 um the tile's static drop was 1.0% on VDD
       and 1.2% on VSS against its 0.5% share, most of it in the rails
       between straps.
     - M5 straps every 2.7 um.
     - sign-off ir of the tile (tile run G). Passes in the sign-off of the
       ECO variant of tile run H2, with 0.43% on VDD and 0.44% on VSS.

Review of the revised outline
-----------------------------

The revision of the outline, center and clock at the RTL freeze was reviewed
in the same way, against the requirements and the first pass's figures.

.. list-table::
   :header-rows: 1
   :widths: 5 9 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - serious
     - At 52% the center is about 116 x 124.6 um. With the SRAM rows at the
       edges, the maps, feeder, output and APB (about 4,000 um2) land in a
       band of about 116 x 53 um less the lane columns, 60 to 77% locally.
       The first two-row center overflowed at a density of 0.80.
     - Rows against the north and south edges with 1 um halos, gaps between
       columns sized for pin access alone, lane registers in the east and
       west lane columns, rotator stages in the band in column order.
     - the revised top's first global route with its congestion map (runs,
       two-row center record). Covered by top runs 16 and 17, and the fix
       did not hold: with the band's logic placed and legalized within 2 ps
       of the clock (run 17), global route overflowed by 18,974 gcells after
       5 iterations, 28,231 horizontal and 35,441 vertical tracks over,
       along the band's middle and over the SRAM columns. The band cannot
       grow within the die goal, so the top went back to the one-row center
       on the taller tiles (top run 21: no overflow), and the outline, aspect
       and utilization stand in signoff/pending. Open: on top run 21 the
       aspect and utilization checks fail, and the die misses its goal in
       the full sign-off of top run 21e; the same three stay open in release
       1.1 (6.58:1, 25.31%, 101,903 um2).
   * - D2
     - serious
     - The center keeps only M5 and M7 straps, both vertical, so an M5 strap
       on an SRAM's bars reaches the mesh only where M7 lies over it. That
       left the middle SRAMs of the one-row center on M8 and M9 alone, and
       the revision puts the same 48 mW into about two thirds of the area.
     - M6 straps over both SRAM rows (the buses stay in the band), M5 straps
       across every SRAM column with vias onto its M4 bars, M6 tying M5 to
       M7.
     - static drop on the revised floorplan with 3 mW per SRAM before
       placement (make top-floorplan-ir: 0.93% VDD and 1.12% VSS on top run
       14's floorplan, the SRAMs under 2 mV, after core M7 moved off the lane
       columns' M5 straps), then sign-off ir of the top. The same SRAM grid
       serves the one-row center as built. Top run 21's partial sign-off
       dropped 5.95% at u_tile_e3, because the power sources had been
       written for a shorter strip. With sources of the strip as built, the
       full sign-off of top run 21e drops 3.06% VDD at u_window.gen_bank[7]
       and 2.71% VSS at gen_bank[4] (limit 2.5%), worst in the 3 um gaps
       between SRAM columns, which only the gap's M5 pair feeds, and at the
       SRAMs' own pins. The floorplan check gives 1.94% at the same spot.
       Open in release 1.0 (3.08% VDD, 2.71% VSS), in signoff/pending. That
       gap's VDD strap had been deleted by pdngen beside a strap of the
       regular pitch. Each gap now gets the straps that the regular pitch
       misses, clear of pdngen's trimming, and the floorplan check, now at
       each SRAM's own 6.6 mW as sign-off counts it, gives 0.93% VDD and
       1.12% VSS (top run 28's floorplan, din input registers record).
       Passes in release 1.1: 2.11% VDD at u_window.gen_bank[7] and 1.90%
       VSS at gen_bank[4], the worst at the SRAMs' own pins.
