Hollyhock-SDFEC interface specification
=======================================

This page gives what is seen at the ports and registers of ``sdfec_top``, and
the tile's own ports, fully enough to write a testbench from. The decoding
itself (code, map, schedule and tile arithmetic) is in Hollyhock-SDFEC design
specification, and the reference model follows it bit for bit.

Top ports
---------

=====================  ===  ======  ==========================================
port                   dir  edge    meaning
=====================  ===  ======  ==========================================
clk                    in   south   core clock, 833 ps
rst_n                  in   south   core reset, active low, asynchronous
din_valid              in   north   din_llr holds a beat
din_row_start          in   north   the beat is the first of a row
din_llr[255:0]         in   north   64 LLRs of 4 bits, two's complement
dout_valid             out  south   dout_bits holds a beat
dout_row_start         out  south   the beat is the first of a row
dout_bits[63:0]        out  south   64 hard decisions
dout_corrections[3:0]  out  south   the row's correction count
apb_pclk               in   south   APB clock, 10 ns, asynchronous to clk
apb_presetn            in   south   APB reset, active low, asynchronous
apb_paddr[11:0]        in   south   byte address
apb_psel               in   south
apb_penable            in   south
apb_pwrite             in   south
apb_pwdata[31:0]       in   south
apb_pstrb[3:0]         in   south   byte strobes of a write
apb_pprot[2:0]         in   south   ignored
apb_prdata[31:0]       out  south
apb_pready             out  south
apb_pslverr            out  south
scan_en                in   south   scan shift enable, 0 in func mode
scan_in[20:0]          in   south   scan chain inputs
scan_out[20:0]         out  south   scan chain outputs
=====================  ===  ======  ==========================================

Input
~~~~~

A row's real half arrives in two beats. The beat with din_row_start carries
positions 128 to 191 and the next valid beat positions 192 to 255. LLR i of a
beat is din_llr[4i+3:4i], so in the first beat it is position 128 + i. A value
of -8 is taken as -7. A beat with din_row_start discards any half-received row
and starts a new one; a beat without it when no row is open is discarded.
Valid beats need not be consecutive, and beats of one row may have gaps.

Every din port lands in a register at the north edge before any logic, so
the core sees a beat one clk cycle after the port, and the rules below apply
to the beat on that cycle.

din is accepted only while STATUS.ready is 1: the core is out of reset, every
tile is out of reset, the configuration handshake after the reset has
completed, enable is 1 and no flush runs. Beats outside that are discarded,
and so is a row that was half received when acceptance ended. A row
completed while accepting is always decoded.

Output
~~~~~~

Each decoded row leaves in two consecutive cycles with dout_valid set: first
positions 128 to 191 with dout_row_start, then 192 to 255. dout_bits[i] is the
decision of position 128 + i (first beat) or 192 + i (second beat), 1 for a
negative LLR. dout_corrections holds the same value on both beats: the number
of positions that the row's second decode changed (0 to 8), 15 if that decode
found no codeword, and 0 if it was bypassed. Rows leave in the order they came.

A row leaves when the row 250 places after it is taken, or during a flush.
The receiver samples a row's first output beat 11 or 12 clk edges after the
edge that samples the second beat of the row 250 places after it, since the
row's first decode waits 0 or 1 cycle for an even slot. At full rate that is
512 or 513 cycles after the edge that samples the row's own first beat, the
same for every row while the input stays at full rate.
Rows of a stream that stops wait in the window until input resumes or a flush
is run.

Registers
---------

All registers are 32 bits at word addresses. Writes use apb_pstrb; a write to
a read-only field is ignored. Bits outside the listed fields read 0 and ignore
writes. An address that is not listed ends with
apb_pslverr and reads 0.

=======  ===========  ====  ========  =======================================
offset   register     side  reset     fields
=======  ===========  ====  ========  =======================================
0x000    CTRL         APB   0x3       [0] enable, [1] stream_start,
                                      [2] flush (write 1 to start, runs
                                      whatever enable is, reads 0)
0x004    SCALE        APB   0x86      [3:0] first-decode scale,
                                      [7:4] second-decode scale, in eighths
0x008    STATUS       APB   see text  [0] core_in_reset, [1] config_busy,
                                      [2] ready, [3] flushing (read-only)
0x00C    ID           APB   constant  0x5DFE_C000 + PATTERNS (read-only)
0x010    ROWS         core  0         rows sent on dout (read-only, wraps)
0x014    CORRECTIONS  core  0         sum of dout_corrections of rows sent,
                                      15s left out, at the last ROWS read
                                      (read-only, wraps)
0x018    FAILED       core  0         rows sent with a count of 15, at the
                                      last ROWS read (read-only, wraps)
=======  ===========  ====  ========  =======================================

Transfers
~~~~~~~~~

An APB-side register (CTRL, SCALE, STATUS, ID) answers in the access phase
with no wait state. The core-side registers (ROWS, CORRECTIONS, FAILED) are
read-only and come from one snapshot of all three counters, captured in one clk
cycle. A read of ROWS takes a new snapshot by a request that crosses to clk and
back, so its transfer has wait states, about 4 apb_pclk cycles. A read of
CORRECTIONS or FAILED takes no snapshot: it returns the value of the last ROWS
snapshot with no wait state. To read a consistent set, read ROWS first and then
the other two. For example, corrections per row over an interval is the
difference of two CORRECTIONS reads divided by the difference of the ROWS reads
taken just before them. After a core reset or an APB reset, CORRECTIONS and
FAILED read 0 until the first ROWS read.

