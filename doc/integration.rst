Bayonne-ME integration notes
============================

Bayonne-ME is one flat hardened block, 245.592 by 164.43 um, routed on M1 to
M7. It has four interfaces: the pixel link from the sensor front end on the
west edge, a 128-bit AXI4 master on the north edge, the results port to the
warp engine on the east edge, and an AHB-Lite slave with the clocks, resets
and scan on the south edge. What each port does is specified in the
interface specification. These notes give what the chip must provide around
the block and what it cannot read from the hand-off views.

The committed views are release 2.3, the low-power revision of the 1.2 GHz
grade, whose changes are listed in the last section. Release 2.1 was the
first at that grade:
clk_core runs at 833 ps, and revision 2 (the read-only register
LINK_ERRORS at 0x054, ID version 2) is part of the RTL. Outline, pins,
routing over the block and supply straps are those of release 1.2, so the
block drops into the chip where releases 1.2 and 2.0 stand. Against release
2.0 (909 ps) the grade changes the following for integration:

- The timing models and SDCs are new. clk_core's period is 833 ps, and the
  crossings into and out of clk_core and the clk_core reset inputs are
  bounded by it.
- The port budgets are unchanged as absolute figures (AXI4 450 ps, results
  400 ps, AHB-Lite 1.25 ns, the link window), so the block's share of an
  AXI4 input path is 353 ps.
- The prediction latency is still at most 18 clk_core cycles, now 15.0 ns,
  and the bench measures 16 cycles.
- Block records are still held off from 24 cycles before each expected row
  marker, now 20.0 ns. A warp engine that holds res_ready low around a
  marker must lower it no more than 23 cycles ahead of the marker that the
  block expects (the last marker plus the last spacing). Each marker crosses
  the link FIFO's synchronizer with a cycle of uncertainty, so a warp engine
  that times its hold from the link rather than from the block's own
  markers must stay 2 cycles inside that bound. At 833 ps the bench's warp
  engine lowers res_ready 21 to 22 cycles ahead, with no cycle to spare.
- No pin moved. ``make views`` compares every pin shape of the built LEF with
  release 1.2's, and all 615 signal pins match. The LEF equals release
  2.0's.

Figures below are release 2.1's (run 26) unless a column says otherwise.

Pins
----

Pins stand on M4 on the west and east edges and on M5 on the north and south
edges. The committed LEF is the reference for every position. The spans below
are pin centres along the edge, counted from the die's lower left corner, as
the views step reads them from the LEF.

=========  ======================================================  =====  =====  ====================  ====
Interface  Ports                                                   Edge   Layer  Span (um)             Pins
=========  ======================================================  =====  =====  ====================  ====
Link       link_lane0[10:0], fwd_clk, link_lane1[10:0]             west   M4     y 21.180 to 44.940    23
AXI4       axi_aw*, axi_w*, axi_b*, axi_ar*, axi_r*, axi_aresetn   north  M5     x 73.692 to 171.900   409
Results    res_valid, res_ready, res_data[63:0]                    east   M4     y 65.244 to 77.340    66
AHB-Lite   ahb_*, hclk, hrst_n, irq                                south  M5     x 148.380 to 186.300  96
Core       clk_core, core_rst_n                                    south  M5     x 93.084 to 98.460    2
Test       scan_in[7:0], scan_out[7:0], scan_en, test_mode,        south  M5     x 2.172 to 20.988     19
           fwd_rst_n
=========  ======================================================  =====  =====  ====================  ====

- The link pins are 1.08 um apart, from link_lane0[0] at the bottom to
  link_lane1[10] at the top, with fwd_clk between the lanes at y 33.084.
  Each pin stands in the row of its capture flop.
- clk_core is at x 98.460 and hclk at x 156.060 on the south edge.
- VDD and VSS are 23 M7 straps each, 10.752 um apart, running from y 1.071 to
  163.359 over the whole block.

