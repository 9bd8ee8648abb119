Hollyhock-SDFEC design specification
====================================

Hollyhock-SDFEC is the soft-decision zipper decoder for one 76.8 Gb/s slice of
an 800G coherent DSP. It takes 64 channel LLRs of 4 bits per cycle at 1.2 GHz,
decodes every row of the zipper code twice in eight hardened decoder tiles, and
sends 64 hard decisions per cycle to the deframer. The block is built in ASAP7
with OpenROAD-flow-scripts as two levels: ``sdfec_tile``, hardened once and
placed eight times, and ``sdfec_top``, which holds the window SRAMs, the feeder,
the scheduler, the output stage and the registers.

This document is the plan that the RTL, the reference model and the flow
follow. What is seen at the ports and registers is specified in the interface
specification (Hollyhock-SDFEC interface specification), and the review table in
Hollyhock-SDFEC design review. Targets come from the block specification
(Hollyhock-SDFEC block implementation specification).

Rates
-----

A zipper row has 128 new coded bits. At 64 bits per cycle a new row arrives
every 2 cycles, and since each row is decoded twice the array must finish one
decode per cycle. A tile takes a row in 8 beats of 32 positions, one beat per
cycle, and starts a new row every 8 cycles, so the 8 tiles give exactly one
decode per cycle with no spare tile. The clock is 833 ps (1.2 GHz), which gives
64 x 1.2 = 76.8 Gb/s of decoded output.

Code
----

The component code is the extended BCH(256,239) code over GF(2^8). We use the
primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and take alpha = 0x02.
The generator is g(x) = m1(x) m3(x) = 0x16F63 (degree 16), so the BCH part
corrects two errors, and an overall parity bit extends it to length 256 with
minimum distance 6.

A virtual row has 256 positions. Positions 0 to 127 are the buffer half and 128
to 255 the real half. Position p < 255 is the coefficient of x^(254-p) in the
code polynomial, so its error locator is alpha^(254-p). Position 255 is the
overall parity and has no locator.

=====================  ==================================================
positions              use
=====================  ==================================================
0 to 127               buffer half, taken from earlier rows by the map
128 to 238             new information bits (111 a row)
239 to 254             BCH parity, remainder of the information times x^16
255                    overall parity, XOR of positions 0 to 254
=====================  ==================================================

LLRs are 4-bit two's complement values. A positive value means bit 0. The
hard decision y of a value r is its sign bit (r < 0 gives 1), so a zero decides
0. Every value that the window stores lies in -7 to +7, because the feeder
saturates an input of -8 to -7 and every tile output is saturated to 7.

Map and window
--------------

The buffer half is split into buffer tiles t = 0 to 7 of 16 positions
(positions 16t to 16t + 15) and the real half into real tiles u = 0 to 7
(positions 128 + 16u to 128 + 16u + 15).

===============  ==========================================================
item             rule
===============  ==========================================================
map              buffer tile t of row r is real tile 7 - t of row r - d(t),
                 position for position
delays           d(t) = 19 + 12t rows, so 19, 31, ..., 103, all odd
storage          real tile u of row q is the word at bank 2u + (q mod 2),
                 address (q div 2) mod 128
word             16 positions of 4 bits; position i of the tile is bits
                 4i + 3 to 4i
===============  ==========================================================

The 16 banks are two-port SRAMs (fakeregfile_128x64) of 128 words of 64 bits,
so the window holds the last 256 real halves.

A decode reads its row in beats b = 0 to 7. Beat b carries buffer tile 7 - b,
whose source is real tile b of row r - d(7 - b), in lanes 0 to 15, and real tile
b of row r in lanes 16 to 31. Both words of a beat lie in the bank pair 2b and
2b + 1, and since every d is odd they are in different banks of that pair. We
number the positions of a row in arrival order, a = 32b + lane, and the tile's
least-reliable search breaks ties by this number.

Rows are numbered from 0 in each stream. A stream starts after a core reset or
a completed flush, with the first row that the block accepts. A row with a
negative number is from before the stream.

Schedule
--------

A slot counter runs modulo 8, one step a cycle. Slot j goes to tile position
j mod 4 (0 next to the center), on the east side for j < 4 and the west side
for j >= 4. An even slot takes the first decode of the next row, if the feeder
holds a complete one, and the following odd slot takes the second decode of the
row 127 older than it (the odd slot stays empty while that row number is
negative). With no row ready both slots stay empty, so every row sees the same
order of decodes whatever the input rate.

