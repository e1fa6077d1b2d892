Bayonne-ME integration notes
============================

Bayonne-ME is one hardened block with four interfaces: the pixel link from the
sensor front end on the west edge, a 128-bit AXI4 master on the north edge,
the results port to the warp engine on the east edge, and an AHB-Lite slave
with clocks, resets and scan on the south edge. What each port does is
specified in the interface specification. These notes give what the chip has
to provide around it.

Clocks
------

========  ========  ==========================================  ==================================
Pin       Period    Source                                      Logic
========  ========  ==========================================  ==================================
clk_core  1.000 ns  ISP PLL                                     processing, AXI4 and results ports
fwd_clk   1.250 ns  sensor front end, forwarded with the lanes  capture flops, FIFO write side
hclk      2.500 ns  fabric clock                                AHB-Lite slave, registers, samples
========  ========  ==========================================  ==================================

The three clocks are asynchronous to each other and need no phase relation. In
scan shift the tester drives one 100 MHz clock into all three pins. When the
sensor stops fwd_clk we recommend holding fwd_rst_n low until the clock runs
again, so that the frame in progress ends as aborted.

Resets
------

core_rst_n, fwd_rst_n, hrst_n and axi_aresetn are active low and may be
asserted asynchronously, alone or together, at any time. Each is released
through its own synchronizer, and its domain leaves reset on the second rising
edge of its clock after the pin rises. The clock must run for at least four
cycles after release, and it should run during the reset too, because most
flops take the reset synchronously.

- No order between the domains is needed. At power-up assert all four and
  release them in any order.
- axi_aresetn must be asserted whenever the interconnect's port is reset. It
  clears the AXI4 side with no drain and holds the core in reset with it. The
  VALID outputs come from flops and fall on the first clk_core edge of the
  reset, so clk_core must run while axi_aresetn is low.
- core_rst_n alone, with the interconnect running, first drains the AXI4 port.
  An address already valid stays valid until accepted, open write bursts
  finish with WSTRB zero, and all outstanding responses are taken. The
  interconnect must keep answering until the drain is done. The core then
  reloads its configuration from the registers and takes no frame before that.
- hrst_n alone returns the registers to reset values. AHB transfers during the
  reset, or in the first hclk cycle after it, are answered with a two-cycle
  ERROR response.
- fwd_rst_n alone aborts the frame in progress. The next FRAME_START starts a
  new frame.
- test_mode bypasses the synchronizers, so that the tester drives each
  domain's reset from its pin. test_mode and scan_en must be low in functional
  operation.

AXI4 port
---------

==================  ================================================================
Property            Value
==================  ================================================================
Widths              128-bit data, 40-bit address, 4-bit ID
Bursts              INCR, 16 bytes a beat, 1 to 16 beats, never across 4 KB
Write IDs           0 for the image planes, 1 for the prediction table
Read IDs            0 to 15, one for each outstanding burst, data may interleave
Outstanding         16 reads, 4 writes
QoS                 axi_awqos and axi_arqos from the QOS register
BREADY, RREADY      high except in reset
Responses           anything but OKAY sets AXI_ERROR, and data is used as returned
Budget at the pins  450 ps input and output delay
==================  ================================================================

The block is a real-time master. Two figures describe what it tolerates:

- A mean read latency of 250 ns keeps the matcher at its full rate, and the
  bench's memory model uses that figure. The plan's arithmetic leaves margin
  up to about 640 ns. Beyond that the matcher falls behind the frames, and a
  frame whose buffer is still in use is dropped with BUFFER_BUSY.
- A stall of the write path (AWREADY or WREADY low) of up to 210 ns is
  absorbed by the 16-beat write buffer at the pyramid's peak rate. A longer
  stall aborts the frame in progress and sets WBUF_OVERFLOW. The interconnect
  should give axi_awqos the priority that keeps write stalls within that
  bound.

Slow B responses lose nothing. The matcher reads a block row only after all
its writes have their B responses, so they only delay the search.

Results port
------------

