Bayonne-ME interface specification
==================================

Bayonne-ME takes two pixel lanes from the sensor front end on their forwarded
clock, writes half and quarter resolution copies of each frame to system
memory, predicts the displacement of every row from gyro and lens-shift
samples, and searches every 16x16 half-resolution block around that
prediction. This document gives what is seen at the ports and registers, with
the arithmetic that a reference model must repeat bit for bit. Sizes are in
full-resolution pixels unless a level is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic on it
   * - clk_core
     - 0.833 ns
     - stream control, pyramid, trajectory, matcher, AXI4 master, results, ring read ports
   * - fwd_clk
     - 1.250 ns
     - lane capture and the FIFO write side
   * - hclk
     - 2.500 ns
     - AHB-Lite registers, sample staging, ring write ports

The three clocks are asynchronous to each other. In scan shift one 100 MHz
test clock drives all three clock pins.

Each reset pin is active low and asynchronous at the pin. It asserts its
domain's synchronizer at once and is released on the second rising edge of
the domain's clock. Logic behind the synchronizer takes the reset on clock
edges, so the domain's clock must run for at least two cycles while the pin
is low and for at least four cycles after the pin is released. This holds for
axi_aresetn too, whose domain is clk_core. In test_mode
the synchronizers are bypassed and the pins reset their domains directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
   * - core_rst_n
     - clk_core logic, except the AXI4 port side, which drains first
   * - fwd_rst_n
     - fwd_clk logic
   * - hrst_n
     - hclk logic, except the few flops that answer AHB transfers during reset
   * - axi_aresetn
     - the AXI4 port side, asserted with the interconnect's own reset and at power-up

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - link_lane0, link_lane1
     - in
     - 11
     - fwd_clk
     - pixel lanes, bit 10 is the marker
   * - fwd_clk
     - in
     - 1
     -
     - forwarded clock of the lanes
   * - axi_aw*, axi_w*, axi_b*, axi_ar*, axi_r*
     - 
     -
     - clk_core
     - AXI4 master, 128-bit data, 40-bit address, 4-bit ID
   * - axi_aresetn
     - in
     - 1
     - clk_core
     - reset of the interconnect, active low
   * - res_valid, res_ready, res_data
     - out, in, out
     - 1, 1, 64
     - clk_core
     - records to the warp engine
   * - ahb_*
     - 
     -
     - hclk
     - AHB-Lite slave, 32-bit data, 12-bit address
   * - irq
     - out
     - 1
     - hclk
     - level interrupt, STATUS and IRQ_MASK
   * - clk_core, hclk, core_rst_n, fwd_rst_n, hrst_n
     - in
     - 1
     -
     - clocks and resets
   * - test_mode, scan_en, scan_in, scan_out
     - in, in, in, out
     - 1, 1, 8, 8
     - scan_clk
     - test access

AXI4 signals that the port leaves out take their defaults: AxSIZE is the full
bus width (16 bytes), AxBURST is INCR, AxCACHE, AxPROT and AxLOCK are zero.
Bursts are 1 to 16 beats, so axi_awlen[7:4] and axi_arlen[7:4] are always
zero, and no burst crosses a 4 KB boundary. axi_awid is 0 for pyramid writes
and 1 for prediction table writes. Reads use IDs 0 to 15, one for each
outstanding burst, and their data may return interleaved. axi_bready and
axi_rready are high except in reset. A response other than OKAY sets
AXI_ERROR in STATUS, and the data is used as returned.

Every output leaves a flop. AXI4 and results inputs go into a flop or a skid
buffer with no logic ahead of it. The AHB-Lite address phase is decoded from
the pins into the flops of ahb_hreadyout and ahb_hresp on the edge that ends
the address phase, so no path runs from an input straight to an output.

Pixel link
----------

Each fwd_clk rising edge carries one word on each lane. A word with bit 10
clear is a pixel: lane 0 carries the even pixel and lane 1 the odd pixel of a
pair, each 10 bits of luma. A marker has bit 10 set on both lanes. Its code is
lane 0 bits [9:6] and its 16-bit payload is lane 0 bits [5:0] above lane 1
bits [9:0].

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Payload
   * - 0
     - IDLE
     - ignored
   * - 1
     - FRAME_START
     - frame timestamp, ticks
   * - 2
     - ROW_TIME
     - row time, ticks with 8 fractional bits
   * - 3
     - ROW_START
     - row index, bits [12:0]; bits [15:13] zero
   * - 4
     - FRAME_END
     - ignored