===============================  ========  ========
per cycle at full rate           reads     writes
===============================  ========  ========
4 first decodes, one beat each   4         8
4 second decodes, one beat each  8         8
4 output words                   4
total, of 16 banks               16        16
===============================  ========  ========

A first decode reads only its buffer tile, since its real tile comes from the
feeder. It therefore uses one bank of its pair and leaves the other free, and
that free bank holds real tile b of row r - 250 (same parity as r). The output
stage reads it there. Decodes that started in the last 8 cycles are all at
different beats, so reads never meet on a bank. Every lane has one register per
hop in each direction, so a tile at position k writes back 2k cycles later than
position 0, and slot j writes beat (c - L0 - j - 2(j mod 4)) mod 8 in cycle c.
Since j + 2(j mod 4) takes every value modulo 8 once, writes never meet either.

Each stored word (real tile u of row q) is touched by first(q), first(q + d),
second(q) and second(q + d), with d = d(7 - u), in that order, with gaps of at
least 38, 49 and 38 cycles. A decode writes a beat at most 31 cycles after it
reads it, so every read sees the write before it. The last touch, second(q + d),
is scheduled with first(q + d + 127), at most first(q + 230), and its write has
landed 9 cycles before first(q + 250) reads the word for the output. Row
q + 256 reuses the address only at first(q + 256). A model that runs the
decodes and the output reads in slot order is therefore exact.

Final decisions
~~~~~~~~~~~~~~~

The output takes each word after its last decode. A second decode writes its
buffer tile as hard decisions, +7 for a decision of 0 and -7 for 1, because
nothing but the output reads that word again and a scaled soft value can round
to zero and lose its sign. The second decode's real tile normally stays soft,
because second(q + d) still reads it. When second(q + d) will not decode it, the
center writes the real tile of second(q) as hard decisions from the lane's
decision bits instead. That happens in two cases:

* during a flush, when row q + d(7 - u) is past the last row of the stream;
* with stream_start clear, when q < 12u, because second(q + d(7 - u)) is then
  bypassed (q + d(7 - u) < 103).

Start-up
~~~~~~~~

With stream_start set (the default) the stream is taken to start from an
all-zero state. A read of a word of a row from before the stream returns +7 in
every position (known zero at full reliability), and no decode is bypassed.

With stream_start clear, the line was already running when the stream started.
A decode that reads a row from before the stream, which means first(r) and
second(r) for r < 103, is bypassed. The tile returns every value unchanged, the
signs as decisions and zero corrections. stream_start is sampled when the
stream's first row is accepted and holds for the whole stream.

Flush
~~~~~

A flush runs the schedule on with phantom rows in place of input. Phantom rows
p = last + 1 to last + 250 take the even slots at full rate. A phantom row has
no first decode, but its slot still reads the output word of row p - 250, and
the odd slot after it runs second(p - 127) while p - 127 <= last. din is
ignored while the flush runs. When the last output word has been read and the
last write has landed, the window is empty as after a core reset and the next
accepted row starts a new stream.

Decoder tile
------------

The tile decodes one row in four steps. Its size parameter is the number of
Chase test patterns, PATTERNS = 2^L with L = 3, 4 or 5 (8, 16 or 32 patterns).
The block is built with 8 (see Sizes from the first synthesis).

Least reliable positions
~~~~~~~~~~~~~~~~~~~~~~~~

Each position p has a value r_p and a magnitude ``|r_p|`` of 0 to 7. The search
keeps the L + 1 positions with the smallest key (``|r_p|``, a_p), where a_p is the
arrival number, so of two equal magnitudes the earlier arrival is less
reliable. The first L are the least reliable positions LRP_0 to LRP_(L-1), and
the magnitude of the last one is m_next, the (L+1)th smallest magnitude.

The search also forms the hard-decision syndromes S1 = y(alpha) and
S3 = y(alpha^3) over positions 0 to 254, the overall parity of y over all 256
positions, and keeps ``|r_255|`` and the row (the row store).

Test patterns
~~~~~~~~~~~~~

Pattern k (0 <= k < 2^L) flips LRP_l for every bit l set in k. Its syndromes are
S1 + sum of X_l and S3 + sum of X_l^3 over the flipped positions, where X_l is
the locator of LRP_l (zero for position 255). Each pattern then goes through
its own double-error BCH decoder:

============================  ==============================================
syndromes                     result
============================  ==============================================
S1 = 0, S3 = 0                no error
S1 != 0, S3 = S1^3            one error, locator S1
S1 != 0, S3 != S1^3           c = (S3 + S1^3) / S1^3; if Tr(c) = 1 the pattern
                              fails; otherwise z^2 + z = c has roots z0 and
                              z0 + 1, and the errors are S1 z0 and S1 (z0 + 1)
S1 = 0, S3 != 0               the pattern fails
============================  ==============================================

The candidate of a pattern that does not fail is y with the pattern's flips and
the algebraic errors applied to positions 0 to 254, and position 255 set to the
XOR of positions 0 to 254. Its flip set F is the set of positions where the
candidate differs from y, and its metric is::

    M = sum over p in F of w_p, where w_p = |r_p| if p is one of the L least
    reliable positions or p = 255, and w_p = m_next otherwise.

An algebraic error outside the least reliable set is charged m_next because a
lookup of an arbitrary position would need a 256-way multiplexer for each error.
m_next is a lower bound on that position's magnitude. M is at most
7 (L + 3), so 6 bits hold it.

Selection
~~~~~~~~~

The decision D is the candidate with the smallest metric, the lowest pattern
index winning a tie. The competitor C is the candidate with the smallest metric
above M_D, again with the lowest index on a tie. Since the metric depends only
on the flip set, no copy of D can be its competitor. If no pattern gives a
candidate, the decode fails.

Extrinsic values
~~~~~~~~~~~~~~~~

Let Delta = M_C - M_D when there is a competitor and 15 when there is none. For
each position j of the row the decision d_j is the bit of D, and the soft
magnitude is

=========================================  ===========================
position j                                 a_j
=========================================  ===========================
C exists and its bit differs from D's      Delta
D's bit equals y_j otherwise               min(15, Delta + abs(r_j))
D's bit differs from y_j otherwise         min(15, Delta)
=========================================  ===========================

The value written back is v_j = (-1)^d_j x min(7, (s a_j + 4) div 8), where s is
the lane's scale factor in eighths (0 to 15). This rounds s a_j / 8 half away
from zero and saturates it. A magnitude that rounds to zero is written as 0,
whatever d_j is, which is why the real tile's decisions travel beside the
values (decision[15:0]).