res_valid, res_ready and res_data (64 bits) form a valid/ready channel on
clk_core with 400 ps input and output delay. Row records go first. The row
record of each row is on res_data no later than 18 clk_core cycles after that
row's ROW_START leaves the link FIFO, provided res_ready is high. The warp
engine takes the prediction at this fixed offset, so it must keep res_ready
high from 16 cycles before each row start until the row record is taken. Block
records may be back-pressured freely at other times. A long stall can make the
next frame find its buffer busy, and that frame is dropped.

During core_rst_n a record already on res_data stays valid until it is
accepted, and no record follows until the core leaves reset.

AHB-Lite port and interrupt
---------------------------

The slave has 32-bit data and a 12-bit address, with registers at word
addresses (see "Registers" in the interface specification). Reads take one
wait state, and writes and IDLE take none. Inputs and outputs have 1.25 ns of
the 2.5 ns period outside the block.

irq is a level interrupt on hclk, driven from a flop, with an output budget of
40% of the period. It stays high while a STATUS bit is set together with its
IRQ_MASK bit.

The sensor hub writes each gyro or OIS sample as two words, W0 and W1, and the
W1 write commits it. A sample whose W1 completes at least 40 clk_core cycles
before a row's ROW_START leaves the FIFO is used for that row.

Pixel link
----------

The two lanes (link_lane0 and link_lane1, 11 bits each) and fwd_clk enter on
the west edge, with fwd_clk between the lanes. At the block's pins each lane's
data must be valid from 350 ps before to 300 ps after the rising edge of
fwd_clk, with all bits of a lane within 30 ps. Chip routing from the pads to
these pins counts against that window, so the lanes and fwd_clk should be
routed as one matched group.

Inside the block the 22 capture flops stand in a column next to the pins. The
per-lane skew report gives, for every lane at SS and FF, the spread of fwd_clk
arrival across the lane's flops (limit 15 ps) and of the pin-to-D delay (limit
25 ps).

Routing over the block
----------------------

Every third M7 track, counted from the first track at the die's west edge, is
free over the whole block for camera-subsystem buses. M7 runs vertically at a
64 nm pitch, so these buses cross the block from north to south. A wire on a
reserved track must have minimum width (0.032 um) and stay on the track,
because the neighbouring tracks carry the block's own M7 shapes. The LEF
leaves the reserved tracks clear of obstruction. All other tracks up to M7
belong to the block, and M8 and M9 are free for the chip.

Power
-----

VDD and VSS come in on the block's M7 straps, which are its power pins. The
block's own static drop is limited to 3% per rail at the typical corner, 21 mV
of 0.7 V, counted from those straps. This is the block's share only. The
chip's grid adds its drop on top, so the chip must fit its own grid into what
is left of its total limit. The estimate assumes 1.5 mW for each of the 11
SRAMs.

Hand-off views
--------------

===========================  =============================================================
View                         Contents
===========================  =============================================================
GDS                          merged layout of the block
LEF                          abstract with pins and obstructions, reserved M7 tracks clear
Liberty                      one file per mode and corner (SS at 0.63 V and 100 C, TT, FF)
Netlist                      routed Verilog netlist with scan
SPEF                         parasitics of the routed block
SDC                          one file per mode (func, shift)
Per-lane skew report         fwd_clk arrival and pin-to-D spread per lane at SS and FF
===========================  =============================================================

``make gds views measure`` builds all of them into build/bayonne_me/ and its
views/ folder. Each Liberty file is written in a session of its own with one
corner loaded, from constraints without the driving cells of the ports, so
the top adds its own drivers. The kit has one set of extraction rules, so the
SS and FF parasitics are the same, and TT uses them too. The SRAM views are
typical only, so timing through the SRAMs in the Liberty files is an
estimate. The timing models leave out the exceptions that name -through or
-to points, so they can be tighter than the block. The SRAMs have no layout
in the kit and stand in the GDS as outlines only.

Scan
----

The block has eight scan chains, scan_in[7:0] to scan_out[7:0], shifted at
100 MHz with scan_en high and test_mode high. Chain 0 holds the fwd_clk flops,
chain 1 the hclk flops, and chains 2 to 7 the clk_core flops. The scan ports
have 40% of the shift period as input and output delay.