A frame is sent as FRAME_START, ROW_TIME, at least 64 IDLE words, and then
for each row r from 0 to HEIGHT-1 a ROW_START with index r followed by
WIDTH/2 pixel pairs. IDLE words may stand anywhere between rows. FRAME_END
follows the last pixel of the last row. The frame header is FRAME_START and
ROW_TIME together. A tick is the time unit of the sensor hub; the block
never converts it.

Pixels are rounded to 8 bits on capture: ``p8 = min((p10 + 2) >> 2, 255)``.
IDLE words are not written to the FIFO.

Link errors
~~~~~~~~~~~

Each of the following sets LINK_ERROR, ends the frame in progress as aborted
and drops lane words until the next FRAME_START:

- a word whose lanes disagree on bit 10, a reserved code (5 to 15), or a
  ROW_START payload with bits [15:13] set;
- ROW_START with an index other than the next row, a pixel pair outside a
  row or beyond WIDTH/2 pairs, ROW_START before the row before it is
  complete, or ROW_TIME other than as the first word after FRAME_START
  that is not IDLE;
- FRAME_END before HEIGHT complete rows (a truncated frame);
- FRAME_START during a frame (the frame in progress is aborted, and the new
  FRAME_START is taken);
- a word other than IDLE and FRAME_START between FRAME_END and the next
  FRAME_START, while the core's copy of ENABLE is set.

While the core's copy of ENABLE is clear between frames, the core drops
words until the next FRAME_START, so the rest of a frame whose FRAME_START
was dropped raises no link error when ENABLE is set during it.

FIFO overflow sets LINK_OVERFLOW and aborts the frame in the same way. The
FIFO holds 16 words and is read at up to one word a clk_core cycle.

The pyramid stages finished beats in its line buffers, and the AXI4 master
holds 16 beats more. A W-channel stall of up to 210 ns never loses data at
the peak write rate of 1.2 bytes/ns, and a stall covers more where the row is
wide. When a stall outlasts both, the pyramid stops reading the FIFO, the
FIFO overflows, and LINK_OVERFLOW and WBUF_OVERFLOW are both set as the frame
is aborted. WBUF_OVERFLOW is set only by such an overflow in a frame, once
the core has stopped reading the FIFO because a pixel pair waited for the
pyramid or the pairs after row 0 were held (see "Link error count"), and
before it has read the FIFO empty again. The overflow can therefore be
reported a few cycles after the pyramid takes pairs again. Whether a longer
stall overflows depends on the rows that it covers.

Frames and buffers
------------------

A frame is taken only when ENABLE is set, the core's copy of the
configuration is loaded, and the core is out of reset. These and the buffer
next in rotation are checked at FRAME_START, and WIDTH and HEIGHT are read
from the core's copy there and held for the frame. The buffer, the sequence
number and the reference are given when the frame's ROW_TIME is taken. Each
taken frame gets the next of the three frame buffers in rotation (0, 1, 2,
0, ...) and the next frame sequence number (modulo 2^16, 0 after reset). A
frame that ends before its ROW_TIME is taken (a link error, a FIFO overflow
or a reset of the fwd_clk domain) gets no buffer, sequence number or record
and leaves the chain as it was, so the next frame references the last taken
one.

At FRAME_START the buffer that is next in rotation must be free: the matcher
must have finished with it both as the current frame and as the reference.
If it is not, the frame is dropped: BUFFER_BUSY is set, no record, write or
prediction is made for it, the buffer and sequence number are not advanced,
and the next frame after it has no reference.

The reference of frame k is frame k-1 if frame k-1 was taken directly before
it, else frame k has no reference. A dropped frame, a FRAME_START that the
core does not take, ENABLE clear between frames, and a reset of the core
domain break the chain. An
aborted frame (a link error, a truncated frame or a reset of the fwd_clk
domain) does not: it stays the reference of the next frame with the block
rows that it completed. The first frame taken after a core reset goes to
buffer 0 with sequence number 0.

Memory layout
~~~~~~~~~~~~~

BASEn holds address bits [39:12] of buffer n.

.. list-table::
   :header-rows: 1

   * - Offset
     - Contents
   * - 0x000_0000
     - half-resolution plane, row y at y * 4096, WIDTH/2 bytes a row
   * - 0x100_0000
     - quarter-resolution plane, row y at y * 2048, WIDTH/4 bytes a row
   * - 0x180_0000
     - prediction table, 16 bytes an entry; entry b at b * 16

Pixel x of a row is at byte x, so a beat holds 16 pixels, pixel x at bits
[8x+7:8x] of the beat's x mod 16. Rows are written in whole beats. Where
WIDTH is an odd multiple of 32, a quarter-resolution row ends in a beat whose
upper 8 bytes are written as zeros. The rest of each row pitch is never
written.