In a second decode (the lane's pass bit set) the buffer tile is written as hard
decisions, +7 for d_j = 0 and -7 for d_j = 1. The correction count is the size
of F_D (at most L + 3). A failed or bypassed decode returns every value
unchanged, its hard decisions as decisions (and as +7 or -7 for the buffer tile
of a second decode), and the count 15 for a failed decode or 0 for a bypassed
one.

Tile pipeline
~~~~~~~~~~~~~

We count from the SRAM read of beat 0 (edge 0). The center registers the data
at edge 1, and tile position k captures beat 0 at edge 2 + k and beat 7 at edge
9 + k. The tile launches its first output beat P cycles after it captured beat
7, so each beat spends 7 + P cycles in the tile, from its receive register to
its output register. It returns through k + 1 registers and the write lands at
edge 11 + 2k + P. The last beat of the farthest tile (k = 3) is written at edge
24 + P, so the 38-cycle window loop allows P <= 14.

We use P = 13, so the tile latency is 20 cycles:

=======  =================================================================
cycle    step (cycle 0: the receive register holds beat 0)
=======  =================================================================
b        rank of each lane within its half, syndrome and parity updates
b + 1    the L + 1 smallest of each half
b + 2    merge into the running least reliable list (last merge in 9)
10       locators from arrival numbers, and their cubes
11       pattern syndromes, S1^3 and S3 + S1^3
12       inverse (in a tower field, mapped to 0x11D at the edges)
13       ratio c, trace test and root
14       error locators against the least reliable set
15       metrics
16       decision D
17       competitor C
18       Delta, flip masks and the scaled magnitude table
19 - 26  write-back beats 0 to 7 leave the output register
=======  =================================================================

P = 12 missed 833 ps by 149 ps in the search and metric stages at the first
synthesis (all LVT, no wires), so we took a thirteenth cycle. The window loop
is then 37 of 38 cycles.

A register added on a hop costs two cycles of P, since the lanes run both ways.

Units
-----

============  ======  ======================================================
unit          level   job
============  ======  ======================================================
feeder        top     takes din beats, saturates -8, assembles real halves,
                      holds up to four and hands real tile b to a first
                      decode at beat b
window        top     16 SRAM banks behind one wrapper, addresses, read and
                      write maps as three-stage rotators, start-up values,
                      hard-decision writes
scheduler     top     slot counter, row numbers, stream and flush state, lane
                      start, pass, bypass and scale
lanes         both    one register per hop in each direction, gated by valid
output        top     reads each row's final words, restores row order, sends
                      64 bits a cycle with the row's correction count
registers     top     APB4 slave on apb_pclk, configuration and counters,
                      crossings by handshake
search        tile    least reliable set, m_next, syndromes, parity, row store
chase         tile    2^L test patterns, each with its own double-error decoder
select        tile    metric of each pattern, decision and competitor
extrinsic     tile    soft outputs, scaling, rounding and saturation, the
                      decision bits and the correction count
============  ======  ======================================================

Output
~~~~~~

At each beat b of an even slot whose row r has r >= 250 in the stream (real or
phantom), the output stage reads the free bank of pair b, which holds real
tile b of row r - 250 as hard decisions. It takes the sign bit of each
position. Row r - 250 leaves on dout 8 and 9 cycles after that slot's beat 0
read: real tiles 0 to 3 on the first cycle (with dout_row_start) and 4 to 7 on
the second. Rows are therefore sent in order, at most one every 2 cycles.

The row's correction count is that of its second decode. It arrives about 123
rows before the row leaves, so the output stage keeps the counts of 128 rows,
indexed by row number modulo 128.

Configuration and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers sit on apb_pclk. The APB side keeps the configuration (enable,
stream_start, the two scale factors) and sends all of it to the core in one
four-phase handshake, after every write to it and after either reset ends. The
core side keeps the counters and takes a snapshot of all three for a read of
ROWS, which CORRECTIONS and FAILED then return with no wait. The scheduler
samples the scale factors, pass and bypass at each decode's start, so a change
never splits a decode.

Clocks, resets and modes
------------------------

===============  ==========================================================
item             plan
===============  ==========================================================
clocks           clk (core, 833 ps) and apb_pclk (10 ns), asynchronous
resets           rst_n and apb_presetn, each through its own two-flop reset
                 synchronizer (asynchronous assertion), then synchronous
                 resets; a tile takes inner_rst from one register and
                 passes outer_rst on from another
minimum lengths  rst_n low for 49 clk cycles and at least 4 apb_pclk cycles;
                 apb_presetn low for 4 apb_pclk cycles
modes            func, and shift (scan_en = 1, both clocks at 100 MHz)
scan             every flop but the reset synchronizers, SDFH cells, chains
                 by clock domain
gating           ICG wrappers on lane registers, pipeline stages and feeder
                 rows, test enable on scan_en; SRAM enables low when idle
crossings        configuration and counter snapshots by request and
                 acknowledge through two-flop synchronizers, data held
===============  ==========================================================

The core reset must be long enough for three things: the tile reset chain (4
registers to the outermost tile), the pipelines behind it (flushed by the
synchronous reset of every valid bit), and the APB side, which must see the
core-in-reset flag through its own synchronizer (3 apb_pclk cycles). The last
sets the minimum of 4 apb_pclk cycles, 49 clk cycles at the nominal ratio (40 ns is 48.02 cycles of 833 ps).

After a core reset, din is ignored until the last tile is out of reset and the
configuration handshake has completed, so that no row is decoded with the
core's reset values.

Sizes from the first synthesis
------------------------------

The plan estimated 26,000 cells a tile at 16 patterns. The flow's synthesis
(LVT and RVT, mapped for delay at 833 ps) gave more, mostly in the search,
the extrinsic unit and the select trees:

==========  ============  ==============  ============  ================
PATTERNS    synth cells   logic cells     area um2      die at 52%, um
==========  ============  ==============  ============  ================
16          41,539        39,095          5,352         107.5 x 105.6
8           31,384        29,376          4,081         83.3 x 105.6
==========  ============  ==============  ============  ================

We therefore build the tile with 8 patterns (L = 3), the count that comes
nearest the 26,000 cells of the plan, and take its measured size as the plan
size. Throughput does not change with the pattern count. The read lanes' M4
tracks (bit i of lane m on track 16i + 4m, plus the first-track offset) need
105.6 um of height. In the first pass that was the tile's height, the extra
area went into the width, and with a one-row center the strip came to 899.5 x
110.2 um, 8.2:1 rather than 6:1. The Floorplan section gives the revised
outline. The top synthesizes to about 23,300 cells (25,800 with the
select copies of the rotators) against the plan's 16,000, so its plan size is
taken from the flow too.

Floorplan
---------

The strip is a row of nine blocks: four tiles to the west, the center span,
and four tiles to the east. The SRAMs, feeder, output and registers sit in the
center. West tiles are mirrored (MY), which keeps every pin's height, so facing
pins meet on the same track whether a tile is mirrored or not. Channels are
4 um wide, hold no cell, and every net in them is a straight wire between
facing pins on the pins' layer and track, drawn by a scripted stage before
global route.

The outline is about six times as wide as it is tall, at 52% utilization in
the tiles and in the center outside the SRAMs and their 1 um halos:

==========  ==================  ===================  ===========================
region      first pass          plan                 rule
==========  ==================  ===================  ===========================
strip       899.5 x 110.2 um    about 742 x 124.6    aspect 5.5 to 6.5, die at
                                um                   most 92,500 um2
tile        83.3 x 105.6 um     about 73 x 120 um    die at most 8,850 um2,
                                                     west tiles MY
center      196.8 um, one row   about 116 um, two    52% outside SRAMs and
            of 16 SRAMs         rows of 8 SRAMs      halos
clock band  4.2 um under tiles  4.2 um under tiles   top clock buffers only
==========  ==================  ===================  ===========================

The tile's height is a setting (TILE_HEIGHT, 120 um) and its width follows
from its cells at 52%. The read lanes keep their tracks from the south end of
the edge, which need 105.6 um, and the M4 tracks above them stay free for the
router. The write-back lanes spread over the free M6 tracks of the whole
edge. The taller, narrower tile shortens the hop between neighbours by about
10 um.

The center holds 16 upright SRAMs (R0, pins west) in two rows of eight, one
against the north edge and one against the south edge, each 1 um from the
core's edge. Column b from west to east holds the bank pair of the order 0, 4,
2, 6, 1, 5, 3, 7, with bank 2b in the north row and 2b + 1 in the south row,
so pairs 4 apart are neighbours and the rotator stages by one and by two run
east-west in the band between the rows. The band, about 50 um tall, carries
the lanes and the rotators on every layer. The lane registers sit in 6 um
columns along the center's east and west edges, next to the tiles' pins. The
gaps between SRAM columns (about 3 um besides the halos) are for pin access
only. din ports are on the north edge of the center span and cross the north
row on M5 and M7, and dout and APB ports are on the south edge and cross the
south row the same way.

The first two-row center (top run 1) overflowed, but it was placed at a
density of 0.80 on a netlist without the rotators' select copies, after a
repair that had grown the center by 2,000 cells, so it did not decide the
question. The two-row center was judged at the top's first global route (top
runs 16 and 17, the two-row center record): with its logic placed and
legalized within 2 ps of the clock, the band overflowed by about 28,000
horizontal and 35,000 vertical gcell tracks, along its whole middle where the
lanes, rotators and read data of 16 banks cross the center, and over the SRAM
columns. The band cannot grow within the die goal, so as the plan provides the
top went back to the one-row center, on the taller tiles:

==========  =====================================================
item        one-row center as built (top run 19)
==========  =====================================================
strip       818.694 x 124.470 um, 6.58:1, 101,902 um2
center      one row of 16 upright SRAMs across its middle, logic
            above and below, lane columns along its east and west
            edges
setting     TOP_SRAM_ROWS 1 (2 builds the two-row center)
==========  =====================================================

It misses the aspect limit (6.5) and the die goal (92,500 um2) by its
floorplan alone, and the top's starting utilization of the center span is
far under 52%; all three stand in signoff/pending with these runs behind
them. Its placement runs at a density of 0.55 without routability inflation:
with inflation, timing-driven placement diverged (GPL-0305) on the taller
tiles whether the clock band was closed before placement or after (top runs
15 and 18).

Turned SRAMs are not an option: their M4 pins sit 24 nm from the ends of their
own wide M4 supply bars, and with M4 running along the pin edge every way in
breaks the 72 nm spacing to the bar (runs, top third route).

Read lanes use M4 and write-back lanes M6. Bit i of read lane m sits on M4
track 16i + 4m of the edge, so the lanes are interleaved bit by bit, and the
outer edge uses the same tracks. M6 pins sit between the supply straps.

Power
~~~~~

The tile has M1 and M2 rails, M5 straps every 2.7 um and M6 straps every
5.4 um, and its M6 straps are its supply pins. With M5 every 5.4 um the tile
dropped 1.0% on VDD and 1.2% on VSS in sign-off (tile run F), most of it in the
rails between straps. The top has an M7, M8 and M9 mesh, joined to the tiles' M6 where M7
crosses them. In the center's band there are only M5 and M7 straps, so M6 is
left to the buses. Over the SRAM rows, M5 straps cross every SRAM column and
drop vias onto its M4 supply bars, and M6 straps over the rows tie them to M7.
M5 and M7 both run north-south and never cross, so without M6 an M5 strap
reaches the mesh only where M7 happens to lie over it, which left the middle
SRAMs of the one-row center fed through M8 and M9 alone (2.96% VDD and 3.45%
VSS in top run 10). The integration assumption for bumps is a 50 um pitch per rail over the
tiles and 25 um over the center span. Bump sites lie on a 25 um grid over the
tiles and a 12.5 um grid over the center, with VDD and VSS alternating in a
checkerboard, and sign-off feeds each rail at points every 2 um along its M9
straps under each pad (16 um square over the tiles, 8 um over the center). A
tile alone is fed where the top's M7 straps cross its M6 supply pins. The
static drop budget of 3% a rail is shared as 0.5% in the tile and 2.5% at the
top, with 3 mW per SRAM.