The views step checks that every port has a pin on the edge of its
interface, and prints these spans with each build.

Routing over the block
----------------------

Every third M7 track, counted from the first track at the die's west edge, is
free over the whole block for camera-subsystem buses. M7 runs vertically at
a 64 nm pitch, so the reserved tracks have their centres at x = 0.016 +
0.192 k um, for k from 0 to 1279. These buses cross the block from north to
south. A wire on a reserved track must have minimum width (0.032 um) and stay
on the track, because the neighbouring tracks carry the block's own M7
shapes. The LEF blocks M7 in 1,279 strips and leaves each reserved track
clear with the layer's spacing on both sides. All other tracks up to M7
belong to the block, and M8 and M9 are free for the chip.

Clocks
------

========  ========  ==========================================  ==================================
Pin       Period    Source                                      Logic
========  ========  ==========================================  ==================================
clk_core  0.833 ns  ISP PLL                                     processing, AXI4 and results ports
fwd_clk   1.250 ns  sensor front end, forwarded with the lanes  capture flops, FIFO write side
hclk      2.500 ns  fabric clock                                AHB-Lite slave, registers, samples
========  ========  ==========================================  ==================================

- The three clocks are asynchronous to each other and need no phase
  relation. Each must run at or below the rate in the table.
- clk_core must run at least as fast as fwd_clk. The link FIFO holds 16
  words and is read at most one word a clk_core cycle, and rows may follow
  each other with no IDLE word, so a frame of up to 4,320 rows of 3,841 words
  gives a slower clk_core no time to catch up. Without a write stall the
  stream controller reads a word in every clk_core cycle of a frame, so its
  longest stall is zero cycles and equal rates suffice. The stalls behind a
  write stall are covered by the line buffers and the write buffer (see
  "Pixel link").
- fwd_clk must arrive with the lanes. At the block's pins each lane's data
  must be valid from 350 ps before to 300 ps after the rising edge of
  fwd_clk, with all bits of a lane within 30 ps of each other. Chip routing
  from the pads to these pins counts against that window, so the lanes and
  fwd_clk should be routed as one matched group.
- In scan shift the tester drives one 100 MHz clock into all three clock
  pins. The shift SDC defines it as one clock with the same edge at the
  three pins, so the chip should feed them from one source with matched
  routing.
- Each clock must run for at least two cycles while its reset is asserted
  and for four cycles after release (see Resets).

The clock trees are inside the block. Their insertion delay from the pin to
the registers and SRAM clock pins is given below. The timing models carry it
as clock tree path arcs on each clock pin, so the top can balance its own
trees against it.

========  ======================  ======================
Clock     Insertion at SS (ps)    Insertion at FF (ps)
========  ======================  ======================
clk_core  331                     190
fwd_clk   101                     59
hclk      201                     119
========  ======================  ======================

Each SRAM clock pin and most register banks sit behind a clock gate, which
is open only in cycles that load them. The gates add about 40 ps to the
insertion of clk_core against release 1.0. They are open whenever scan_en is
high, so the test clock reaches every flop in shift.

Inside the block, fwd_clk reaches each lane's 11 capture flops within 15 ps
of each other, and the pin-to-D delays of a lane lie within 25 ps. The
per-lane skew report (views/bayonne_me_lanes.rpt, written by ``make lanes``)
gives both spreads for each lane at SS and FF.

Resets
------

core_rst_n, fwd_rst_n, hrst_n and axi_aresetn are active low and may be
asserted asynchronously, alone or together, at any time. Each is released
through its own synchronizer, and its domain leaves reset on the second
rising edge of its clock after the pin rises. Logic behind the synchronizer
takes the reset on clock edges, so the domain's clock must run for at least
two cycles while the pin is low and for at least four cycles after release.
hrst_n must also stay low for at least two clk_core cycles.

No order between the domains is needed. At power-up we assert all four and
release them in any order. axi_aresetn must be asserted whenever the
interconnect's port is reset, and at power-up.