Half resolution: ``h[y][x] = (f[2y][2x] + f[2y][2x+1] + f[2y+1][2x] + f[2y+1][2x+1] + 2) >> 2``.
Quarter resolution is the same reduction of the half-resolution plane. The
quarter plane has floor(HEIGHT/4) rows when HEIGHT/2 is odd.

A frame is read where it was written, at the BASEn that stood at its own
FRAME_START.

Table entry b (block row b, 0 to 134) and entry 255 (the frame entry):

.. list-table::
   :header-rows: 1

   * - Bits
     - Block row entry
     - Frame entry
   * - [15:0]
     - pred_x of the block row's middle row
     - F_x
   * - [31:16]
     - pred_y of that row
     - F_y
   * - [47:32]
     - frame sequence number
     - frame sequence number
   * - [48]
     - 1
     - 1
   * - [127:49]
     - 0
     - 0

The middle row of block row b is full-resolution row
``32b + min(32, HEIGHT - 32b) / 2`` (integer division), so a partial last
block row (4K: 16 rows) uses the middle of the rows present. The frame entry
of taken frame k holds F of frame k and is written when the header of frame
k+1 is taken, if frame k ended with FRAME_END and frame k+1 is taken directly
after it.

A block row of frame k is complete when every half and quarter plane write
of its rows has its B response. The number of complete block rows of each
buffer is kept, set to 0 when a frame starts in the buffer and after reset,
and left where it stopped when a frame is aborted. The last frame's count
still takes its B responses after the next frame starts, however long they
take. After an abort the count takes the B responses of writes issued before
it for 1,023 clk_core cycles.

Registers
---------

The AHB-Lite slave decodes 32-bit registers at word addresses. HSIZE other
than a word, HPROT and HBURST are ignored; every transfer moves the whole
register. Reads take one wait state; writes and IDLE take none. Unmapped
addresses read 0 and ignore writes with an OKAY response. Reserved bits and
write-only registers read 0.

The table gives revision 2 of the block. Revision 1 reads version 1 in ID,
and 0x054 is unmapped there, so it reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0xBA7E02nn
     - [31:16] 0xBA7E, [15:8] version 2, [7:4] row class (0: rows to 7,680 pixels, 1: rows to 3,840), [3:0] SAD columns
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE
   * - 0x008
     - STATUS
     - RW1C
     - 0
     - [0] FRAME_DONE, [1] LINK_OVERFLOW, [2] LINK_ERROR, [3] WBUF_OVERFLOW, [4] BUFFER_BUSY, [5] AXI_ERROR, [6] SAMPLE_FLAG, [7] ROW_LOST; [16] ACTIVE (RO)
   * - 0x00C
     - IRQ_MASK
     - RW
     - 0
     - [7:0] enables of STATUS [7:0]
   * - 0x010
     - FRAME_SIZE
     - RW
     - 0
     - [12:0] WIDTH (multiple of 32, 64 to 7680, see below for larger values; in the 4K configuration 64 to 3840, a larger value stored as 3840), [28:16] HEIGHT (even, 32 to 4320)
   * - 0x014
     - FOCAL
     - RW
     - 0
     - [15:0] projection scale, unsigned
   * - 0x018
     - QOS
     - RW
     - 0
     - [3:0] axi_awqos, [7:4] axi_arqos
   * - 0x01C
     - FRAME_COUNT
     - RO
     - 0
     - [15:0] frames ended with FRAME_END since reset of the hclk domain
   * - 0x020, 0x024, 0x028
     - BASE0 to BASE2
     - RW
     - 0
     - [27:0] address bits [39:12] of the buffer
   * - 0x040
     - GYRO_W0
     - WO
     -
     - [15:0] rate 0, [31:16] rate 1
   * - 0x044
     - GYRO_W1
     - WO
     -
     - [15:0] rate 2, [31:16] timestamp; commits the sample
   * - 0x048
     - OIS_W0
     - WO
     -
     - [15:0] shift x, [31:16] shift y
   * - 0x04C
     - OIS_W1
     - WO
     -
     - [15:0] reserved (stored), [31:16] timestamp; commits the sample
   * - 0x050
     - RING_STATUS
     - RO
     - 0
     - [7:0] gyro samples committed, [23:16] OIS samples committed (modulo 256)
   * - 0x054
     - LINK_ERRORS
     - RO
     - 0
     - [7:0] link errors counted since reset of the hclk domain, held at 255