A write to CTRL or SCALE updates the APB copy at once, ends with no wait state
and then sends the whole configuration (enable, stream_start, both scales and
a flush request) to the core in one four-phase handshake. STATUS.config_busy
reads 1 from the end of a CTRL or SCALE write until the core holds that
configuration, and once it reads 0, ready and flushing reflect it. A write during a handshake is sent by
another handshake right after it, so the last value written always reaches
the core.

Core reset and APB
~~~~~~~~~~~~~~~~~~

STATUS.core_in_reset is the core's reset seen through two apb_pclk flops. While
it is 1, a transfer to a core-side register ends at once with apb_pslverr and
reads 0, and a write to CTRL or SCALE updates only the APB copy. A flush
written then is dropped. A core-side read that is waiting when the flag rises also ends with apb_pslverr.

After either reset ends, the APB side sends the whole configuration in one
handshake. Until it has arrived, the core's own copy is the reset value, with
enable off, so din is ignored.

Resets
------

=============  =================  =========================================
reset          minimum length     what it clears
=============  =================  =========================================
rst_n          49 clk cycles and  the whole core: feeder, scheduler, lanes,
               4 apb_pclk cycles  tiles, output, counters; the window
                                  becomes empty and a new stream starts
apb_presetn    4 apb_pclk cycles  APB copy of the configuration (back to
                                  reset values), transfer state, handshake
=============  =================  =========================================

A core reset alone loses every row in the window and every row in flight to
dout; dout_valid is 0 from the first clk edge of the reset. The SRAMs keep
their contents, and the stream_start rule decides how the new stream reads
them. The APB side keeps its copy and resends it.

An APB reset alone returns the configuration copy to its reset values and
sends them to the core once the reset ends, so the core takes the default
configuration within about 10 apb_pclk cycles. Decoding goes on meanwhile
with the old configuration, and STATUS shows the core's state throughout. A
transfer in progress is abandoned.

Both resets together act as a power-on reset.

Where requests meet
-------------------

=====================================  =====================================
case                                   outcome
=====================================  =====================================
APB write during a handshake           the copy changes at once; a second
                                       handshake sends it after the first
APB read of a counter during a core    ends at once with apb_pslverr
reset
core reset during a counter read       the read ends with apb_pslverr once
                                       core_in_reset is seen
APB reset during a handshake           the request falls, the core drops its
                                       acknowledge, and the default
                                       configuration is sent afterwards
core reset during a handshake          the core takes the configuration again
                                       after its reset
flush against input                    rows completed before the flush starts
                                       are decoded; a half-received row and
                                       every beat during the flush are
                                       discarded
flush write during a flush             ignored
a read and a write of one SRAM         never happen together by the schedule;
address in one cycle                   the macro model returns the old word
scale change against decodes in        each decode keeps the scale it started
flight                                 with; which decode is the first with
                                       the new scale depends on the
                                       crossing, so software that needs a
                                       clean change flushes first
=====================================  =====================================

Tile ports
----------

The tile's ports are given in its own frame, with its inner edge facing the
center (west for an east tile). A read lane carries 128 data bits (32 positions
of a beat), valid, start, scale[3:0], pass and bypass. pass is 1 for a second
decode and bypass makes the tile return its input. scale, pass and bypass are
read with start. A write-back lane carries 128 data bits, decision[15:0] (the
decisions of the beat's real tile), valid, start and corrections[3:0], which is
valid with start. Position i of a beat is data bits 4i + 3 to 4i of its lane,
and decision bit i is position i of the real tile (position 16 + i of the
beat).

===================================================  ===  =====  =========
port                                                 dir  edge   bits
===================================================  ===  =====  =========
inner_rd_data[511:0], inner_rd_valid[3:0],           in   inner  544
inner_rd_start[3:0], inner_rd_scale[15:0],
inner_rd_pass[3:0], inner_rd_bypass[3:0]
inner_wb_data[511:0], inner_wb_decision[63:0],       out  inner  600
inner_wb_valid[3:0], inner_wb_start[3:0],
inner_wb_corrections[15:0]
inner_rst, inner_scan_en, inner_scan_in[7:0]         in   inner  10
inner_scan_out[7:0]                                  out  inner  8
clk                                                  in   inner  1
outer_rd_data[511:0], outer_rd_valid[3:0],           out  outer  544
outer_rd_start[3:0], outer_rd_scale[15:0],
outer_rd_pass[3:0], outer_rd_bypass[3:0]
outer_wb_data[383:0], outer_wb_decision[47:0],       in   outer  450
outer_wb_valid[2:0], outer_wb_start[2:0],
outer_wb_corrections[11:0]
outer_rst, outer_scan_en, outer_scan_out[7:0]        out  outer  10
outer_scan_in[7:0]                                   in   outer  8
===================================================  ===  =====  =========

Lane 0 is the tile's own. Lane m + 1 of the inner edge leaves as lane m of the
outer edge, one register later in each direction. Outer read lane 3 is driven
low inside the tile, since the next tile's inner read lane 3 faces it. The
inner edge has 1,163 pins and the outer edge 1,012.

A tile captures read beat b of its own lane in its receive register and
launches write-back beat b of the same decode from its output register exactly
20 cycles later. inner_rst is a synchronous reset; it reaches the tile's logic
one register later and leaves on outer_rst one register after that.