A reset of one domain alone does the following.

===========  ===============================================  ===============================================
Reset alone  Its own domain                                   The other domains
===========  ===============================================  ===============================================
fwd_rst_n    capture flops and FIFO write side clear          the core empties the FIFO, ends the frame in
                                                              progress as aborted and waits for the next
                                                              FRAME_START
core_rst_n   processing stops, the AXI4 port drains, results  the link side drops lane words until the core
             go quiet, the configuration copy reloads         takes frames again, and registers keep their
                                                              values
hrst_n       registers to reset values, ring pointers clear,  the core sees the rings empty (rows flagged),
             AHB transfers answered with ERROR                finishes the frame in progress with its held
                                                              configuration and takes no new frame until
                                                              ENABLE is set again
axi_aresetn  the AXI4 port side clears at once, with no       the core is held in reset with it
             drain
===========  ===============================================  ===============================================

- With core_rst_n alone and the interconnect running, the AXI4 port drains
  first. An address already valid stays valid until accepted, an accepted
  write burst is finished with WSTRB zero, and every outstanding R beat and
  B response is taken and discarded. The interconnect must keep answering
  until the drain is done. A record already on res_data stays valid until
  accepted.
- With axi_aresetn, axi_awvalid, axi_arvalid and axi_wvalid come from flops
  and fall on the first clk_core edge after the pin falls, so clk_core must
  run while axi_aresetn is low.
- An AHB transfer whose address phase falls while the hclk domain is in
  reset, or in the first hclk cycle after release, is answered with a
  two-cycle ERROR response, and a write has no effect.
- When the sensor stops fwd_clk, we recommend holding fwd_rst_n low until
  the clock runs again, so that the frame in progress ends as aborted.
- test_mode bypasses the synchronizers, so that the tester drives each
  domain's reset from its pin. test_mode and scan_en must be low in
  functional operation.

Pixel link
----------

The sensor front end must keep the link format of the interface
specification. The rules that the block depends on are:

- A marker has bit 10 set on both lanes. Its code is lane 0 bits [9:6] and
  its payload lane 0 bits [5:0] above lane 1 bits [9:0].
- A frame is FRAME_START, then ROW_TIME, then at least 64 IDLE words, then
  for each row r from 0 to HEIGHT-1 a ROW_START with index r followed by
  WIDTH/2 pixel pairs, and FRAME_END after the last pixel. The trajectory
  unit settles its sample brackets for the new frame in those 64 IDLE
  cycles. A shorter gap is not reported as a link error. Row 0 then waits
  for the header's search of the rings, about 30 clk_core cycles at most,
  and the first rows take for each ring the newest held sample at or before
  the row's time (the oldest held one when all are later), flagged in their
  records, until the bracket's upper sample is ready.
- IDLE words may stand anywhere between rows. ROW_START payload bits
  [15:13] must be zero.
- WIDTH and HEIGHT must match the FRAME_SIZE register of the frame (WIDTH a
  multiple of 32 from 64 to 7,680, HEIGHT even from 32 to 4,320).

A word that breaks these rules sets LINK_ERROR and aborts the frame, and the
block then drops lane words until the next FRAME_START. The link cannot be
stalled. The 16-word FIFO is read at up to one word a clk_core cycle, faster
than fwd_clk writes it, and overflows only behind a write stall longer than
the AXI4 write buffer covers.

The sensor hub writes each gyro or OIS sample as two words over AHB-Lite, W0
and then W1, and the W1 write commits it. A sample whose W1 completes at least
40 clk_core cycles before a row's ROW_START leaves the FIFO is used for that
row.

AXI4 master
-----------