.. list-table::
   :header-rows: 1

   * - STATUS bit
     - Set when
   * - [0] FRAME_DONE
     - the core read the FRAME_END of a taken frame
   * - [1] LINK_OVERFLOW
     - the link FIFO overflowed ("Link errors")
   * - [2] LINK_ERROR
     - the core read a word in error ("Link errors")
   * - [3] WBUF_OVERFLOW
     - the FIFO overflowed behind a write stall that outlasted the line buffers and the write buffer
   * - [4] BUFFER_BUSY
     - a frame was dropped because its buffer was busy
   * - [5] AXI_ERROR
     - an AXI4 response other than OKAY arrived
   * - [6] SAMPLE_FLAG
     - a row record was formed with GYRO_FLAG or OIS_FLAG
   * - [7] ROW_LOST
     - a row record was lost because res_ready was held low ("Records")
   * - [16] ACTIVE
     - the core domain is out of reset (read only)

ACTIVE follows the core, not hrst_n, and the reset value of STATUS covers
bits [7:0]. STATUS bits [7:0] are set by events and cleared by writing 1. An
event in the same cycle as the clearing write wins. irq is high while any STATUS bit is set
together with its IRQ_MASK bit; it is driven from a flop.

Configuration copies to the core through a handshake. A write to CTRL,
FRAME_SIZE, FOCAL, QOS or BASEn is seen by the core within 20 core cycles plus
4 hclk cycles, and a frame uses the copy that stood at its FRAME_START,
except QOS, which each transfer takes from the copy that stands when it is
issued.
Software changes FRAME_SIZE and BASEn only while ENABLE is clear or between
frames.

The base configuration stores a WIDTH above 7,680 as written, up to 8,191,
and does not check it. A WIDTH that is a multiple of 32 from 7,712 to
8,128 is processed as a legal one: planes, table and records follow this
document, and a half-resolution row of up to 4,064 bytes still fits its pitch.
A WIDTH from 8,160 to 8,191 is unsafe in this release. The pyramid writes
half rows 0 and 1 of the frame, and then stops with the write port held. The
frame is aborted with LINK_OVERFLOW and WBUF_OVERFLOW when the FIFO overflows,
and its blocks are recorded as those of any aborted frame. From then on every
frame header waits until the FIFO overflows, which sets LINK_OVERFLOW, and
the frame is not taken. No further write is issued until a reset of the core
domain clears the port. Software must keep WIDTH at or below 7,680.

Link error count
~~~~~~~~~~~~~~~~

Status events cross to the hclk domain in batches. The core sends each batch
with every event raised since the one before, and sends the next only after
the acknowledge has come back, 8 to 10 clk_core cycles later by clock phase.
LINK_ERRORS goes up by one for each batch that sets STATUS LINK_ERROR, on the
same hclk edge, whether or not the bit is already set. It holds at 255,
ignores writes and is cleared only by a reset of the hclk domain.

A link error is raised when the core reads the word in error from the FIFO.
A word in error that the core reads in the cycle in which it sees a FIFO
overflow or a reset of the fwd_clk domain sets neither STATUS LINK_ERROR nor
the count. Two link errors raised 10 or more clk_core cycles apart always
count twice. Closer ones can count once, because the second joins the first
in one batch when another batch was in flight as the first was raised.

While the core reads each word as it arrives, every word takes the same time
from the pins to the stream controller, to within one clk_core cycle. At the
nominal clock periods, two error words captured at the pins 10 ns or more
apart therefore always count twice. At 800 MHz that is 8 link words from one
error word to the next, IDLE words included, and at 7 words (8.75 ns) they can
count once. The bound is exact, so a testbench whose clocks run even slightly
off their nominal periods should space the errors by 9 words (11.25 ns). A
counted error shows in LINK_ERRORS no later than 28.5 ns after its word is
captured at the pins.

The core holds words in the FIFO in these cases:

- while a pixel pair waits for the pyramid;
- the pixel pairs after row 0, while the pyramid still sends the last
  frame's beats (only behind a write stall);
- after a frame header, while the pyramid still holds the start of an
  earlier frame: the last frame, when it started before the frame ahead of
  it had every write acknowledged, is held for the search until those B
  responses arrive;
- after an aborted frame, until the pyramid has sent its write burst in
  progress.

B responses are waited for only in the third case.

Held words leave the FIFO one per clk_core cycle, so errors among them can
count once however far apart they were sent.

Two errors can come one word apart only where the first is a FRAME_START
that the core takes, during a frame or right after another FRAME_START. The
next word other than IDLE is then checked as part of the new header, and
anything but ROW_TIME is a second error. After any other error the words up
to the next FRAME_START are dropped, so the next error comes at least two
words later.

Samples
~~~~~~~

A sample is committed to its ring by the W1 write, only if its W0 was written
after the last commit and after the hclk domain's reset ended. A W1 without
such a W0 is discarded. Each ring holds 128 samples.