Clock tree
~~~~~~~~~~

The tile's tree is built by the flow from the tile's clk pin, at the south end
of its inner edge. In the routed tile it reaches the registers 218 to 265 ps
after the pin at SS (rising edge, the view of tile run F).

At the top, the tiles and the SRAMs are taken off the clock net before the
tree is built, and the tree builder clocks the top's registers and clock gates
alone. Left to itself, the builder had balanced the tiles against their
insertion by padding every other sink, clock gates included, and clocked the
top's registers about 900 ps after the port.

Every register and SRAM clock pin of the block has one arrival target, so
that the registers on both sides of every hop are clocked together. The tiles'
registers are counted through their clk pin and the tile's own insertion,
which is read from a table of the routed tile's register arrivals against the
slew at its clk pin (the view's clock-tree arcs are timed at an ideal slew and
lay 44 ps under the registers' mean in top run 22). The middle of the tiles'
spread of arrivals meets the middle of the top's, since the skew limit bounds
the earliest and the latest register of the whole block. After the builder,
every register and SRAM pin is grouped by the pin where its branch can be
delayed alone (a clock gate's clock pin, an SRAM's own clock buffer, or the
highest buffer above an ungated group that feeds no gate). Late branches are
fixed at their cause: delay buffers of the builder that no group needs are
taken out, and gates and buffers of late branches are moved to the middle of
their sinks and sized up. Only early groups are padded, with BUFx24, the
buffer of the tiles' own trees, so that both sides scale alike between SS
and FF. The tiles' clk pins are fed by a tree of their own in the band: a
chain from the clock port to the middle of the outermost pins, then a binary
tree that splits the pins into halves, each fed at its own middle, down to a
riser buffer right under each clk pin, sized so that the tiles' registers
meet. Every tile's path has the same buffers and the same wire at each level.
Spokes from the port to each tile, the nearer ones running out and back, had
the same total wire but stages of unequal length, and their routed clk pins
came 16 ps apart at SS and 14 ps at FF in top run 28, where the estimate had
them within 3 ps; a Vt swap cannot correct such a spread at both corners,
since it moves SS about three times as far as FF. A delay between the port and
the register tree, or a pad on every riser, brings the two sides to one
target; each side's first round adds one, to measure its step. The clock ports enter at the south end of the center's west lane
column, since the south SRAM row fills the rest of the edge. Skew across the
hierarchy is measured with the project's skew script after the tree, at SS
and FF, against 100 ps; port registers must lie within 41.65 ps of their
mean.

A clock gate's tree sets how far ahead of its registers the gate itself is
clocked, and so how early its enable must arrive. The window's read-address
gate and the scheduler's history gate each clocked registers across most of
the center, their trees took 231 ps, and their enables, which follow
din_row_start through the scheduler, missed by 56.8 and 43.8 ps after the
tree (top run 18a). Before the tree the flow therefore gives each such gate
(TOP_GATE_COPIES) a copy beside every 40 um square of its registers, with the
same clock, enable and test enable.

Channel nets between tiles get no top cell from any repair: the flow marks
them before the first repair after the tree. Hold repair had put buffers on
five of them, which could only stand in the center, and global route then
took those nets back over the west tiles (top run 18a).

RTL freeze
----------

The RTL is frozen at commit f5776be. The first full pass to GDS found no cause
to change it: the tile signs off (tile run G), the top meets setup after
repair at global route (top run 9), and no review case or failing test calls
for a change. Every later RTL change needs a reason from a report, a review or
a failing test, and CI runs coverage from here on.

One change has come since, from the crossings check of top run 9's sign-off.
The flushing bit of STATUS was a decode of the scheduler's state, which can
glitch into its apb_pclk synchronizer, so the top now registers it in the clk
domain first (one more cycle of latency on the status bit).

A second change comes from the idle-power report of top run 10. With no input
for 1,400 cycles, the top's own cells drew 31.2 mW against 45.0 mW at full
load, 69.4% where the limit is 15%. Most of it was data that no row needed.
The rotators' select counters ran on with the slot counter, so the maps kept
turning the last SRAM words and write-back values over the lane and bank
inputs, and the history line, the window's address and select registers and
the output's count selects were loaded every cycle with the rows of empty
records:

==================================================  =========  ==========
group (top run 10, standard cells of the top)       idle, mW   full, mW
==================================================  =========  ==========
logic of the read and write maps and addresses      18.8       19.3
clock tree to ungated registers and gates           4.4        4.4
clock gate pads                                     1.6        1.6
tile clock trunk and SRAM clock taps                1.8        1.8
ungated registers                                   2.9        2.9
gated registers                                     0.6        6.5
other logic, gate cells and clock root delay        1.1        1.8
clock tree behind the gates                         0.0        6.6
total                                               31.2       45.0
==================================================  =========  ==========

We now stop everything that only moves with a record. The rotators' counters,
the history and write lines (valid bits, rows and young flags), the window's
read and write addresses and data selects, the output's count selects and
store registers, and the row counters are clocked through sdfec_icg gates,
about 1,150 registers behind 14 new gates. The enables are off whenever the
schedule holds no record and none is entering. A stopped rotator loads its
amount from the slot counter on its first edge after a stop, so its enable
must be high in the cycle before its output is used. The bank enables stay on
the free-running clock, so that they fall after the last record, and an empty
odd record takes the row count, so that the entry row does not alternate. In
the bench's idle run every one of these gates then stays closed and only the
slot counter still toggles. The flow's clock gate pads, the tile clock trunk
and the SRAM clock taps do not depend on the RTL, and they will set most of
what is left.

The idle check also judges the whole block, the top's own cells and eight
tiles from their own idle run, against the same at full load. For top run 10
and tile run G that was 39.6 mW against 234.1 mW (16.9%).

A third change comes from the clock tree of top runs 18a and 19. The enables
of two clock gates depended on din in the same cycle: the window's
read-address gate loaded the addresses of all eight beats, beat 0 from the
scheduler's entry, and the scheduler's history gate opened for an entering
record. Each enable ran from din_row_start (330 ps of input budget) through
the scheduler's entry logic into a gate clocked ahead of its registers, with
76 ps of setup at SS, and missed by 56.8 and 43.8 ps after the tree (run
18a); copies of the gates beside their registers took the miss only to
-49.0 ps at global route (run 19). Stage 0 of the history line and the beat-0
addresses now load on every edge from the free-running clock, and the gates
of the later stages and beats take enables from registers alone: the history
gate opens while the line holds a record (busy), the read-address gate while
a record of beats 1 to 7 is due. An empty entry has its valid bits low and
takes the row count, which stands still while idle, so the 16 beat-0 address
registers and the stage-0 fields move no data at idle; their clock pins run.
Bench 16 of 16, coverage 100% and 100%, mutants 30 of 30 and 18 of 20 on the
changed RTL (top function run); top run 21 then met setup after the clock
tree (+10.2 ps, against -54.4 ps in run 19).

At 52% utilization of the logic outside the SRAMs and their halos, the top's
die would be 833.5 x 110.2 um (91,810 um2), with a center of 130.8 um. The row
of sixteen SRAMs and the lane columns need 193.8 um, so the die as built is
899.5 x 110.2 um (99,086 um2). Both come from the floorplans of top runs 9
and 10.