==================  ================================================================
Property            Value
==================  ================================================================
Widths              128-bit data, 40-bit address, 4-bit ID
Bursts              INCR, 16 bytes a beat, 1 to 16 beats, never across 4 KB
Write IDs           0 for the image planes, 1 for the prediction table
Read IDs            0 to 15, one for each outstanding burst, data may interleave
Outstanding         16 reads, 8 writes
Write buffer        16 beats
QoS                 axi_awqos and axi_arqos from the QOS register
BREADY, RREADY      high except in reset
Responses           anything but OKAY sets AXI_ERROR, and data is used as returned
Budget at the pins  450 ps input and output delay
==================  ================================================================

The block is a real-time master, and the interconnect sees it as follows.

- Reads come in strips of about 25 bursts a block, with up to 16 in flight.
  The bench's memory model answers them with a mean latency of 250 ns, at
  which the workload run of run 12 sustained 518 clk_core cycles a block
  against the goal of 1,000. The plan's arithmetic loses that goal above a
  mean latency of 640 ns. A frame whose buffer is still in use is then
  dropped with BUFFER_BUSY.
- A stall of the write path (AWREADY or WREADY low) of up to 210 ns is
  absorbed by the write buffer at the pyramid's peak rate of 1.2 bytes/ns.
  A longer stall can overflow the link FIFO, which aborts the frame and sets
  WBUF_OVERFLOW and LINK_OVERFLOW. The interconnect should give axi_awqos the
  priority that keeps write stalls within that bound.
- Prediction table entries are written with write ID 1, and the block does
  not read a table entry before the B response of its write has arrived.
  Once the next frame has started, the matcher waits until every table write
  of the previous frame has its response, however long the interconnect
  holds it. The interconnect therefore need not order reads behind writes.