.. list-table::
   :header-rows: 1

   * - Ring entry bits
     - Gyro ring
     - OIS ring
   * - [15:0]
     - rate 0 (pitch, y), signed
     - shift x, signed, 1/16 half-resolution pixel
   * - [31:16]
     - rate 1 (yaw, x), signed
     - shift y, signed, 1/16 half-resolution pixel
   * - [47:32]
     - rate 2 (roll), signed
     - reserved
   * - [63:48]
     - timestamp, ticks
     - timestamp, ticks

A sample whose W1 write completes at least 40 core cycles before a row
marker leaves the FIFO is used for that row; a later one may or may not be.

Row predictions
---------------

Times are 24-bit values in ticks with 8 fractional bits, compared modulo
2^24: ``a`` is later than or equal to ``b`` when ``(a - b) mod 2^24 < 2^23``.
A sample timestamp T stands for ``T * 256``.

Row r of a frame with timestamp TS and row time RT has the time
``t(r) = (TS * 256 + r * RT) mod 2^24``.

Bracket
~~~~~~~

For each ring, the bracket of time t is the pair of consecutive samples
(lo, hi) with lo at or before t and hi later than t. Samples are taken in
commit order. The value at t is then

- ``dt = (t - T_lo * 256) mod 2^24``, ``span = (T_hi - T_lo) mod 2^16``
- ``recip = floor(2^24 / span)``, and frac = 0 if span is 0
- ``frac = min((dt * recip) >> 16, 65536)``
- ``v = v_lo + (((v_hi - v_lo) * frac) >>> 16)`` for each field, in signed
  arithmetic wide enough not to overflow

When no such pair exists, the value is that of the nearest sample and the
row's flag for that ring is set: the newest sample when t is later than all
samples, the oldest held one when t is before it, and zero with the flag when
the ring is empty. A sample that has been overwritten (128 or more commits
behind the newest) counts as missing.

When a row's time is later than the newest sample of a ring, the ring enters
a gap. A row exactly at the newest sample takes that sample with the flag but
starts no gap. During a gap every row is flagged and takes the newest sample
from before the gap, whatever the timestamps compare to, until a sample
committed after the gap began is later than the row's time. The gap's length
is the sum of the time steps ``(t(r) - t(previous row)) mod 2^24`` of the
rows after the one that started it, up to and including the row at which it
is tested, saturated at 16,384 ticks. It is tested at the row where the gap
ends. If it has reached 16,384 ticks, the
samples from before the gap are discarded, and brackets start from the
samples committed after it. The gap state is cleared by a reset of the core
domain and of the hclk domain.

A sample whose reciprocal is not yet computed counts as not yet committed.

A frame header moves the brackets to the frame's timestamp by a search of
the held samples. A ROW_START that leaves the FIFO before the search ends,
which only a header with fewer than 64 IDLE words after ROW_TIME allows,
waits for it, up to about 30 clk_core cycles after the header, and the
prediction latency does not apply to such a row. Until the upper sample of
the new bracket has its reciprocal, a row then takes for each ring, with
the flag set, the sample that the search found: the newest held sample at
or before t(0), or the oldest held one when all are later. The gap rule
applies to such a row as to any row whose time is later than the newest
committed sample.
After a reset of the core domain alone, brackets use only the newest
committed sample and later ones, because the commit count modulo 256 cannot
tell how many older ones the ring holds. When the count is a multiple of
256, the ring is seen empty until the next commit.

Timestamps must rise in commit order, and a ring must hold no sample more
than 2^15 ticks from a row's time other than samples from before a gap. The
block checks neither, and otherwise a row's values are undefined.

After a reset of the hclk domain the rings are empty.

Integration and projection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each axis a (0 pitch, 1 yaw, 2 roll), with the interpolated rate w_a(r)
of row r:

- ``inc_a(r) = (w_a(r) * RT) >>> 8`` (signed 16 by unsigned 16 bits)
- ``I_a(r) = sat32(I_a(r-1) + inc_a(r))``, with ``I_a(-1) = 0``

sat32 limits to the signed 32-bit range, and sat16 to the signed 16-bit
range. With the interpolated OIS shifts o_x(r) and o_y(r) and FOCAL f:

- ``pred_x(r) = sat16(sat16((f * I_1(r)) >>> 24) - o_x(r))``
- ``pred_y(r) = sat16(sat16((f * I_0(r)) >>> 24) - o_y(r))``

Predictions are signed, in 1/16 half-resolution pixel. The flag SATURATED is
set when any sat32 or sat16 of the row limited its value.

When the header of the next taken frame with timestamp TS' arrives directly
after a frame that ended with FRAME_END after row H-1:

- ``gap = (TS' * 256 - t(H-1) - RT) mod 2^24``, taken as unsigned
- ``F_a = sat32(I_a(H-1) + ((w_a(H-1) * gap) >>> 8))`` for a = 0, 1
- ``F_x = sat16((f * F_1) >>> 24)``, ``F_y = sat16((f * F_0) >>> 24)``

These are the rotation between the two frame starts, projected with the
FOCAL of the frame that ended, with no OIS term. F carries no flags, and
SATURATED covers rows only. FRAME_COUNT counts taken frames that end with
FRAME_END.

Search
------

Blocks are 16x16 at half resolution: WIDTH/32 block columns and
ceil(HEIGHT/32) block rows. Blocks are searched in raster order, block row by
block row, once the current frame's block row and every reference row that
the search may read are complete.

For block (bx, by) of frame k with reference k-1, P_k(b) is the table entry
of block row b of frame k, and F_{k-1} the frame entry of frame k-1. The
centre, in 1/16 half-resolution pixel, is

``c = F_{k-1} + P_k(by) - P_{k-1}(by)``, computed in 18 bits and saturated to 16.

The block writes the frame entry of frame k-1 only when that frame ended
with FRAME_END, and a block row entry of frame k-1 when that frame ended with
FRAME_END and the block row is one of its ceil(HEIGHT/32). Table writes wait
for room behind three writes without a B response, and one entry waits in
front of them. A new entry replaces a waiting one, which is then dropped and
never written.

The matcher reads a table entry only after the B response of its write has
arrived. Block row b of frame k waits until b+1 of frame k's block-row
entries have their B responses, and a dropped entry counts once no table
write is without its response. Once frame k+1 has started, the matcher
waits until every table write issued for frame k has its response, however
long the interconnect holds it. A read therefore never overtakes a table
write in the interconnect.

An entry is present when the block wrote it for that frame since the last
reset of the core domain, and the entry read back from memory has bit 48 set
and that frame's sequence number. A dropped entry is missing. Entries left in memory from before a core reset, or beyond
the last entry that a reference wrote, are never used, and software cannot
make an entry present by writing it. If any of the three entries is missing,
c is 0 and NO_PRED is set. The integer centre is
``cx = (c_x + 8) >>> 4`` and likewise cy; the quarter centre is ``qx = cx >>> 1``,
``qy = cy >>> 1``.

Coordinates outside a plane are clamped to its edge:
``clamp(x) = min(max(x, 0), size - 1)``, separately for x and y, with the
plane's own width and height.

Quarter level, 289 candidates of 8x8:

``SADq(dx, dy) = sum over i, j in 0..7 of |Q_k[8by+i][8bx+j] - Q_{k-1}[clamp(8by+i+qy+dy)][clamp(8bx+j+qx+dx)]|``

for dy and dx in -8 to 8. The current block's rows and columns are clamped in
the same way in a partial last block row.

Half level, 25 candidates of 16x16 around ``hx = 2 (qx + dxq)``, ``hy = 2 (qy + dyq)``
where (dxq, dyq) is the best quarter candidate:

``SADh(rx, ry) = sum over i, j in 0..15 of |H_k[16by+i][16bx+j] - H_{k-1}[clamp(16by+i+hy+ry)][clamp(16bx+j+hx+rx)]|``

for ry and rx in -2 to 2. At both levels the best candidate has the least SAD;
among equal ones the first with dy (ry) ascending, then dx (rx) ascending,
wins. The residual vector is ``vx = hx + rx - cx``, ``vy = hy + ry - cy``.

Reference rows: the search may read half-resolution rows
``16by + 2qy - 18`` to ``16by + 2qy + 33``, clamped. The block is searched
only if frame k has a reference and every one of these clamped rows lies in
a complete block row of the reference buffer. Otherwise INVALID is set, and
the vector and both SADs are 0. CLAMPED is set when any coordinate that the
search reads was clamped, and is 0 on an INVALID block. A frame without a
reference gives INVALID and NO_PRED on every block, and its table entries are
not read. The best quarter candidate is chosen on its full SAD; only the
record field is limited to 4095.

An aborted frame that was taken still gives a record for every block of the
frame, unless the core domain is reset first. The blocks of the block rows that it did not
complete are INVALID, with a zero vector and SADs, and NO_PRED is undefined
on them. The frame's last block carries LAST as usual.

Records
-------

res_data carries one record per transfer and is undefined while res_valid
is low. Row records go first: no block
record is offered from 24 cycles (20.0 ns) before each expected row marker
until that row's prediction has been accepted. The expected marker is the last row
marker plus the last row-to-row spacing in core cycles. If no marker comes by
64 cycles after the expected time, block records go on. After res_ready has
been held low over several markers, every row record whose marker has come
goes before the next block record, and a row record dropped for ROW_LOST
holds nothing back.

With res_ready high, the record of row r is on res_data with res_valid high no
later than 18 core cycles after its ROW_START leaves the FIFO. A word that
finds the FIFO empty leaves it 2 fwd_clk cycles plus 4 to 5 clk_core cycles
after the fwd_clk edge that captures it at the pins. A held word leaves when
the hold ends, one word a cycle.

Row record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - 01
   * - [61]
     - GYRO_FLAG: the gyro value is a nearest sample, not a bracket
   * - [60]
     - OIS_FLAG: the same for the OIS ring
   * - [59]
     - SATURATED
   * - [58]
     - FIRST: row 0 of the frame
   * - [57:45]
     - row index
   * - [44:32]
     - roll, ``I_2 >>> 19``
   * - [31:16]
     - pred_y
   * - [15:0]
     - pred_x

Block record:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - 10
   * - [61]
     - INVALID
   * - [60]
     - NO_PRED
   * - [59]
     - CLAMPED
   * - [58]
     - LAST: the last block of the frame
   * - [57:50]
     - block column
   * - [49:42]
     - block row
   * - [41:40]
     - frame sequence number, bits [1:0]
   * - [39:34]
     - vx, signed
   * - [33:28]
     - vy, signed
   * - [27:16]
     - quarter SAD of the best candidate, limited to 4095
   * - [15:0]
     - half SAD of the best candidate

A row record is emitted for every row of a taken frame, unless res_ready is
held low past the rule below. Block records come for every block of every
taken frame, in raster order.

While res_ready is low, the record on res_data and one behind it stay in the
port, and behind them up to two row records wait, in order and ahead of
block records. A row record is complete 10 clk_core cycles after its
ROW_START leaves the FIFO (12 for a row 0 that waited for the frame step).
A row record that completes while two row records already wait is lost and
sets ROW_LOST, even when the port takes a record in that cycle. A hold of
res_ready during which at most two row records complete therefore loses
none. A reset of the core domain drops the waiting row records without
setting ROW_LOST.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Its own domain
     - The other domains
   * - fwd_rst_n
     - capture flops and FIFO write side clear
     - the core empties the FIFO, ends the frame in progress as aborted and waits for the next FRAME_START
   * - core_rst_n
     - processing stops, the AXI4 port drains, results go quiet, the configuration copy reloads
     - the link side drops lane words until the core takes frames again; registers keep their values
   * - hrst_n
     - registers to reset values, ring pointers clear, transfers answered with ERROR
     - the core sees the rings empty (rows flagged), finishes the frame in progress with its held configuration and takes no new frame until ENABLE is set again
   * - axi_aresetn
     - the AXI4 port side clears at once, with no drain
     - the core is held in reset with it

core_rst_n: the AXI4 port side is not cleared at once. The reset's assertion
reaches it through its synchronizer. An address already valid stays valid
until accepted; an accepted write burst is finished with WSTRB zero; every
outstanding R beat and B response is taken and discarded; no new address is
issued. A record on res_data, and one waiting behind it, stay valid until
accepted. A block record that is complete in the cycle the reset request
reaches the core is still offered, because its frame may be finished, and
row records stop in that cycle. The rest of the core
leaves reset when the drain is done, the configuration copy has reloaded and
core_rst_n has been released. No frame is taken before that, and a
FRAME_START on the link before it is dropped with its frame. The words that
the link side still takes as the reset begins are dropped as well, and the
link side takes words again only once none of them is left in flight, which
after a short axi_aresetn pulse is a few ns after the core leaves reset.

hrst_n: the core clears ENABLE in its copy of the configuration 2 to 3
clk_core cycles after the hclk domain enters reset. Until a copy with ENABLE
set arrives, it keeps the WIDTH, HEIGHT, FOCAL, QOS and BASEn that it held,
which the frame in progress uses to its end, and loads no other copy: not the
reset values after release, nor writes made while ENABLE is clear. The write
that sets ENABLE copies every register as it then stands, and the first frame
taken after it has no reference if ENABLE was still clear when the frame in
progress ended. A reload of the core's copy after a core
reset is not held back.

An AHB transfer whose address phase falls while the hclk domain is in
reset, or in the first hclk cycle after release, is answered with a two-cycle
ERROR response; a write has no effect. Status events and frame ends that
reach the hclk domain while it is in reset are dropped, so a frame that ends
then is not counted in FRAME_COUNT. A sample is committed only when both
its words arrived after release.

LINK_ERRORS under a reset of one domain is given below. An error word is
timed by the fwd_clk edge that captures it at the pins, and between the two
bounds of a row the outcome depends on the clock phases.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - LINK_ERRORS
     - Error words counted
     - Error words not counted
   * - hrst_n
     - cleared
     - 5.0 ns or less before the hclk domain leaves reset, and later
     - 6.5 ns or more before the hclk domain leaves reset
   * - core_rst_n, axi_aresetn
     - kept
     - 17.5 ns or more before the pin falls
     - from 6.5 ns before the pin falls until the link side takes words again
   * - fwd_rst_n
     - kept
     - more than 5 ns before the pin falls
     - less than 3.75 ns before the pin falls, until the domain leaves reset

While the core side of the status handshake sees hrst_n, it clears its pending
events and the batch in flight, and a batch that reaches the hclk domain
during the reset is dropped. A reset of the core (core_rst_n or axi_aresetn)
drops the events still pending in the core, but a batch that has already left
is counted. A reset of the fwd_clk domain drops the words still in the FIFO
and ends the frame in progress as aborted, with neither LINK_ERROR nor
LINK_OVERFLOW. Neither a core nor a link reset raises a link error itself,
because the stream controller drops words after it until the next FRAME_START.

A read of LINK_ERRORS whose address phase is in the first hclk cycle after the
hclk domain leaves reset (its address sampled on the third rising hclk edge
after hrst_n rises) gets the ERROR response above, and one in the next cycle
returns 0. The other resets leave the AHB port alone, so a read in the
first cycle after one of them ends is answered with OKAY and the count.

Where requests meet
-------------------

- A ring entry committed while the core reads the ring: the core reads only
  entries whose commit it has seen through the pointer synchronizer, so it
  never reads a half-written entry. An entry overwritten before it is used
  counts as missing.
- An AHB write during the configuration reload: the core ends with the value
  written, and the reload counts as done after the first complete copy; a
  frame taken in between uses that copy.
- A block row read against its writes: the matcher reads a block row only
  after all its writes have B responses, so reads never return data older
  than the frame's.
- Row predictions against block records on res_data: a row record always goes
  ahead of a block record that is waiting in the same cycle, and the hold-off
  above keeps the port free for it.
- A STATUS clearing write in the cycle of a new event: the event wins.
- A count of LINK_ERRORS during a read of it: the read returns the count that
  stood during its wait state, and a count on the edge that ends the wait
  state shows in the next read.

The 4K configuration
--------------------

The block is built in one of two configurations. The base configuration
(and its compact outline) takes rows of up to 7,680 pixels. The 4K
configuration takes rows of up to 3,840 pixels (4K120 at half resolution,
979,200 blocks a second), and software sees two differences: the row class
in ID and the limit on WIDTH. Inside, its line buffers are 256x64 memories,
half the size of the base's. Every port, clock, reset, register, field,
record and arithmetic rule of this document is the same in both, except for
what this section states.

Telling them apart
~~~~~~~~~~~~~~~~~~

ID [7:4] reads the row class: 0 in the base configuration, 1 in the 4K
configuration. With one SAD column, ID reads 0xBA7E0201 on the base and
0xBA7E0211 on the 4K configuration. The number of SAD columns is ID [3:0].
Every base build of revision 2 reads 0 in [7:4], so software written for it
that takes [7:0] as the column count still works on the base, but must take
[3:0] on the 4K configuration. Software reads the row class before it
writes FRAME_SIZE.

Row width
~~~~~~~~~

In the 4K configuration WIDTH is a multiple of 32 from 64 to 3,840. A
FRAME_SIZE write whose WIDTH exceeds 3,840 stores 3,840 in WIDTH, and HEIGHT
as written; every other WIDTH is stored as written, as in the base. A read
of FRAME_SIZE returns the stored value, so software sees the change, and the
core's copy, which every frame uses, never holds a WIDTH above 3,840. A frame
can therefore never start with a larger WIDTH.

Where the sensor still sends rows longer than 3,840 pixels, the link rule
above (a pixel pair beyond WIDTH/2 pairs) sets LINK_ERROR, counts in
LINK_ERRORS and ends the frame as aborted at the first pair beyond WIDTH/2
of its row 0, which no line buffer takes. Row 0 makes no beat, so the frame
writes nothing to its planes. It has the record of row 0, and it stays the
reference of the next frame with no complete block row.

Memory layout
~~~~~~~~~~~~~

The planes keep the base's layout and row pitches: a half-resolution row at
y * 4096 and a quarter-resolution row at y * 2048 from its plane's offset,
written as in the base. A 4K row of 3,840 pixels therefore leaves bytes
1,920 to 4,095 of each half-resolution pitch unwritten. Keeping the pitches
lets one driver and one buffer allocation serve both configurations.