- The matcher reads a block row of the image planes only after all its
  writes have their B responses. The AXI4 master keeps at most 8 writes
  outstanding, so B responses within about 440 ns of their last W beat lose
  nothing at any width. That is 8 bursts at the burst rate of WIDTH 64 rows
  sent with no IDLE word between them, the highest rate of bursts. Longer
  latencies slow the write path and act as a write stall (interface
  specification, "Link errors"). Table B responses later than about three
  block-row intervals (3.9 us at WIDTH 64) also drop table entries, whose
  blocks then have NO_PRED. A frame header waits in front of the FIFO for
  the B responses of the frame two back (interface specification, "Link
  error count"), so latencies longer than a frame can overflow the FIFO
  there, which sets LINK_OVERFLOW alone.
- On core_rst_n the port drains as described under Resets. On axi_aresetn
  it clears with no drain, and the interconnect must be reset with it.

Results port
------------

res_valid, res_ready and res_data (64 bits) form a valid/ready channel on
clk_core with 400 ps input and output delay. Row records go first. With
res_ready high, the row record of each row is on res_data no later than 18
clk_core cycles after that row's ROW_START leaves the link FIFO. The
sign-off bench measured 16 cycles at worst at 833 ps, as at 909 ps and
1.0 GHz.

The warp engine takes the prediction at this fixed offset. The last block
record ahead of each expected row start is offered 24 cycles before it, and
the next only after the row record is taken, so a warp engine that lowers
res_ready within 23 cycles of the expected row start still finds the row
record next. Release 1.2 held block records off for 16 cycles, releases 2.0
and 2.1 for 24. Block records may be back-pressured at other times as long
as at most two row records complete during one hold of res_ready. A further
row record is lost and sets STATUS ROW_LOST (interface specification,
"Records"). At the shortest row (WIDTH 64, 41.25 ns a row) that allows a hold
of about 80 ns, and at WIDTH 7,680 one of about 9.6 us. A long stall can also
make the next frame find its buffer busy, and that frame is then dropped.

AHB-Lite slave and interrupt
----------------------------

The slave has 32-bit data and a 12-bit address, with registers at word
addresses (see "Registers" in the interface specification). Reads take one
wait state, and writes and IDLE take none. Inputs and outputs have 1.25 ns of
the 2.5 ns period outside the block.

irq is a level interrupt on hclk, driven from a flop, with an output budget
of 1.0 ns. It stays high while a STATUS bit is set together with its IRQ_MASK
bit.

Power
-----

VDD and VSS enter on the block's M7 straps, which are its power pins. The
block's own static drop is limited to 3% per rail at the typical corner,
21 mV of 0.7 V, counted from those straps. This is the block's share only.
The block is flat, so its drop and that of the chip's grid add, and the chip
must fit its own grid into what is left of the total limit. The estimate
assumes 1.5 mW for each of the 11 SRAMs, as the specification states.

============================================  ====================  ====================  ====================  ====================
Figure                                        Release 1.0 (run 13)  Release 1.1 (run 16)  Release 2.0 (run 23)  Release 2.1 (run 26)
============================================  ====================  ====================  ====================  ====================
Power, typical corner, workload run           67.9 mW               31.3 mW               32.7 mW               33.4 mW
Power without the SRAMs                       20.3 mW               12.1 mW               13.5 mW               14.3 mW
Static drop, worst rail                       0.81% (5.7 mV, VSS)   0.50% (3.5 mV)        0.68% (4.8 mV, VDD)   0.73% (5.1 mV, VSS)
============================================  ====================  ====================  ====================  ====================

The SRAM models charge a full access on every clock edge, and release 1.1
clocks each macro only in the cycles that access it. Most of the saving of
release 1.1 (28.4 mW) rests on that charge, which real macros with their
enable low may not draw, so the total and the drop are estimates. The power
without the SRAMs is the figure that the clock gates decide.

Scan
----

The block has eight scan chains, scan_in[7:0] to scan_out[7:0], shifted at
100 MHz on the one test clock with scan_en and test_mode high. Each chain
stays in one clock domain, so no lockup latch is needed. The scan ports have
40% of the shift period (4 ns) as input and output delay. Reset synchronizers
and the AHB reset-response flops are not scanned. Only shift is timed as a
test mode. Capture with scan_en low is not constrained as a mode of its own.
Paths between the three domains meet on the one test clock only in capture,
and their hold is not checked there, so patterns should not capture across
domains.

=====  ========  =====
Chain  Clock     Flops
=====  ========  =====
0      fwd_clk   407
1      hclk      614
2      clk_core  2,161
3      clk_core  2,162
4      clk_core  2,162
5      clk_core  2,161
6      clk_core  2,162
7      clk_core  2,162
=====  ========  =====

The order of the flops in each chain is in the build's scan chain report
(build/bayonne_me/reports/3_scan_chains.rpt). In the ECO of release 1.2
the 8 LINK_ERRORS count flops were spare scan flops outside the chains. From
release 2.0 on, revision 2 is in the RTL and those flops are ordinary scan
flops in the chains.

Hand-off views
--------------

``make views`` builds the views from the final layout into
build/bayonne_me/views. The LEF, the six timing models and the two SDCs are
committed in views/ (``make views-update`` copies them there), and the
sign-off's rebuilt check fails when they differ from the
ones just built. The GDS, netlist and SPEF stay build products. Two runs of
``make views`` on the layout of run 09 gave the same bytes in every
committed file, and the release builds' views equal the committed ones (the
rebuilt check of runs 12, 13, 17 and 20).

==========================  ==========================================  ===============================================
View                        Made by                                     Checked by
==========================  ==========================================  ===============================================
GDS (bayonne_me.gds)        the final DEF merged with the cells' GDS    sign-off DRC and LVS
LEF (bayonne_me.lef)        abstract of the final layout, each layer    the views step: outline, a pin for every port
                            blocked whole, M7 in strips between the     on its interface's edge, reserved tracks clear
                            reserved tracks
Liberty, one per mode and   a session with that corner's libraries      the views step: FF clock-to-output at most 70%
corner (SS, TT, FF)         alone, from the hand-off SDC without        of SS on every arc
                            driving cells
Netlist (bayonne_me.v)      the final netlist without physical cells    sign-off equivalence and gate-level runs
SPEF (SS and FF)            extraction of the final layout              sign-off parasitics
SDC, one per mode           the mode's constraints run on the final     a second session with the hand-off SDC alone
                            layout and written out resolved             times the layout the same
Per-lane skew report        ``make lanes`` from the layout measurement  its limits of 15 and 25 ps
==========================  ==========================================  ===============================================

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session of its own with one corner's
libraries and parasitics. With several corners loaded, a fast model takes
the slow clock-to-output, which hides hold misses at the top. The views step
therefore compares each clock-to-output arc of the FF model with the SS
model's and fails when one exceeds 70% of it.

The models are written from the hand-off SDC without its set_driving_cell
lines, so no port has a driving cell and the clock ports carry none into
their arcs. The top adds its own drivers. The kit has one set of extraction
rules, so the typical model uses the SS parasitics, and the SS and FF SPEF
files are the same. The SRAM views of the kit are typical only, and the
block derates them by 10% both ways at every corner. Arcs through the SRAMs
in every model therefore rest on typical-only views and are estimates. The
timing models leave out the exceptions that name -through or -to points, so
they can be tighter than the block.

Hand-off SDC
~~~~~~~~~~~~

The hand-off SDC of each mode is the mode's constraints run on the final
layout and written out with every value resolved. Variables are replaced by
their text, the blocks that only the layout flow takes are left out, and
each budget that counts from the mean clock arrival names the register
nearest that mean, with the mean at SS in a comment. The file sources
nothing and sets no variable. The reasons for the exceptions stay as
comments.

The reference registers are inside the block, so the hand-off SDC serves for
timing the block with its netlist and SPEF. At the top, the timing models
carry the block.

The views step reads the hand-off SDC alone in a second session and fails
unless the worst setup and hold, the total negative slack, the slack at
every port and the 20 worst endpoints of each path group equal those with
the project's constraints.

=====================================  ====================  ====================
Check                                  func                  shift
=====================================  ====================  ====================
Worst setup at SS, constraints and     23.181 ps both        5,076.909 ps both
hand-off SDC
Worst hold at SS, constraints and      24.374 ps both        24.374 ps both
hand-off SDC
Ports whose slacks agree               all 617               all 617
FF clock-to-output, largest share of   59% (axi_araddr[3],   59% (axi_araddr[3],
SS                                     202.8 against 345.0)  202.8 against 345.0)
=====================================  ====================  ====================

The SRAMs have no layout in the kit and stand in the GDS as outlines only.

Compact derivative
------------------

Release 2.2 is the same block in a smaller outline, for chips with less room:
215.46 by 143.64 um (30,948.7 um2, 23% under 40,383 um2), routed on M1 to M7,
with release 2.1's RTL, function (ID version 2), clk_core at 833 ps and
every port budget. Its views are committed in views/compact/ and built by
``make OUTLINE=compact views``; its GDS, netlist and SPEF stay in
build/bayonne_me_compact/views. Everything in these notes holds for it except
the following.

- The outline is new, and so is every pin's place. Each interface keeps its
  edge and the order of its pins along the edge, pin by pin, and the spacing
  within each group below is release 1.2's. ``make OUTLINE=compact views``
  compares each edge's order with release 1.2's table.
- The timing models and SDCs are written from the compact layout, so the
  top must take the compact views, not the base's. The port budgets are the
  same.
- The seven tall SRAMs stand in one row under the north edge, so the AXI4
  pins over x 91.5 to 133.0 um lie above RW0 and RW1.

=========  =============================  =====  =====  ====================  ====
Interface  Ports                          Edge   Layer  Span (um)             Pins
=========  =============================  =====  =====  ====================  ====
Link       as the base                    west   M4     y 21.180 to 44.940    23
AXI4       as the base                    north  M5     x 73.692 to 171.900   409
Results    as the base                    east   M4     y 44.220 to 56.316    66
AHB-Lite   as the base                    south  M5     x 91.404 to 129.324   96
Core       clk_core, core_rst_n           south  M5     x 76.668 to 82.044    2
Test       as the base                    south  M5     x 2.172 to 20.988     19
=========  =============================  =====  =====  ====================  ====

- clk_core is at x 82.044 and hclk at x 99.084 on the south edge. The link,
  AXI4 and test pins keep the base's coordinates.
- Every third M7 track from the die's west edge is free, as on the base:
  1,123 reserved tracks, x = 0.016 + 0.192 k um for k from 0 to 1122, with
  the LEF's M7 strips between them.
- VDD and VSS are 20 M7 straps each, 10.752 um apart, from y 1.071 to
  142.569.

The clock figures at SS and FF (``make measure``, run 30):

========  ======================  ======================
Clock     Insertion, skew at SS   Insertion, skew at FF
========  ======================  ======================
clk_core  331.4 ps, 64.3 ps       187.1 ps, 38.7 ps
hclk      188.3 ps, 20.1 ps       110.6 ps, 14.5 ps
fwd_clk   100.4 ps                57.5 ps
========  ======================  ======================

The hand-off SDC of each mode times the compact layout as its constraints do
(worst setup at SS 12.846 ps in func, hold 18.312 ps, all 617 port slacks
equal), and the FF clock-to-output is at most 58% of SS.

4K derivative
-------------

Release 3.0 adds the 4K configuration, for chips whose sensor gives rows of
at most 3,840 pixels. It is the base RTL built with ``BAYONNE_4K``
(design_4k.json), with its three line buffers in fakeram_256x64 macros, in
an outline of its own: 204.93 by 136.62 um (27,997.5 um2, 1.5:1), routed on
M1 to M7, with clk_core at 833 ps and every port budget of the base. Its
views are committed in views/4k/ and built by ``make OUTLINE=4k views``; its
GDS, netlist and SPEF stay in build/bayonne_me_4k/views. Everything in these
notes holds for it except the following.

- Software sees two differences (interface specification, "The 4K
  configuration"). ID reads 0xBA7E0211, with the row class 1 in [7:4], and
  the SAD columns must be read from ID [3:0]. A FRAME_SIZE write with a
  WIDTH above 3,840 stores 3,840, so a sensor mode with longer rows ends each
  frame with LINK_ERROR in row 0. The memory layout, the row pitches and
  every record are the base's.
- The outline is new, and so is every pin's place. Each interface keeps its
  edge and the order of its pins along the edge, with the group spacing of
  release 1.2. The AXI4 group stands 20.35 um west of its base place, over
  the write buffer.
- The timing models and SDCs are written from the 4K layout, so the top must
  take views/4k, not the base's or the compact's. The port budgets are the
  same.
- The line buffers stand in the north-west corner (LB2 alone over the link,
  LB0 over LB1 beside it), the windows in one row under the north edge, and
  the current blocks at the south end of the SAD region. The AXI4 pins over
  x 53.3 to 151.5 um lie above LB0, the gap, RW0, RW1 and the SAD region.

=========  =============================  =====  =====  ====================  ====
Interface  Ports                          Edge   Layer  Span (um)             Pins
=========  =============================  =====  =====  ====================  ====
Link       as the base                    west   M4     y 21.180 to 44.940    23
AXI4       as the base                    north  M5     x 53.340 to 151.548   409
Results    as the base                    east   M4     y 19.164 to 31.260    66
AHB-Lite   as the base                    south  M5     x 86.748 to 124.668   96
Core       clk_core, core_rst_n           south  M5     x 63.084 to 68.460    2
Test       as the base                    south  M5     x 2.172 to 20.988     19
=========  =============================  =====  =====  ====================  ====

- clk_core is at x 68.460 on the south edge. The link and test pins keep
  the base's coordinates.
- Every third M7 track from the die's west edge is free, as on the base:
  1,068 reserved tracks, with the LEF's M7 strips between them.

The clock figures at SS and FF (``make measure``, run 41), with the SRAM
clock pins counted:

========  ======================  ======================
Clock     Insertion, skew at SS   Insertion, skew at FF
========  ======================  ======================
clk_core  322.9 ps, 40.9 ps       188.1 ps, 29.4 ps
hclk      166.9 ps, 14.7 ps       92.3 ps, 9.4 ps
fwd_clk   155.2 ps                88.7 ps
========  ======================  ======================

fwd_clk reaches the capture flops through four BUFx2 stages ahead of the
spine, the count that the flow derives on this layout (capture flops 2.1 ps
after fwd_clk's mean arrival at SS). The lanes' spreads are at worst 0.66
and 4.53 ps at SS (``views/4k/bayonne_me_lanes.rpt``).

The block's power at TT on the workload, from the sign-off (run 42), with
the 11 SRAMs at the 1.5 mW assumed for each plus their models:

====================================  ==========  ==========
Figure (mW)                           4K          Compact
====================================  ==========  ==========
power_mw                              31.51       31.11
logic, power_mw less macro_power_mw   12.01       11.94
clock group                           5.69        5.57
sequential group                      4.43        4.41
combinational group                   1.88        1.95
====================================  ==========  ==========

The static drop is at most 0.72% (5.04 mV, VSS), at a clock buffer on a
rail's dead end beside a macro, as on the compact outline. The 4K line
buffers make twice the base's accesses per pixel, which the assumed 1.5 mW
a macro does not show, so the SRAMs' share rests on that assumption.

Release 3.0 leaves the base and compact blocks as release 2.3 made them.
Their netlists, layouts and views are unchanged byte for byte, and a chip
that takes either keeps release 2.3's views.

Release 2.3
-----------

Release 2.3 gates the clocks of the registers that took every edge while
holding, on both outlines. The function, clk_core at 833 ps, the outlines,
every pin and every port budget are release 2.1's and 2.2's, and both LEFs
are unchanged byte for byte. Its views are committed in views/ and
views/compact/. What changes for the chip:

- The Liberty views carry timing only, with no power figure, as before. The
  block's power for the chip's budget is the sign-off's, at TT on the
  workload, in the table below. The SRAMs' share rests on the kit's
  abstract models and the 1.5 mW assumed for each.
- The timing models and SDCs are rebuilt from the new layouts, so the top
  must take release 2.3's views. The port budgets and their clocks are
  unchanged.
- fwd_clk reaches the capture flops about 120 ps after the pin at SS on the
  base and 110 ps on the compact outline (35 ps before), through four
  buffers ahead of the spine. The link window at the pins is unchanged, and
  its slack at SS is +375.9 ps setup and +164.8 ps hold on the base
  (+388.6 and +149.7 ps on the compact outline).
- res_data is undefined while res_valid is low. Between records it now holds
  the last record offered.

The block's power at TT on the workload, from the sign-off (run 37):

====================================  ==========  ==========  ==========
Figure (mW)                           Base        Compact     Release 2.2
                                                              base
====================================  ==========  ==========  ==========
power_mw (11 SRAMs at 1.5 mW assumed  31.08       31.11       33.44
each, plus their models)
logic, power_mw less macro_power_mw   11.91       11.94       14.27
clock group                           5.55        5.57        6.21
sequential group                      4.41        4.41        6.19
combinational group                   1.95        1.95        1.87
====================================  ==========  ==========  ==========

The clock figures at SS and FF (``make measure``, run 37):

========  ==========================  ==========================
Clock     Base, SS / FF               Compact, SS / FF
========  ==========================  ==========================
clk_core  334.1 / 201.0 ps, skew      321.8 / 185.2 ps, skew
          52.0 / 39.1 ps              48.4 / 36.4 ps
hclk      216.9 / 128.6 ps, skew      205.3 / 119.8 ps, skew
          25.3 / 18.0 ps              21.8 / 16.2 ps
fwd_clk   156.7 / 91.6 ps             163.7 / 82.5 ps
========  ==========================  ==========================
