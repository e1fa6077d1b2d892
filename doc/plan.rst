Bayonne-ME plan
===============

Bayonne-ME estimates the residual motion between consecutive frames in the
phone ISP. Two 11-bit pixel lanes arrive from the sensor front end on their
forwarded clock. The block rounds the pixels to 8 bits, writes half and
quarter resolution copies of each frame to system memory, predicts the
displacement of each row from the gyro and lens-shift samples that the sensor
hub writes into it, and searches each 16x16 half-resolution block around that
prediction. Row predictions and block vectors go to the warp engine on a
64-bit valid/ready port.

We harden it flat as one level, ``bayonne_me``, in ASAP7 at 1.0 GHz, with 11
SRAMs and about 53,000 cells as placed since release 1.1 gated its clocks
(64,000 in release 1.0), against the 48,000 first asked for
(see Units and data flow). At this size one flat run times and
signs off the whole block, and its two hard spots, the link capture and the
SAD columns, are local problems that a partition would not make easier. What
is seen at the ports and registers is given in the interface specification.

Units and data flow
-------------------

Lane words are captured next to the west pins on fwd_clk into a 16-entry flop
FIFO, which clk_core reads at one word (two pixels) a cycle. stream_ctrl
decodes the markers and hands pixels to the pyramid and row events to the
trajectory unit. The pyramid writes both levels through the AXI4 master. The
trajectory unit turns ring samples into one record per row and one prediction
table entry per block row. When all writes of a block row and its table entry
have their B responses, the matcher fetches the current blocks and the
previous frame's reference window in strips of four blocks and searches them.
result_arb puts row records ahead of block records.

Frames rotate through three buffers in system memory, because the matcher is
still reading frame k-1 while the pyramid writes frame k. A frame whose buffer
the matcher still needs is dropped at its start.

============  =========  ===================================================  ============  =======  =======
Unit          Clock      Job                                                  SRAMs         Planned  Run 09
============  =========  ===================================================  ============  =======  =======
link_capture  fwd_clk    22 capture flops, rounding to 8 bits, FIFO write                   500      119
link_fifo     fwd_clk,   16 x 22 bits, Gray pointers, overflow flag                         1,300    1,484
              clk_core
stream_ctrl   clk_core   markers, row and column counts, row times,                         900      670
                         geometry checks, buffers
pyramid       clk_core   2x2 sums at two pixels a cycle, line buffers,        LB0 to LB2    4,000    5,905
                         write packing
trajectory    clk_core   brackets, reciprocals, interpolation, integrator,    RG0, RG1      8,000    15,681
                         projection, table                                    read ports
matcher_ctrl  clk_core   strip schedule, fetch, buffer swap, search           RW0 to RW3,   3,000    10,763
                         centres, block-row counts                            CB0, CB1
sad_column    clk_core   N copies of 64 absolute differences, adder tree,                   7,500    10,254
                         band registers
best_select   clk_core   least SAD, quarter-to-half refinement                              800      1,236
axi_master    clk_core   16 reads and 8 writes outstanding, 16-beat write                   5,500    9,455
                         buffer, drain
result_arb    clk_core   record formats, row records first, hold-off                        600      747
ahb_regs      hclk       registers, sample staging, interrupt, reset          RG0, RG1      2,500    1,238
                         response                                             write ports
crossings     all        reset_ctrl, cfg_handshake, event_sync, reset and                   800      1,002
                         pointer synchronizers
top level     all        inverters and gates between the units, ring                                 1,329
                         wrappers
============  =========  ===================================================  ============  =======  =======

N is SAD_COLUMNS in the package (1 to 3). The planned column was the estimate
for each unit, sad_column for one copy, and with N = 2 the units added up to
about 43,000 cells at synthesis.

The block is built with N = 1 and is larger than planned. Run 09 has 59,883
cells at synthesis, 63,973 placed and 67,148 in the final netlist, after the
clock trees, hold repair and the ECOs. These are now the planned size. The
units over their estimates are the trajectory unit (15,681), matcher control
(10,763), the AXI4 master (9,455), the SAD column (10,254) and the pyramid
(5,905). The flat netlists name only registers by unit, so the column for run
09 comes from a second synthesis of run 09's RTL that optimizes across the
units and then groups the cells by module. It has the same 59,883 cells and
the same area as the flat netlist. pyramid counts pyramid_writer and the
line-buffer wrappers, trajectory its trackers, table and reciprocals, and
matcher_ctrl counts matcher_fetch, matcher_feed, the window and block
wrappers and the column's clock gates.

Clocks and modes
----------------

=========  ========================  =========  ======  ============================================
SDC clock  Source pins               Period     Mode    Registers
=========  ========================  =========  ======  ============================================
clk_core   clk_core                  1.000 ns   func    all not listed below, the nine single-port
                                                        SRAMs, ring read ports
fwd_clk    fwd_clk                   1.250 ns   func    capture flops, FIFO storage and write
                                                        pointer
hclk       hclk                      2.500 ns   func    AHB-Lite slave, registers, sample staging,
                                                        ring write ports
scan_clk   clk_core, fwd_clk, hclk   10.0 ns    shift   all scan flops
=========  ========================  =========  ======  ============================================

The three functional clocks are asynchronous. Each crossing goes through a
synchronizer wrapper, a Gray-coded pointer, or a handshake with held data.
Each is bounded by set_max_delay -ignore_clock_latency at the destination
period with set_false_path -hold, not by clock groups.

- link FIFO write pointer to clk_core and read pointer to fwd_clk, in Gray
  code
- link_accept from clk_core to fwd_clk, and the link reset to clk_core
- configuration from hclk to clk_core, and status events, frame count and
  ACTIVE back to hclk, by handshake
- ring write pointers from hclk to clk_core in Gray code, and the hclk reset
  as ring_rst

In the shift mode the tester drives one 100 MHz clock into all three clock
pins, defined once as scan_clk with three sources. No clock mux sits inside
the block, and chains need no lockup latch because each stays in one domain.

Setup uncertainty is 3% of each period (30, 37.5, 75 and 300 ps) and hold
uncertainty 8 ps. Derates are 5% on cells and nets and 10% on the SRAMs, whose
views are typical only. Sign-off holds scan_en and test_mode by case analysis.
The flow's SDC leaves both free so that shift paths get hold repair, because
an ICG with SE held at 1 passes no edge in the timer.

Resets
------

- core_rst_n, fwd_rst_n, hrst_n and axi_aresetn are active low and
  asynchronous at the pins.
- Each has its own two-stage reset_sync, which asserts at once and releases on
  the second rising edge of its clock.
- Other flops take the synchronized reset synchronously, because no ASAP7 scan
  flop has an asynchronous reset. The reset network is timed as data.
- The enable of each unit gate, and of each gate that synthesis infers for
  registers with a synchronous reset, is ORed with its domain's reset, so that
  the flops behind it see clock edges while the reset is asserted. The SRAM
  gates and the gates of the AXI write buffer and burst queue take no reset
  term, because their storage has no reset.
- The clock must run for at least four cycles after release.
- In test_mode the synchronizers are bypassed and the pins reset their domains
  directly.
- Datapath registers written before they are read carry no reset.

Each reset alone behaves as the interface specification states in "Resets of
one domain". The mechanism behind each row is:

===========  =========================================  ============================================
Reset alone  Its own domain                             Other domains
===========  =========================================  ============================================
fwd_rst_n    u_fwd_rst_sync clears the capture flops    link_fifo reports the reset, and the core
             and the FIFO write side                    empties the FIFO, aborts the frame and waits
                                                        for FRAME_START
core_rst_n   u_core_rst_sync raises core_rst_req, and   link_accept falls through its synchronizer
             reset_ctrl holds core_rst until            and lane words are dropped, while the
             drain_done and reload_done                 registers keep their values
hrst_n       u_h_rst_sync clears the registers and      ring_rst empties the rings for the core,
             ring pointers, but not the reset-response  which flags rows, finishes the frame with
             flops                                      its held configuration and waits for ENABLE
axi_aresetn  u_axi_rst_sync clears the AXI4 port side   reset_ctrl holds core_rst while it is
             with no drain                              asserted
===========  =========================================  ============================================

On core_rst_n alone the interconnect keeps running, so the port side drains
instead of clearing. A VALID already asserted is held until READY and counted,
an accepted write burst is finished with WSTRB zero, and all outstanding R
beats and B responses are taken and discarded. Dropping VALID at the pin would
break the AXI4 handshake rule and could leave an accepted address unserved.
The drain needs a live interconnect, so axi_aresetn clears the port side at
once with no drain, and it is asserted at power-up.

A frame cut short leaves its buffer's count of complete block rows where it
stopped. A block of the next frame is searched only if every clamped reference
row that its search may read lies in a complete block row and all three of its
prediction table entries are present. An entry is present only if the block
wrote it for that frame since the core reset: matcher_ctrl keeps a flag for
each buffer, set by FRAME_END and cleared at the buffer's frame start, since a
core reset neither clears the table in memory nor makes sequence numbers
unique.

A new frame does not wait for the last frame's B responses. Row 0 fills only
LB0 and LB1, so the pyramid lets it in while the writer still sends the last
frame's beats, and takes the frame (geometry and writer) once they are sent.
stream_ctrl holds the pairs after row 0 until then. The last frame's count of
complete block rows runs on apart, and the matcher takes the frame start, end
and abort from the pyramid in step with that count. Each frame carries the
BASEn that stood at its FRAME_START, so every unit writes and reads it at one
address.

Every raw reset request rises as its pin falls, so it only resets or is
sampled by registers. Where it must steer other registers (the AXI4 port's
stop and strobes, the results port's readies, the configuration snapshot, the
AHB response) it does so through a flop of its clock, so that all of them see
it on the same edge. An axi_aresetn clears the port and counts as a finished
drain, so the resets may end in any order. On the synchronized hclk reset the
core clears its copy of ENABLE and keeps the rest of its copy until a copy
with ENABLE set arrives. ``make reset-requests`` checks the first rule on the
RTL.

Memories
--------

==========  ==================  ============  ==============  ======================================
Instances   Macro               Size (um)     Clock           Use
==========  ==================  ============  ==============  ======================================
LB0, LB1    fakeram_256x128     16.72 x 84.0  clk_core        even full-resolution row, up to 7,680
                                                              pixels
LB2         fakeram_256x128     16.72 x 84.0  clk_core        even half-resolution row, up to 3,840
                                                              pixels
RW0 to RW3  fakeram_256x128     16.72 x 84.0  clk_core        reference strips, two macros a buffer,
                                                              even and odd window rows
CB0, CB1    fakeram_256x64      16.72 x 42.0  clk_core        current blocks at both levels, CB0
                                                              the low half of each beat, CB1
                                                              the high half
RG0, RG1    fakeregfile_128x64  8.36 x 33.6   hclk, clk_core  gyro and OIS rings, hclk writes
==========  ==================  ============  ==============  ======================================

The wrappers are sram_256x128, sram_256x64 and ring_ram_128x64. Macro area is
7 x 1,404.5 + 2 x 702.2 + 2 x 280.9 = 11,798 um2, taken as 11,800. The kit has
no usable model of the register file, so models/ holds a model written for the
project. Read data comes one cycle after the access and is used only in that
cycle.

All signal pins are on the macro's west edge in R0, on M4, with clock, enable,
write enable and address in the top 6 um. The macros have 1,402 signal inputs
(7 x 138 + 2 x 74 + 2 x 144), each with a 50 ps hold requirement at all
corners.

Floorplan
---------

The outline was fixed at RTL freeze and does not follow later changes of the
netlist. It was sized from the synthesized area at freeze (run 09, 59,883
cells) at a starting utilization of 52% and 1.5:1, with the long edges north
and south:

- cells 8,757.5 um2 and macros 11,797.6 um2, so the core area is 20,555.1 /
  0.52 = 39,529 um2
- core height sqrt(39,529 / 1.5) = 162.3 um, rounded to 601 rows of 0.27 um,
  162.27 um
- core width 1.5 x 162.27 = 243.41 um, rounded to 4,508 sites of 0.054 um,
  243.432 um
- die 245.592 x 164.430 um, with a margin of 20 sites (1.08 um) at the west
  and east and 4 rows (1.08 um) at the south and north, so that the rows, the
  site grid and the die's tracks stay in step

The starting utilization of that netlist is 52.0%. The floorplan check
reports it for each build and fails outside 48 to 56%, which is 1,580 um2
(18%) of cell area either way. Past that the outline has to be reviewed
again. Scan flops, hold and clock buffers and repair add to the cell area
after synthesis. In run 09 the placed design took 22,114 um2 with the
macros, 56% of the core.

Macro arrangement
~~~~~~~~~~~~~~~~~

Two 84 um macros do not fit one above the other in 148 um, so the seven tall
macros take separate columns:

- A west strip 22 um wide holds the link pins, the capture column and the link
  FIFO.
- LB0 to LB2 stand on the south edge east of that strip, 8 um apart, in MY
  with their pins east toward the pyramid. They reach 22 + 3 x 16.72 + 2 x 8 =
  88.2 um from the west core edge.
- RW0 and RW1, the SAD region, and RW2 and RW3 stand against the north edge
  with RW3 flush with the east edge, 4 x 16.72 + 2 x 8 + 40 = 122.9 um wide.
- CB0 and CB1 stand on the south edge under RW2 and RW3, with their pins west
  toward the SAD region, and RG0 and RG1 under RW0 and RW1.

The two groups take 211 um of the 243.4 um width and leave a 32.4 um gap east
of LB2 for its pins and the clock pin. The logic stands in the bands beside
the macros, 78 um high over the line buffers and under the north row.

The reference windows stand in two pairs either side of the SAD columns so
that their reads meet in the middle. The SAD region is 40 um wide and the full
core height, 6,490 um2, and its cell density must stay under 60% at the
block's congestion peak. At N = 1 it was 44.7% after placement in run 09.

North-edge macros are flipped so that their clock and address corner faces
south toward the logic and the clock root, RW0 and RW1 in R180 (pins east) and
RW2 and RW3 in MX (pins west). In R0 the clock pin would sit 84 um higher, a
buffer level of insertion and skew.

Each macro's pin edge faces a channel of at least 8 um under a soft blockage,
or the SAD region, for pin escape and up to five hold buffers on each input.
Macros stand on the manufacturing grid with their M4 pins on the M4 tracks,
and the rows beside them keep a tap within 30 um. The 32.4 um gap is the only
slack in the width, so a wider channel would have to come from it or from a
narrower SAD region.

Register file position
~~~~~~~~~~~~~~~~~~~~~~

Each signal pin of fakeregfile_128x64 is a 24 x 24 nm M4 rectangle at the
macro's west edge in R0 (x from 0 to 0.024 um), on every third M4 track. The
macro's M4 supply stripes start at x = 0.048 um and its M4 obstruction at
0.1 um, and M1 to M3 are obstructed over the whole macro. The router can
therefore reach a pin in two ways only: along the pin's own M4 track from the
west, or by a V4 via on an M5 track that crosses the pin. The via's M4
enclosure reaches 0.023 um either side of the cut. Where it reaches past the
pin's inner end, it falls into the end-of-line keep-out of the supply stripes,
and the router is left with spacing, end-of-line and short faults on M4 that
it cannot move.

Let u be the distance of an M5 track inward from the pin's outer edge, with
the M5 pitch of 0.048 um, twice the pin width. A via on that track stays
inside the pin if u + 0.023 <= 0.024, and the next track misses the pin if
u + 0.048 - 0.023 >= 0.024. Both hold only for -0.001 <= u <= 0.001 um, so
an M5 track must lie on the pin's outer edge. The macro script reads the pin
shapes, the via and the M5 track grid from the database and takes u = 0, the
middle of that window. For a flipped macro (MY or R180) the pins are on the
east edge, and the script mirrors them first. Both rings stand in R0, RG0 at
x = 121.644 um and RG1 at 138.012 um, where M5 tracks (0.012 + k x 0.048 um)
run.

The M3 and M7 tracks do not enter the rule. On a small layout of one register
file with a buffer on each pin, routed at every 1 nm of x over the 0.576 um
period of the vertical tracks, the 36 places with an M5 track within 1 nm of
the pin edge all routed clean, at every phase of M3 and M7. The 132 places
with an M5 track 2 to 12 nm inside the pin all failed, with 269 to 441
faults. Between these, whether the router used the overhanging via depended
on the M3 track, and 94 of 408 places failed.

Pins
~~~~

======  ============================================================  =====
Edge    Ports                                                         Pins
======  ============================================================  =====
West    link_lane0, link_lane1, and fwd_clk between the two lanes     23
North   AXI4 master, over the middle of the edge                      408
East    res_valid, res_ready, res_data                                66
South   AHB-Lite, irq, clk_core, hclk, the four resets, test_mode,    118
        scan_en, scan_in, scan_out
======  ============================================================  =====

Link and clock root
~~~~~~~~~~~~~~~~~~~

The link pins stand on M4 four rows apart, from 20 um above the south edge,
lane 0 below fwd_clk and lane 1 above it. Each of the 22 capture flops stands
in the row of its own pin, in one column 2 to 4 um from the pins, so each
pin-to-D path is a port buffer and a short straight wire of the same length.
The column is placed by script and fixed before global placement. The link
FIFO stands east of it in the west strip.

clk_core enters on the south edge at about 40% of the width from the west, in
the gap east of the line buffers. From there the trunk runs north to the
middle of the block below the macro row. The capture column is about 90 um
from this root, well over the 20 um that keeps the core tree's large buffers
away from the matched fwd_clk spine. hclk enters with the AHB pins east of the
sample rings.

M7 tracks
~~~~~~~~~

Every third M7 track, counted from the first track at the die's west edge, is
left free for camera-subsystem buses that cross the block. M7 runs vertically
at a 64 nm pitch, so the 245.6 um die has 3,838 tracks and keeps 1,280 of
them free. No shape of the block lies on a reserved track, and the LEF leaves
them clear of obstruction. Signal routing stops at M7, and the grid's M7
straps are one track (0.032 um) wide on the other tracks.

Clock trees
-----------

========  ========================================================  ==========  ========
Clock     Structure                                                 Insertion   Skew
========  ========================================================  ==========  ========
clk_core  trunk on M5 and M6 from the south pin, then the tree      280 (350)   50 (80)
          builder with a skew bound, each SRAM clock pin on a
          clock gate of its own
fwd_clk   one buffer at the middle of the capture column driving a  150 (275)   10 (15)
          matched spine to the 22 capture flops, a second branch
          to the FIFO
hclk      tree builder                                              250 (350)   50 (80)
========  ========================================================  ==========  ========

Figures are targets at SS in ps, with limits in parentheses. The skew of
fwd_clk is its spread across a lane's capture flops, at SS and FF, and its
275 ps insertion limit comes from hold at capture (see Pixel link at the
pins).

The clk_core trunk is the tree's root net, from the south pin to the first
buffer at the middle of the sinks. It has minimum width and double spacing,
because the kit allows only listed widths (0.024, 0.12 and 0.216 um on M5,
0.032, 0.16 and 0.288 um on M6), and like every clock net it is routed on M4
to M7. Below it the tree builder works to a skew bound of 40 ps. We expect the
trunk and four or five buffer levels to give about 280 ps, and the clock
gates of release 1.1 add about 40 ps behind them (331 ps measured, 19 ps
under the limit). Insertion and skew count the SRAM clock pins.

The tree's leaves aim at four fifths of the clock slew set at SS before the
tree is built. The sign-off's limit is 60 ps at the typical corner, where
the same edges are faster. With 60 ps set at SS the base's tree took 11
levels, and on the RTL of release 3.2 its last SRAM clock pin came 357 ps
after the pin. With 75 ps set at SS the same placement gave 328 ps and the
same skew, so the flow sets 75 ps (run 46).

Each SRAM clock pin is driven by a clock gate of its own, which drives nothing
else. The SRAM gates and the 22 capture flops are taken off their clock nets
while the trees are built. Each SRAM gate is then moved beside its macro's
clock corner and fed from the input net of the nearest leaf buffer of its own
tree that drives registers, so that the macro sees the edge of its
neighbouring flops. The search passes only through buffers and never crosses a
clock gate into another tree. Leaves that drive only clock gates sit higher in
the tree and are not used. The gate is also resized to ICGx8DC_ASAP7_75t_L,
because the 25 fF clock pin would take about 130 ps from ICGx1 at SS, and the
larger gate drives it in about a third of that.

The fwd_clk spine buffer stands 1.5 um east of the middle of the capture
column, and the tree builder makes the FIFO branch. The FIFO branch arrives
later than the spine, so the paths from the capture flops need hold buffers.
Up to release 2.2 the spine buffer was fed straight from the pin. From
release 2.3 the FIFO entries stand behind clock gates, which moved fwd_clk's
mean arrival at SS from 87 to 136 ps while the capture flops stayed at
35 ps. The port budgets count from that mean, and sign-off holds the port
registers within 5% of the period (62.5 ps) of it, so BUFx2 stages now stand
ahead of the spine buffer. Their number is derived on each layout (see the
4K derivative's clock trees), and the base's four bring the capture flops to
about 110 ps at SS. That is still far inside the 275 ps that hold at capture
allows.

Clock gates (clock_gate around the ICG cell, test enable on scan_en) stop each
SAD column, the pyramid and the trajectory unit when idle. The trajectory
unit's gate stays open while a frame is active or samples arrive.

Clock gating
------------

Release 1.1 takes power and area out of release 1.0 by gating clocks, in the
same outline, and must change no behaviour at any port or register. The four
unit gates of release 1.0 stay (the SAD column and its current-block
registers, the pyramid, the trajectory unit). Three kinds of gate are added:

- one in front of every SRAM clock pin, in the SRAM wrappers
- one for each of the 16 entries of the AXI write buffer (129 bits) and each
  of the 4 slots of the burst queue (45 bits), in axi_master
- one for each bank of registers that loads on an enable, which synthesis
  infers

Every gate is the kit's ICGx1_ASAP7_75t_R at synthesis. Synthesis runs
without scan and ties low the SE pin of each gate that it infers. The
floorplan step, which swaps in the scan flops, connects the SE pin of every
gate to scan_en, and the placed netlist after that step is the one that the
equivalence checker proves equal to the RTL, with scan_en held at 0.
``make check-scan-enable`` counts the gate SE pins off the scan_en tree in the
final netlist, which must be none, and its bad case has a gate tied low.

=================================  ====================  =================
Figure                             Release 1.0 (run 13)  Release 1.1 limit
=================================  ====================  =================
power_mw                           67.85                 42.0
logic, power_mw - macro_power_mw   20.34                 16.27
synthesized cells                  60,227                54,000
=================================  ====================  =================

Every target of release 1.0 must still hold, among them insertion and skew
with the SRAM clock pins counted and the SLVT share. The whole sign-off runs
on the release layout.

SRAM clocks
~~~~~~~~~~~

Each SRAM wrapper places a clock_gate in front of its macro. The single-port
wrappers gate on ce. The ring wrapper gates its write clock on wen in the hclk
domain and its read clock on ren in the clk_core domain, so each gate, its
enable and its port stay in one domain. The line buffers stay behind the
pyramid's gate as well. In the layout the 13 SRAM gates are resized to
ICGx8DC_ASAP7_75t_L and stand beside their macros' clock corners (see Clock
trees).

The enables are high for the following share of the workload in trial a3 of
release 1.1:

==============  ========  ================
Macros          Clock     ENA duty
==============  ========  ================
RW0, RW1        clk_core  0.0570
RW2, RW3        clk_core  0.0530
CB0, CB1        clk_core  0.0523
LB0, LB1        clk_core  0.0436
LB2             clk_core  0.0348
RG0, RG1 read   clk_core  0.0009, 0.0006
RG0, RG1 write  hclk      0.0007, 0.0004
==============  ========  ================

AXI write buffer and burst queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis gates registers, but not an array written at a run-time index. In
trial a2 the write buffer (2,064 bits) and the burst queue (180 bits) therefore
kept their hold multiplexers and took every clock edge. axi_master now places
a clock_gate in front of each buffer entry and each queue slot, with scan_en
as the test enable. Each entry and each slot is a register of its own generate
block (g_buffer[i].word, and g_queue[i].addr, len and id), read through a
continuously assigned array, so that no array is written on more than one
clock. Sign-off's mutant proofs need this, because they could not map a memory
written on 16 gated clocks.

=============  =====  ====  =====================================  ========
Array          Gates  Bits  Enable                                 ENA duty
=============  =====  ====  =====================================  ========
buffer         16     129   beat_take and in_ptr equal to the      0.0014
                            entry
burst queue    4      45    push and queue_in equal to the slot    0.0004
=============  =====  ====  =====================================  ========

Duties are from the workload activity of trial a3, 0.0013 weighted by bits.

No bit behind an array gate or an SRAM gate has a reset, which is why these
gates take no reset term (see Resets). The buffer and the queue are used only
between their pointers (in_ptr, release_ptr and out_ptr, queue_in and
queue_out). axi_rst clears them, and stop (a core reset or a drain) moves
in_ptr back to release_ptr and queue_in back to queue_out, both synchronously.
A stale entry therefore never reaches an AW or a valid W beat after a reset.

Register banks
~~~~~~~~~~~~~~

Synthesis infers the bank gates. A register that loads on an enable gets a
clock gate in place of its hold multiplexer when at least 4 bits share the
enable and the enable is timed and arrives in time for the gate's latch. The
inferred enable is the register's whole load condition, so a register with a
synchronous reset is gated on its enable ORed with the reset, as the unit
gates are. The synthesis script leaves axi_master's W register (wdata, wlast
and strobes_on, 130 bits) out of inference (see Gate break-even).

Synthesis judges an enable on ideal clocks, and that judgement only decides
which banks get a gate. The layout times every gate enable with propagated
clocks and 5% OCV, repairs it after the clock tree is built and signs off its
slack at SS. ``make paths`` reports the worst gate enable setup at SS apart
from the other paths (trial a3's figures are in the layout table below).

For the release, synthesis reports 1,107 gates for 5,968 bits, none of which
keeps a multiplexer. It leaves 94 bits ungated in sets of fewer than 4 and
1,113 bits with a late or untimed enable, against 3,357 in trial a2, and the
2,244 bits of the AXI arrays make the difference. The synthesized netlist has
1,104 bank gates on 5,944 flops, because synthesis splits a bank into gates of
at most six flops: 644 gates of six flops, 245 of five, 211 of four and four
of two or three, which are the remainders of split banks. Trial a3 still gated
the W register, with 22 more gates on its 130 flops, and the table below is
trial a3's.

==================  =====  =====  =======  ======  ===========  ========
Unit                Gates  Gated  Ungated  Load    Release 1.0  Trial a3
                                                   (mW)         (mW)
==================  =====  =====  =======  ======  ===========  ========
matcher_ctrl        129    722    136      0.0370  1.009        0.193
matcher_fetch       50     281    499      0.0004  0.909        0.591
matcher_feed        116    495    152      0.0253  0.766        0.233
best_select         75     446    79       0.0786  0.636        0.171
sad_column          0      0      2,443    \-      1.509        1.513
axi_master arrays   20     2,244  0        0.0013  2.495        0.017
axi_master, rest    22     130    414      1.0000  0.637        0.642
pyramid             256    1,341  192      0.0522  1.328        0.368
trajectory          345    1,900  859      0.0101  2.375        0.763
ahb_regs            42     238    202      0.0005  0.209        0.098
link_fifo           6      31     386      0.5599  0.421        0.409
cfg_handshake       23     134    144      0.0000  0.235        0.073
stream_ctrl         35     201    13       0.1817  0.265        0.077
result_arb          25     146    23       0.4454  0.203        0.108
event_sync          2      9      42       0.0003  0.040        0.029
others              0      0      92       \-      0.116        0.120
total               1,146  8,318  5,676    0.0500  13.154       5.405
==================  =====  =====  =======  ======  ===========  ========

Gated flops are those behind a bank gate or an array gate, and the flops
behind a unit gate alone count as ungated. Load is the ENA duty of each gate,
weighted by the flops behind it, from the workload activity of trial a3. The
load conditions are the same in both releases, so the fractions hold for
release 1.0 too. pyramid includes pyramid_writer, trajectory its trackers
and table, link_fifo and cfg_handshake their synchronizers, and others is
link_capture, the reset synchronizers, reset_ctrl and the ring pointer
synchronizers. ``make gate-banks`` prints the bank gates by unit from the
final netlist and the last sign-off activity, and lists each gate of the RTL
with its flops and ENA duty. The power columns sum the sign-off power runs'
per-instance power over each unit's flops, which the flat netlist names by
unit.

The banks are loaded as follows:

- matcher_ctrl: each buffer's frame record at a frame start, the strip
  schedule at each strip, and the block-row counts at each finished block row
- matcher_fetch: the prediction table entries on table beats from the R
  channel
- matcher_feed: the row buffer on each window word, by row and byte lane
- best_select: the partial sums on each half-resolution candidate, the best
  keys on a better candidate
- pyramid: the pixel hold and packing registers on the pixel pairs of their
  rows, the writer's data and address on each beat
- trajectory: the row pipeline once a row, the trackers' bracket registers
  when a bracket moves, the reciprocals once a span
- ahb_regs: sample staging on sample writes, hrdata on reads
- link_fifo: head_word on each FIFO read
- cfg_handshake: the core's copy of the configuration when a snapshot arrives

The synthesis log gives only the totals of ungated bits, not the registers
that make them up. In the netlist, these arrays written at a run-time index
still load through hold multiplexers:

- link_fifo: the entries (336 bits), written on fwd_clk at the write pointer
- matcher_fetch: the context registers (240 bits), written at the slot of
  each taken prefetch and of each R-channel beat
- axi_master: the read tags (64 bits), written at free_id on ar_load
- matcher_ctrl: the buffer order (6 bits), written at order_count on a frame
  start

Other registers that load on an enable also stay ungated, among them the
held configuration of cfg_handshake (134 bits), base0 to base2 and focal in
ahb_regs (100 bits), and araddr, awaddr and burst_addr in axi_master (120
bits). The log does not say why. The SAD column's registers have no enable
and stay behind the column's own gates.

Gate break-even
~~~~~~~~~~~~~~~

The kit's TT Liberty at 0.7 V gives these figures. Energies are the VDD and
VSS tables summed at a clock slew of 20 ps, as the power analysis sums them,
and a pin capacitance C costs C x (0.7 V)^2 a cycle at its driver.

=========================================================  ===============
Liberty figure                                             TT, 0.7 V
=========================================================  ===============
SDFHx1 CLK internal energy a cycle, flop holding           1.21 fJ
SDFHx1 CLK pin                                             0.477 fF, 0.234
                                                           fJ a cycle
ICGx1 CLK pin                                              2.19 fF, 1.074
                                                           fJ a cycle
ICGx1 CLK internal energy a cycle, disabled                0.337 fJ
ICGx1 CLK and GCLK internal energy a cycle, enabled        1.377 fJ
AO32x1 internal energy for a rise and a fall of Y          0.76 fJ
Area of ICGx1, AO32x1, INVx1                               0.262, 0.117,
                                                           0.044 um2
=========================================================  ===============

The flop figure agrees with release 1.0's sign-off power run, which gives
1.21 fJ a cycle for a held configuration flop (u_ahb_regs.base0). At a load
fraction f, a gated flop saves 1.444 (1 - f) fJ a cycle and a gate costs
1.074 + 0.337 (1 - f) + 1.377 f = 1.411 + 1.040 f fJ a cycle. The hold
multiplexer draws power only when its inputs or output switch. In the
workload the 8,318 hold cells of the gated bits drew 0.028 mW together in
release 1.0, about 0.003 fJ a cycle each, so they are left out. A gate pays
for itself from N = (1.411 + 1.040 f) / (1.444 (1 - f)) bits.

======  =====  =====  =====  =====  =====  =====  =====
f       0      0.068  0.25   0.5    0.64   0.75   1
N       0.98   1.10   1.54   2.67   4.0    6.1    never
======  =====  =====  =====  =====  =====  =====  =====

In area a gate (0.262 um2) replaces the AO32 of each bit (0.117 um2) and, in
30% of the bank bits, the inverter that feeds QN back to it (0.044 um2), so it
pays from 2.0 to 2.25 bits. In cells it pays from one bit.

At the measured mean load of 0.068 a bank gate pays in power from 1.1 bits,
and the synthesis floor of 4 bits pays at any load under 0.64. The floor
leaves room for what the Liberty sum leaves out, the gate's wire and any
buffer that the tree builder places below it. The link_fifo and result_arb
gates (loads 0.56 and 0.45) pay with five or six bits each. The array gates,
at a load of 0.0013, pay from one bit, and each has 129 or 45 bits behind it.

The W register loads whenever it is free, which was a load of 1.000 in trial
a3. A gate there saves nothing and costs 2.451 fJ a cycle, 0.054 mW for the
22 gates of trial a3, while the hold multiplexers cost next to nothing. Its
enable, w_free = !wvalid | wready, also comes from the wready port. The
release therefore leaves the W register ungated, behind its hold
multiplexers.

Expected saving
~~~~~~~~~~~~~~~

The macros' Liberty charges 2.69 pJ on every clock edge, so a gated macro
draws 2.69 pJ times its ENA duty times its clock rate. For the 11 macros that
is 1.21 mW in place of 29.56 mW. For the flops we take each flop's clock rate
in release 1.0 from its activity and remove the share (1 - f) of its gate. The
clock pins of the gated flops leave the tree at that share, and the gates'
clock pins join it at the full rate. Each SRAM gate takes the place of a leaf
buffer that drove the 25 fF pin on every edge. We derive the saving for the
gates of trial a3, so that it can be set against that trial.

For the bank and SRAM gates the clock group changes by three terms. The 1,126
bank gates cost 1.39 mW at their own clock rates, 1.01 mW to drive their CLK
pins and 0.39 mW inside them. Of this, 0.74 mW is the 483 gates clocked at
1 GHz, 0.63 mW the 601 gates behind the pyramid's and trajectory unit's gates
and 0.02 mW the 42 gates on hclk. The clock pins of the gated bank flops leave
the tree, a credit of 5.64 x 0.234 / 1.21 = 1.09 mW. The 13 SRAM gates, in
place of release 1.0's leaf buffers (0.17 mW), save 0.12 mW. The net is a cost
of 0.18 mW. The 2,244 array bits were clocked on every edge in release 1.0 and
load at f = 0.0013. They save 2,244 x 1.444 x (1 - 0.0013) fJ a cycle,
3.24 mW, and their 20 gates cost 0.03 mW. Of the 3.21 mW left, 2.71 mW falls
in the sequential group and 0.50 mW in the clock group. Without the W
register's 22 gates, the release's 1,104 bank gates cost 1.34 mW, which is
0.05 mW less.

=================================  ============  ======  ========  ========  ==============
Saving (mW)                        Bank and      Array   Derived   Trial a3  Sign-off group
                                   SRAM gates    gates
=================================  ============  ======  ========  ========  ==============
macro clock pins                   28.35         0       28.35     28.35     macro
gated flops                        5.64          2.71    8.35      7.75      sequential
clock tree and gates               -0.18         0.50    0.31      0.19      clock
hold multiplexers and inverters    0.03          0.00    0.03      0.07      combinational
logic                              5.48          3.21    8.69      8.01
all                                33.83         3.21    37.04     36.36
=================================  ============  ======  ========  ========  ==============

The sign-off power runs of release 1.0 (run 13) and of the trials, at the
typical corner on the workload, give these figures:

=======================  ===========  ========  ========
Figure (mW)              Release 1.0  Trial a2  Trial a3
=======================  ===========  ========  ========
power_mw                 67.85        35.29     31.49
macro_power_mw           47.51        19.16     19.16
logic                    20.34        16.12     12.33
clock_power_mw           5.36         6.46      5.17
sequential_power_mw      13.15        7.87      5.40
combinational_power_mw   1.83         1.79      1.75
internal_power_mw        44.54        12.14     9.14
switching_power_mw       5.34         5.17      4.38
leakage_power_mw         1.47         1.47      1.47
=======================  ===========  ========  ========

The gated flops of trial a3 save 0.60 mW less than derived. The bank flops
save 5.28 mW of 5.64, as in trial a2, because their D pins now follow the raw
data instead of the hold multiplexer (4.5 times the toggles), and because
these flops averaged 1.17 fJ a cycle in release 1.0 against the 1.21 fJ of a
held flop. The array flops save 2.48 mW of 2.71, because they averaged
1.11 fJ a cycle in release 1.0.

The clock group saves 0.12 mW less than derived. Summed over the clock cells
of the final netlists in the sign-off power runs, it splits as follows:

=========================================  =======  ========
Clock group saving (mW)                    Derived  Trial a3
=========================================  =======  ========
tree above the gates, and the unit gates   +0.72    +1.12
bank, array and SRAM gates                 -0.41    -0.48
buffers below the bank and array gates     0        -0.45
total                                      +0.31    +0.19
=========================================  =======  ========

The derived tree term is the clock pin credits of the bank and array flops
(1.09 and 0.52 mW) and the SRAM leaf buffers (0.17 mW), less the CLK pins of
the gates (1.06 mW). The tree saves 0.40 mW more, because the Liberty sum
leaves out wire. Its switching on wire fell by 0.30 mW once the gated flops
moved below the gates, and the flops' pins switching at their load (0.09 mW)
moved with them. The tree above the gates has 523 buffers against 570 in
release 1.0. The gates draw 0.07 mW above their internal energy for the pins
and wire that they drive. The 1,529 buffers below the gates (1,417 below bank
gates, 112 below array gates) draw 0.45 mW, which the derivation leaves out.

Of the 1,417 buffers below bank gates, 1,406 stand alone or in pairs directly
below 897 gates, and 11 form two-level subtrees below two gates of the
trajectory unit. 227 bank gates have none. In trial a3b we took the 1,406 out
after the tree was built. The flow then measured clk_core skew of 70.0 ps at
SS and 44.7 ps at FF (hclk 43 ps at SS), a worst setup slack of +13.4 ps at
SS against +17.4 ps, a worst hold slack of +9.6 ps at FF and 59,300 final
cells. That is 742 cells fewer, not 1,406, and the hold cells that the flow
added were not counted. Sign-off did not run on trial a3b, and the change was
not kept.

===========================================  =======  ==========
Cells and area at synthesis                  Cells    Area (um2)
===========================================  =======  ==========
hold cells of the bank bits (3,742 AO32)     -5,944   -721.8
hold cells of the array bits (2,167 AO32)    -2,244   -263.2
QN inverters that feed only them             -3,993   -174.7
SRAM, bank and array gates                   +1,137   +298.4
expected                                     -11,044  -861.3
release (60,227 to 49,522 cells)             -10,705  -827.5
trial a3, W register gated (to 48,711)       -11,516  -877.9
===========================================  =======  ==========

The hold cells are the single-fanout drivers of the gated flops' D pins in
release 1.0's synthesized netlist. A QN inverter is counted where its output
feeds only such hold cells, which is the case for 30% of the bank bits (1,773
of 5,944) and nearly all array bits (2,220 of 2,244). Cell counts and areas
leave out the 11 macros, as sign-off does. The synthesis log counts them
(49,533 cells and 19,518.0 um2 for the release). The release keeps 339 cells
more than expected and 811 more than trial a3. The logic in front of
axi_master's registers, where the W register's hold multiplexers are back,
grew by 315 cells, and the logic in front of the trajectory unit's and
matcher_ctrl's registers, which the change does not touch, by 328 and 233.
We have not traced these further. Trial a3's final netlist falls from 67,592
cells in release 1.0 to 60,042 (64,150 in trial a2) and keeps 2,052 clock
buffers against 570.

The layout of trial a3 meets every clock limit, and its gates meet their
timing (6_measure and 6_paths reports, sign-off slack check):

=====================================  ===========  ===========  =====
Trial a3                               SS           FF           Limit
=====================================  ===========  ===========  =====
clk_core insertion, skew (ps)          319.8, 44.1  188.9, 32.0  350, 80
hclk insertion, skew (ps)              208.5, 28.7  122.0, 17.6  350, 80
fwd_clk insertion (ps)                 103.7        60.0         275
sign-off setup slack (ps)              +25.5                     0
sign-off hold slack (ps)                            +8.2         0
worst gate enable setup slack (ps)     +122.3                    0
worst SRAM gate enable setup (ps)      +134.7                    0
worst hold slack of gated flops (ps)                +11.0        0
=====================================  ===========  ===========  =====

The hold figure covers the 11,811 flops behind any gate. The sign-off run of
trial a3 ran the slack and power checks only. On its final netlist the flow's
measure check (96 items), the scan shift simulation of all eight chains and
the four-state reset simulation pass. Equivalence of the final netlist, the
bench on netlists, crossings, slew, capacitance and fanout, and the other
sign-off checks were not run on trial a3.

Targets
~~~~~~~

=================================  ======  ========  ========  =======
Figure                             Limit   Expected  Trial a3  Release
=================================  ======  ========  ========  =======
power_mw, kit's SRAM models        42.0    30.76     31.49     31.26
power_mw, macro saving left out    42.0    59.11     59.84     59.60
logic (mW)                         16.27   11.60     12.33     12.09
synthesized cells                  54,000  49,183    48,711    49,522
=================================  ======  ========  ========  =======

Expected is the derivation above with the W register left ungated. The
release column is the sign-off of the release layout (run 16), and its
second row is 67.85 mW less the release's logic saving of 8.25 mW.

- power_mw: with the kit's SRAM models the trial meets the limit with
  10.5 mW to spare. The models charge a full access on every clock edge
  whatever the enable, and sign-off adds an assumed 1.5 mW for each SRAM
  (16.5 mW) in both releases. Without the macros' saving, power_mw is
  67.85 - 8.01 = 59.84 mW for the trial, 17.8 mW over the limit. The 42.0 mW
  limit is therefore met only on the models' charge for idle clock edges,
  which real macros may not draw, and power_mw is an estimate.
- logic: this is the figure that the gates can be shown to meet. The
  derivation gives 4.67 mW of margin, and the trial keeps 3.94 mW (24%). The
  flops' shortfall and the buffers below the bank gates take most of the
  difference, and the tree's wire gives part of it back.
- synthesized cells: the release's synthesis gives 49,522, 4,478 under the
  limit.

The release layout meets the same limits as trial a3: clk_core insertion 331
and 196 ps and skew 53 and 33 ps at SS and FF, hclk 190 and 112 ps and 19 and
12 ps, a worst gate enable setup of +81.8 ps at SS (an SRAM gate) and a worst
hold of +11.7 ps at FF behind the gates, with every SRAM pin group 80 ps
clear. Its logic power is 12.09 mW.

Where the gates come from
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis infers the bank gates, for these reasons:

- About 1,100 gates on about 6,000 bits would mean rewriting every
  enable-loaded always_ff behind hand-placed wrapper instances.
- The equivalence checker proves inferred gates as enables and takes the
  synthesis stages as hints. It proved trial a2's placed netlist equal to the
  RTL with scan_en held at 0.
- Outside the SRAM wrappers and axi_master's arrays, the RTL changes only to
  carry scan_en to them, and the testbench does not change. Every bench run
  of trial a3 gives the same figures (block_cycles 518, prediction latency
  16).

The RTL gates the SRAM clocks, the AXI write buffer entries and the burst
queue slots behind the clock_gate wrapper, because synthesis gates neither a
macro's clock pin nor an array written at a run-time index. The wrapper holds
the same cell that synthesis infers.

Power grid
----------

- M1 and M2 rails under the standard-cell rows
- M5 and M6 straps over the core
- M7 straps, one track wide on the free tracks, which are the block's power
  pins
- M5 straps over each SRAM joining its M4 supply pins to the core grid's M6

The limit is a static drop of 3% per rail at the typical corner, 21 mV of 0.7
V, counted from the M7 pins. It is this level's share only. The chip's grid
adds its drop on top, so the chip's limit must be shared out between the
levels. We assume 1.5 mW for each SRAM, 2.1 mA at 0.7 V and 16.5 mW for all
eleven. The logic's share comes from the workload's activity on the routed
netlist.

Scan
----

Chain 0 holds the fwd_clk flops, chain 1 the hclk flops, and chains 2 to 7 the
clk_core flops, balanced in length. Chains are stitched by location after the
first global placement, and the flow rewires scan_out, which the RTL ties low.
Reset synchronizers and the AHB reset-response flops are not scanned. Data
synchronizers are scanned but never end a chain, since their first stage
captures an asynchronous signal.

Spare cells
-----------

From release 1.2 the base layers carry spare cells, so that a late change
can be made in metal alone. The RTL is unchanged by them. The spares follow
the placed logic rather than the floorplan's units, because units share the
core and a change lands where its registers already stand.

Groups and places
~~~~~~~~~~~~~~~~~

The spare stage runs after placement and before the clock tree. It cuts the
core into tiles of 27 um (100 rows of 500 sites) and counts the placed
sequential cells of every unit in each tile, which are the 13,994 flops and
the 1,141 clock gates. A tile with 20 of them or more gets one group for
every 300, rounded, and at least one. A tile with several groups splits its
cells by x, and each group aims at the centroid of its share. On the release
1.1 placement this gives 57 groups in 37 of the 42 tiles that hold
sequential cells (53 groups if the clock gates were left out). The five
tiles with fewer than 20 get none, and their flops are served by the
neighbours' groups.

Every flop must have a group within 36 um, which is the diagonal of a tile
less a margin, and the stage stops with an error otherwise. The farthest flop
of each unit stands as follows from its nearest group.

=============================  ===========
Unit                           Farthest
                               flop (um)
=============================  ===========
u_link_capture                 33.8
u_axi_master                   28.8
u_matcher_ctrl                 28.7
u_ahb_regs                     18.4
u_trajectory                   18.1
u_pyramid                      16.2
every other unit               15.1 or less
=============================  ===========

The link capture flops are the farthest, because their column at the west
edge has no group of its own. A change there would take cells 30 um away
from the pins, which the lane budgets could not afford in any case.

The spares go only into free sites, the nearest to the group's centre in
the order of the table below. No base cell moves, so the clock tree is built
on exactly the placement that release 1.1 had. A first trial legalized the
spares with the detailed placer instead. Its cells moved by 1.1 um at most,
but the clk_core tree came out one level deeper and its insertion rose from
331 ps to 358 ps at SS, over the 350 ps limit.

Contents
~~~~~~~~

Every group holds the same 21 cells, all of the regular threshold voltage.

=================  ======  ================================================
Cell               Count   Use
=================  ======  ================================================
SDFHx1             2       registers
XOR2x1, XNOR2x1    1 each  adders and comparators
AOI21x1, OAI21x1   1 each  a multiplexer or a merged AND-OR in one stage
NAND2x1            4       general logic
NOR2x1             4       general logic
INVx1              4       polarity
BUFx2              1       hold delay on a short path
BUFx4              1       drive for a long new net
TIELOx1            1       the group's tie
=================  ======  ================================================

A group covers 8.9 um of row, 2.41 um2. The 57 groups are 1,197 cells and
137.1 um2, 1.48% of the 9,250 um2 of cells placed without them. Counted
with the macros and without the tap cells, utilization rises by 0.35 points,
from 53.28% to 53.63% of the core.

Ties, flops and scan
~~~~~~~~~~~~~~~~~~~~

- Every input of a group is held low by the group's own TIELOx1. No tie net
  is shared with another group or with base logic, so an ECO that frees a
  pin touches no base net. No output is connected.
- The gates, the ties and the tie nets are dont_touch, so that no repair
  buffers or resizes them. The flops stay free, because the tree builder
  cannot reach a dont_touch sink.
- Each spare flop is an ordinary sink of the clk_core tree. It stands on a
  free site among the registers of its group's tile, so the tree builder
  clusters it with them on the same leaf, and its clock arrives and slews
  like theirs. On clk_core the flops are timed like any register and leave
  no unclocked pin.
- The SE pin of each spare flop is on the scan_en net of the nearest scan
  flop, and SI and D are tied low. In shift the flop loads its tied SI like
  every scan flop, which keeps the shift mode's hold exception at scan flop
  D pins true for it. The spare flops are in no chain, so the 114 of the
  base add nothing to the chains and their test coverage. An ECO that uses
  one keeps it out of the chains, and the ECO's record lists it.

Costs
~~~~~

The spares cost leakage, and their flops the clock power of 114 sinks at
1.0 GHz, about 0.8% of the 14,000 flops. The tree builder clusters them like
any register, so the tree grows by their share of sinks. The release 1.2
base (run 18) measures these against release 1.1 (run 17).

Trials
~~~~~~

The place of the spares and the way their flops join the tree were judged
after the tree, before routing, at SS. The limits are 350 ps of insertion
and 80 ps of skew on clk_core.

======  ============================================  =========  ======  =========
Trial   Spares and their flops                        Insertion  Skew    Result
                                                      (ps)       (ps)
======  ============================================  =========  ======  =========
s1      legalized by the detailed placer, flops as    357.6      69.0    insertion
        tree sinks                                                       over
s2      legalized, flops hooked after the tree to     373.4      301.7   both over
        the nearest register's clock net
s3      free sites, flops hooked after the tree to    no leaf    --      no result
        leaves that load no clock gate
s4      free sites, leaves in the arrivals' middle    --         146.3   skew over
        half
s5      free sites, leaves between the 25th and       too few    --      no result
        90th percentile of register arrivals          leaves
s6      free sites, leaves in the middle 96%, at      336.8      54.8    126 ps of
        most four flops a leaf                                           clock slew
                                                                         at TT
s7      free sites, flops as ordinary tree sinks      336.3      53.3    kept
======  ============================================  =========  ======  =========

The hookups of s2 to s6 put a spare flop on a leaf far from it, so its clock
pin hung at the end of a long wire. s7 keeps them in their tiles, and the
tree gives them leaves of their own kind. At FF, s7 has 196.4 ps of
insertion and 32.6 ps of skew.

Revision 2 ECO
--------------

Revision 2 adds the read-only register LINK_ERRORS at 0x054 and reads ID
version 2 (see the interface specification). In release 1.2 it was made as
a metal-only ECO on the routed base, as described here. From release 2.0
on it is part of the RTL. The RTL change is the patch eco/rtl.patch, and make
applies it to a copy of the sources under the build folder, synthesizes the
copy and uses that netlist as the reference of the ECO's equivalence. The
bench patch and the new test go the same way.

Patch
~~~~~

The ECO script holds the change as a gate netlist of spare kinds. It reads
the base's nets through the registers that drive or load them, so it needs
no name of a combinational net.

==================  =========================================================
Anchor              Net
==================  =========================================================
h_rst               D of u_ahb_regs.rst_last, which loads h_rst itself
event_n             QN of u_event_sync.h_events[2], the LINK_ERROR pulse
word_n[9:0]         QN of u_ahb_regs.word, the data-phase word address
read_old[9:0]       the net on D of u_ahb_regs.hrdata[9:0] in the base
==================  =========================================================

- The count is 8 spare flops, whose QN pins give its complement. The
  increment is a carry chain of NOR2 and INV stages. The carry in is the
  pulse ANDed with "not 255", from four NOR2, two NAND2 and one OAI21. Each
  bit's sum is an XOR2 or XNOR2, and a NOR2 with h_rst clears it. h_rst
  reaches the eight NOR2 through a spare BUFx4, so the base's h_rst net
  gains one load.
- A decoder of word, in NAND2 and NOR2, gives the selects of 0x054 and of
  ID. The 0x054 select is inverted twice, for bits [3:0] and bits [7:4], and
  the ID select drives through a spare BUFx4.
- Bits [7:0] of the read value take the count ORed in when 0x054 is
  selected (INV and OAI21, or two NOR2 and an INV). Bit 8 is cleared and bit
  9 is set when ID is selected. The hrdata registers take the new value at
  their D pins.

That is 8 flops and 76 gates: 31 NOR2, 19 INV, 9 NAND2, 7 OAI21, 4 XOR2, 4
XNOR2 and 2 BUFx4. NOR2 binds, at four a group, so the patch needs at least 8
groups.

Mapping and routing
~~~~~~~~~~~~~~~~~~~

- Each gate takes the nearest free spare of its kind to the mean place of
  what its signals already reach, in the order of the patch. Two more passes
  move each gate to the spare nearest its neighbours once all are mapped.
- The count's flops leave their clk_core leaves for the nearest hclk leaf
  net, one that a tree buffer drives, that loads registers and no buffer,
  and that the hclk pin reaches through buffers alone. Only leaves whose
  arrival lies within the middle 96% of the hclk registers' arrivals are
  taken, at most two count flops a leaf, so that no count flop becomes the
  earliest or latest hclk sink. A first trial took the leaf of the nearest
  hclk register without that band and gave 87.5 ps of hclk skew. The other
  used spares keep their places and masters.
- A count flop whose clock pin slews more than the worst hclk register of
  the base (52.7 ps at SS) gets a leaf of its own. The nearest free spare
  BUFx4 is fed from the net that drives its leaf's buffer and drives the
  flop alone, so it stands in for a leaf buffer and the flop's clock
  arrives with the other leaves'.
- Every net whose pins change is listed. Its wires are removed, and the
  router draws the listed nets again between an incremental global route and
  a detailed route. Fillers and every base cell stay where they are.
- A net that the detailed router leaves with a violation loses its wires
  and is routed once more, and the script stops if any remain.
- The script checks setup at SS and hold at FF at every register that the
  patch feeds, and then on every path of the block, because the count flops
  change the loads of clock leaves on both trees. A patched register with
  less than 5 ps of hold gets a free spare BUFx2 in front of its D pin, in
  up to three rounds. Every pin of a rerouted signal net must keep its slew
  under 250 ps at SS. A miss stops the script, and is never mended by a
  base-layer change.
- The script's report lists each gate's spare and place, the clock nets
  whose loads changed, and the spare flops that no scan chain holds.

The count flops' clock was judged after the ECO's route, at SS, against
80 ps of hclk skew and the sign-off's 60 ps clock slew at TT.

======  ==============================================  =========  ============
Trial   Count flop clocks                               hclk skew  Result
                                                        (ps)
======  ==============================================  =========  ============
e1      leaf of the nearest hclk register               87.5       skew over
e2      banded leaves, at most two flops a leaf         23.1       61.9 ps of
                                                                   clock slew
                                                                   at TT
e3      as e2, a spare BUFx4 on the leaf for each of    85.9       skew over
        the four slow flops
e4      as e2, at most four flops a leaf, one spare     68.0       least margin
        BUFx4 on the leaf
e5      as e2, a spare BUFx4 on the leaf's parent net   31.0       kept
        for each of the four slow flops
======  ==============================================  =========  ============

Checks
~~~~~~

The ECO has its own sign-off configuration with the same limits and every
goal of release 1.1. Its [frozen] table starts from the base's final DEF and
keeps the base layers, pins and outline, and its goals allow no base cell
added, removed, moved or resized. The bench is the patched one, the mutants
run on the patched RTL, and the scan shift and four-state runs use the ECO's
netlist. The hand-off views are the ECO's, revision 2.

Speed grade
-----------

Release 2.0 is a 1.1 GHz grade of the block. clk_core runs at 909 ps in
release 1.2's outline and at its pin places, so that the block drops into the
chip where release 1.2 stands. Revision 2 is in the RTL from this release on,
and the function is that of revision 2. fwd_clk, hclk and the shift mode are
unchanged. The port budgets stay absolute (AXI4 450 ps, results 400 ps), so
the block's share of each clk_core port path shrinks by 91 ps. The setup
uncertainty stays at 30 ps, 3.3% of 909 ps.

Classes at 909 ps
~~~~~~~~~~~~~~~~~

Release 1.2's routed paths, taken 91 ps shorter, give these shortfalls. They
assume that nothing in synthesis or layout moves with the clock.

=============================  ==========  ==========  =========================================
Class                          1.0 GHz     909 ps      Fix at the cause, if it stays short
=============================  ==========  ==========  =========================================
SAD column adder trees         +40.5 ps    -50.5 ps    move one adder level from stage_b into
                                                       stage_a, so both halves of the column
                                                       take about the same depth
Clock gate enables             +86.0 ps    -5.0 ps     clone the enable register for gates
                                                       that are far apart, or place the gate
                                                       beside its enable logic
Rotation integrator            +84.4 ps    -6.6 ps     carry-select add in SLVT, saturating
                                                       on signed overflow (carry into bit 31
                                                       unequal to the carry out of it) toward
                                                       the operands' sign
SRAM pin groups (80 ps kept)   +80.5 ps    -10.5 ps    drive the line buffer address from a
                                                       register that holds the next address
AXI4 outputs                   +121.3 ps   +30.3 ps    none
Results outputs                +160.2 ps   +69.2 ps    none
=============================  ==========  ==========  =========================================

None of these fixes adds a cycle to the prediction or to the block's
schedule. The SAD column's two stages stay two, the integrator stays one
cycle as the specification demands, and the address register is loaded a
cycle earlier from the same state. The bench figures at 1.0 GHz are 518
cycles a block and a latency of 16 cycles, against 1,000 and 18. Each fix
costs under 200 cells (the address register 8 flops, the carry-select add
about 100 cells, a cloned enable register one flop a gate).

The SRAM margin of 80 ps does not move with the clock. It comes from the gap
between the macros' typical views and their likely slow-corner delay (see
Timing budgets), which depends on the access time alone.

Order of work
~~~~~~~~~~~~~

The release 1.2 paths were synthesized and repaired for 1,000 ps.
Synthesis maps for the clock that it is given, and the placer and repair
work to the same target with the SLVT cells that the 35% limit leaves
(release 1.2 used 4.0%). We therefore synthesize at 909 ps first and judge
each class at placement at SS, with scan flops, clock gates, OCV and
uncertainty in. An RTL fix above goes in only for a class that is still
short there, each in a commit of its own with its failing path. Then the
trees, routing and closure follow, class by class.

Measured at 909 ps
~~~~~~~~~~~~~~~~~~

The first synthesis at 909 ps (run 21) gave 49,773 cells, 251 more than
release 1.2's base with revision 2 added, and placed timing of +5.8 ps at SS
with ideal clocks, within the 5% bound. The RTL needed no change. After
routing, every class above met with the flow's own extraction: the worst SAD
path +26.1 ps, gate enables +85.5 ps, the integrator +72.4 ps, the SRAM pin
groups 80 ps clear, AXI4 and results outputs +162.7 and +127.6 ps.

The output ports gained on the scaled figures because the 1.0 GHz paths were
only as fast as that clock asked. A port budget counts from the mean clock
arrival at the registers, so the tree's insertion does not enter it, and the
block's share of the AXI4 window at 909 ps is 909 - 450 - 30 = 429 ps for
clock-to-output and wire. At 1.0 GHz synthesis left the worst output path
at 398.7 ps of that share. At 909 ps it sized the same paths to 266 ps.

The clk_core tree failed instead: insertion 365.7 ps and skew 81.6 ps at
SS, against 350 and 80. The latest sinks were four spare flops and four SRAM
clock pins (cb0, cb1, rw2 and rw3). All four SRAM gates had been hung on the
same feed net, whose BUFx6f then drove four ICGx8DC clock pins and 53 um of
wire. That slowed the net, and the spare flops on its other leaf came 80 ps
after its input. The gate step now takes one feed net a gate (run 22). With
that, insertion is 324.2 ps and skew 42.2 ps, setup +47.1 ps and hold
+11.0 ps, and 0 of 33 SRAM groups are under 80 ps (worst 119.0 ps).

Costs
~~~~~

=================================  ==============  ==============
Figure                             Release 1.2     909 ps (run 22)
=================================  ==============  ==============
Cycles a block, latency (cycles)   518, 16         518, 16
Synthesized cells                  49,791          49,773
Final cells                        61,789          62,614
SLVT share                         4.0%            9.1%
Logic power (estimate)             12.65 mW        about 14.2 mW
Power (estimate)                   31.81 mW        about 35.3 mW
=================================  ==============  ==============

The release 1.2 column is revision 2 on the base, and its cells and power
are the ECO's. The bench at 909 ps ran on the RTL with revision 2 in it.
Memory latency in the bench is a time, so more core cycles pass while a
read is out, and the block's 518 cycles show that the next strip's fetch
still hides it.

The power estimate scales release 1.2's dynamic power by 1.1 and adds the
leakage of the extra SLVT cells. SRAM power follows the macros' models,
which charge an access at every clock edge, so it also scales by 1.1 (19.2
to 21.1 mW). Both estimates stay under the goals of 16.27 and 42.0 mW. The
sign-off run on the workload at 909 ps gives the figures.

Static IR drop follows the current. Release 1.2 dropped 0.59% on VDD, so
about 0.65% is expected at 1.1 GHz against the 3% limit. The sign-off grid
analysis takes 1.5 mW a SRAM, as the specification states. The macros'
models charge about 1.9 mW each at 1.1 GHz, which would still leave the drop
far under its limit.

Crossings, resets and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~

Crossings into clk_core and the two clk_core reset inputs are bounded by
the new period in the SDC, and so are the crossings out of clk_core. A Gray
pointer launched every 909 ps must settle within 909 ps, or a receiver can
see two steps at once, so every crossing takes the shorter of its two
periods as its bound. Release 1.2 bounded each crossing by its destination
period alone.

A two-stage synchronizer at 909 ps gives its first stage about 90 ps less
to settle than at 1.0 GHz, about 800 ps at SS. The kit's Liberty gives no
metastability figures (resolution time constant and window), so we compute
no MTBF for either grade and leave it unchecked.

Faster cells and more SLVT shorten the shortest paths, so hold repair at FF
runs with the same 5 ps margin as before, on top of the 8 ps hold
uncertainty in the SDC. The gate and port hold figures are read at FF after
routing.

The gate-level bench at 909 ps also found the core reset racing the last
block record of a finished frame. The bench requests the reset about 20
cycles after the matcher ends that frame, and the record could still wait
behind a row record's hold-off. In the cycle the reset is requested, a
complete block record is now taken past the hold-off, and the port and its
skid entry keep their records through the reset (run 23).

The spare cell groups stay, with their flops as ordinary clk_core sinks, so
that a metal-only ECO remains possible on the 909 ps base. They count in the
tree's insertion and skew like every other register.

1.2 GHz grade
~~~~~~~~~~~~~

Release 2.1 runs clk_core at 833 ps in release 2.0's outline, at release
1.2's pin places and with revision 2's function (ID version 2). Every other
target stays. The port budgets stay absolute, so the block's share of an
AXI4 input path is 833 - 450 - 30 = 353 ps, and the setup uncertainty of
30 ps is now 3.6% of the period. fwd_clk, hclk and the shift mode are
unchanged.

Classes at 833 ps
^^^^^^^^^^^^^^^^^

Release 2.0's routed paths (run 23), taken 76 ps shorter, give the middle
column. Synthesis at 909 ps had recovered most of the scaled shortfall of
release 2.0, so we synthesize at 833 ps first and judge at placement at SS
with scan flops, clock gates, OCV and uncertainty in. An RTL fix goes in
only for a class that is still short there.

=================================  =========  ==========  ==============================================
Class                              909 ps     scaled      Fix at the cause, if it stays short
=================================  =========  ==========  ==============================================
Trajectory row_stage to lane_part  +21.0 ps   about -55   split the lane product one level earlier in
                                                          the same stage pair, or move the row-time
                                                          select into cycle 1 (no new cycle)
SAD column adder trees             +26.1 ps   about -50   move one adder level so that stage_a and
                                                          stage_b take the same depth
Rotation integrator                +49.6 ps   about -26   carry-select add in SLVT with saturation on
                                                          signed overflow toward the operands' sign,
                                                          in one cycle, never pipelined
SRAM pin groups (80 ps kept)       +100.3 ps  about +24   register the next address and enable ahead
                                                          of the macro, loaded a cycle earlier from
                                                          the same state
AXI4 inputs                        +69.7 ps   about -6    flop the ready inputs straight at the pins
Clock gate enables                 +86.6 ps   about +11   clone the enable register for distant gates
AXI4 outputs                       +155.1 ps  about +79   none
Results outputs                    +138.6 ps  about +63   none
Hold at FF                         +9.6 ps    shorter     hold repair with the 5 ps margin
=================================  =========  ==========  ==============================================

A stage on the row path would cost prediction latency, of which 2 cycles
are left (16 against 18), so the trajectory fixes above keep the stage
count. None of the fixes changes the block's schedule.

Measured at 833 ps
^^^^^^^^^^^^^^^^^^

Synthesis at 833 ps (run 25) gives 51,088 cells, 1,116 more than at 909 ps,
and placed timing of +7.4 ps at SS with ideal clocks, within the 5% bound.
No class is short at placement, so the RTL is unchanged. After the tree,
routing and the ECOs, with the flow's own extraction, every class meets:

=================================  ==========  ==========================
Class                              scaled      run 25
=================================  ==========  ==========================
Trajectory row_stage to lane_part  about -55   +32.8 ps
Rotation increments (the worst)    not listed  +23.2 ps
SAD column stage_a, stage_b        about -50   +27.8, +36.1 ps
Rotation integrator                about -26   +41.6 ps
SRAM pin groups                    about +24   +85.4 ps, 0 of 33 under 80
AXI4 inputs                        about -6    +51.6 ps
Clock gate enables                 about +11   +64.3 ps
AXI4 outputs                       about +79   +105.5 ps
Results outputs                    about +63   +92.8 ps
Hold at FF, func and shift         shorter     +7.8 ps
=================================  ==========  ==========================

The rotation increments (rate times row time, into inc_part) were not in
the scaled list, and now hold the block's worst path.
The scaled column assumed that synthesis and layout keep release 2.0's
paths. They do not: synthesis maps each class for the clock that it is
given, and the repairs work to the same target.

Two layout faults had to be mended on the way, neither in the RTL:

- The global route of release 2.0 left 24 tracks of overflow, and at
  833 ps it left 12 gcell edges over capacity, all on M6 at the west edge of
  LB0. The channels between the line buffers were under soft blockages, so
  the line buffer readers were placed west of LB0, and about 300 read nets
  crossed LB0 on M6, the one horizontal layer above a macro. The channel
  blockages now start above the read data pins, M6 keeps 15% of its tracks
  in reserve instead of 25%, and the macro blockages reach one gcell out
  instead of two. Detailed routing starts with no overflow.
- The shift-mode hold ECO padded nets into LB1's write data pins and took
  that group to 77.7 ps, under its 80 ps margin. The SRAM input nets are now
  left out of the shift ECO, where those pins meet hold without it (worst
  +20.5 ps at FF).

Costs
^^^^^

==================================  ================  ==============
Figure                              909 ps (run 23)   833 ps
==================================  ================  ==============
Cycles a block, latency (cycles)    518, 16           526, 16
Synthesized cells                   49,972            51,088
SLVT share                          6.1%              9.1%
Logic power (estimate)              13.54 mW          about 14.8 mW
Power (estimate)                    32.71 mW          about 35.7 mW
==================================  ================  ==============

The bench figures at 833 ps are on the RTL. Memory latency in the bench is a
time, so more core cycles pass while a read is out, and the block takes 8
cycles more. The logic power estimate scales release 2.0's by 909/833, and
the SRAM models charge an access at every clock edge, so their 19.2 mW scale
the same way. Both stay under the goals of 16.27 and 42.0 mW, and the
sign-off run on the workload gives the figures.

Hold-off at 833 ps
^^^^^^^^^^^^^^^^^^

The bench's warp engine lowers res_ready 22 core cycles after a point 24
link words (30 ns) ahead of a marker on the link, and the marker then takes
about 8 core cycles through capture, the FIFO and its synchronizer to the
core's row marker. Its lead at the row marker is therefore about

    lead = 30 ns / period - 14 cycles

which is 16 to 17 cycles at 1.0 GHz, 19 to 20 at 909 ps and 21 to 22 at
833 ps (18.3 ns), as measured at the row marker in bench runs. The lead
grows in time as the period shrinks, so it has no single value in
nanoseconds, and the hold-off must be set for each grade:

    hold-off = largest lead + 2 cycles

One cycle covers a marker that comes a cycle earlier than expected, and one
is the last block record before the hold-off, which is still on res_data in
the hold-off's first cycle. At 833 ps this gives 22 + 2 = 24, so the 24
cycles of release 2.0 stay (20.0 ns at 833 ps), with no cycle to spare. A
period under 833 ps needs a longer hold-off. The top-level bench cannot show
a hold-off one cycle short, so a unit bench of result_arb checks the 24
cycles and fails on 23 (R52).

Before any layout, the backpressure and core_reset runs passed with seeds 1
to 13 at 833 ps on the RTL, and every other run with seeds 1 to 3.

Crossings and synchronizers
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Crossings and the clk_core reset inputs take the shorter period of their
two clocks, 833 ps, in the SDC. A synchronizer's first stage at clk_core has
at least 597.6 ps beyond clock-to-output, setup and uncertainty at SS to
settle in run 25 (u_gyro_wptr_sync, bit 7), 76 ps less than the same path
would have at 909 ps. The kit gives no metastability figures, so MTBF stays unchecked.

Compact derivative
------------------

Release 2.2 is release 2.1's block in a smaller outline, for a chip with less
room: the same RTL (ID version 2), the same 11 SRAMs and function, clk_core at
833 ps and the same interfaces on the same edges, in a die of at most
31,000 um2 at 1.5:1 with the long edges north and south, about 23% under the
base's 40,383 um2. The base stays as released. Both outlines share every
script of the flow and differ only in the floorplan's settings
(``flow/outlines``): outline, macro arrangement, channels, placement density
and pin rule. The first version of this part was written before any compact
layout. Its arrangement failed at global route (run 28) and was replaced by
the one below (run 29); both are described, with the reasons.

Outline
~~~~~~~

A die of 31,000 um2 at 1.5:1 is at most 215.6 x 143.8 um. With the base's
margins of 20 sites and 4 rows, the core is

- 524 rows of 0.27 um, 141.48 um high
- 3,950 sites of 0.054 um, 213.30 um wide (1.508:1)
- die 215.46 x 143.64 um, 30,948.7 um2, 51 um2 under the goal

The core loses 20.79 um of height and 30.13 um of width against the base.
The synthesized netlist at 833 ps takes 8,090.6 um2 of cells and 11,797.6 um2
of macros, so the compact core starts at 65.9% (the base at 50.3%, 52% at RTL
freeze). No outline of 31,000 um2 can start at the requirements' 52%, which
would need a die of about 39,100 um2 (R54). The floorplan check holds the
compact outline to 62 to 70%, four points either way as for the base.

Columns
~~~~~~~

The seven 84 um macros (LB0 to LB2, RW0 to RW3) cannot stand one above
another in 141.48 um, so each takes a column, 7 x 16.72 = 117.04 um. The
base spends the rest of its 243.43 um on the west strip (22.0), four 8 um
channels, the 40 um SAD region and a 32.4 um gap east of LB2, and keeps the
line buffers on the south edge and the windows on the north. Without the
gap that arrangement needs 22.0 + 117.04 + 5 x 8 + 40 = 219.04 um, 5.74 um
more than the compact core.

The first plan kept that arrangement and found the 5.74 um by turning RW0 to
MX, so that it shared LB2's channel, with RW0 and RW1 back to back. Its two
logic bands, 57.48 um high above the line buffers and below the windows,
then touched only at the 9.18 x 26.57 um where the two columns overlap (R56).
In run 28 the placer spread the trajectory unit and the pyramid's readers
into the west strip, far from the rings and the other line buffers, and
their nets crossed the line buffers on M6: 46 tracks of overflow at global
route, 11 after repair, at the macros' edges, at a placement density of
0.60. At 0.75 the overflow fell to 36 and 4, still at the same edges, and
the setup slack after repair was +1.2 ps.

The arrangement used puts all seven tall macros in one row along the north
edge, so that the logic forms one band below them, 56.38 um high and the
full width of the core:

==============================  ==========  ===============================================
Part                            Width (um)  Holds
==============================  ==========  ===============================================
LB0, channel, LB1, channel,     66.16       line buffers in MY, pins east, from the west
LB2                                         core edge, 8 um channels
Gap                             24.26       AXI4 master, clk_core pin below it
RW0, channel, RW1               41.44       in R180, pins east, as base
SAD region                      40.00       the SAD columns; RW1 and RW2 face it
RW2, channel, RW3               41.44       in MX, pins west, as base
Total                           213.30
==============================  ==========  ===============================================

The link needs no west strip here. Its pins stand 20 to 45 um above the
south edge, in the band, with the capture column at 2.2 um as in the base.
LB0 therefore stands at the west edge of the core, and the 22 um of the
base's strip become the gap east of LB2, which joins the band to the north
edge under the AXI4 pins. The gap stays wider than three channels, so the
floorplan check does not count it as one.

Height and channels
~~~~~~~~~~~~~~~~~~~

The windows keep their flip (R180 and MX), with the clock and address corner
at the south, facing the band. The line buffers stand in MY, unflipped, so
their read data (the lower 37 um of the macro) open into the band. The
pyramid reads all three line buffers into one multiplexer and two 128-bit
holding registers, so in the base's south row and in run 28 two of the three
read buses crossed a line buffer on M6. Below a north row they only fall
into the band. The clock and address corner then stands at the north edge,
84 um from the band. The line buffers' clock gates move there and are fed
from the nearest leaf of the tree, and the SRAM group checks carry the
difference.

The row stands 1.08 um below the core's north edge. The AXI4 pins over RW0
and RW1 jog along that strip to the gap and the SAD region, and without it
the margin above the macros overflowed by one track at RW0's and RW1's west
edges (run 29).

The channels between the line buffers are under a soft blockage for their
whole height, since their readers stand in the band below. The band under
each channel mouth takes every pin net of the macro beside it, and the
global route overflowed there by one track. A partial blockage of 50%, 6 um
deep below each mouth, cured it. The window and current block channels are
the base's.

RG0 and RG1 stand on the south edge at the band's west end (RG0 at 22 um
from the west core edge, RG1 8 um east of it, both R0 with the base's escape
strip west of RG0). Under RW0 and RW1, as in the base, they took 62% of the
band's height across 33 um, and the band's east-west traffic overflowed over
them. Facing them east moved the overflow to RG0's other edge. At the west
end they stand in the path of the link alone. CB0 and CB1 stand under RW2
and RW3 as in the base, 14.4 um below the windows, where the results pins
enter on the east edge.

Density
~~~~~~~

The cells fill 61% of the free area at placement (the base: 38%), so the
base's target density of 0.60 was raised by the placer to a uniform 0.62,
and every unit spread over the whole core. The compact outline asks for
0.75. With the partial blockages counted, the placer raises it again to
0.81, the least it can reach.

The SAD region is 40 x 141.48 um (5,659 um2). In the first north-row layout
it was 65.4% full at placement, over the plan's limit of 60%, because the
band runs through its south part. A partial blockage of 55% over the region
holds it down: 43.0% in run 29. M7 is unchanged: every third track stays
free and the rest carry the same one-track straps.

Pins
~~~~

Every interface keeps its base edge and the base order along it, pin by
pin. The pins are found by query, by port name, into groups, and each group
is placed by one rule: it keeps its base places where they lie inside its
span, and is otherwise moved as a whole to the middle of the span, by a
multiple of the 48 nm track pitch. The spans are found from the macros'
places:

=======  =====================================  ==========================================  =========
Edge     Group                                  Span                                        Moved
=======  =====================================  ==========================================  =========
West     link_lane0, fwd_clk, link_lane1        the west edge                               0
South    scan_in, test_mode, scan_out,          west of the first macro on the south edge   0
         scan_en, fwd_rst_n
South    core_rst_n, clk_core                   between LB2 and RW0                         -16.42 um
South    AHB-Lite, hclk, hrst_n, irq            between RG1 and CB0                         -56.98 um
North    AXI4                                   the north edge                              0
East     res_valid, res_ready, res_data         between CB1 and RW3                         -21.02 um
=======  =====================================  ==========================================  =========

On the base outline the rule leaves every pin where release 1.2 put it; the
base keeps its table all the same. clk_core enters at 82.04 um, 38% of the
core width. A check compares the order of each edge of the compact DEF and
LEF with the base table.

Clock trees
~~~~~~~~~~~

clk_core enters below the gap, and its trunk runs north into the band. The
band is as wide as the core, so the farthest sinks stand about 150 um from
the pin, as in the base, and insertion was not expected to fall (R57). The
line buffers' clock pins are 84 um above the band. Run 29 measured 331.4 ps
of insertion and 64.3 ps of skew at SS (base 331 and 42). The link pins,
the capture column at 2.2 um and the fwd_clk spine are the base's, and the
lanes' spreads stay far under 15 and 25 ps (0.66 and 4.82 ps at SS at
worst).

Power grid
~~~~~~~~~~

The grid is the base's: rails, M5 and M6 straps at 5.4 um, M7 straps one
track wide every 56 reserved pitches on a kept track, fed at the M7 pins.
The pins keep the base's 10.752 um pitch, and the sign-off analysis holds
each pin at the supply over its whole length, so the shorter straps change
nothing.

The worst drop does not follow the mean current density. The logic's
density rises by the ratio of the free areas, 27,704 / 18,380 = 1.51, but
the macros draw 19.17 of the 33.5 mW in both outlines, and the bulk of the
drop rises by about 1.3. The worst place is a strong clock buffer on a rail
that starts at a macro's halo. The M5 strap on the macro's side stops at
the halo, so a single via stack from M2 to M5 feeds that end of the rail.
For a buffer drawing I at a distance d along the rail from that stack, the
drop is about::

    0.7 mV + I x (27.9 ohm/um x d + 20.2 ohm)

The terms are the M1 and M2 rails in parallel, the stack's cuts, and the
rest of the grid at the stack. The base's clkbuf_2_1__f_clk_core (35.7 uA,
3.5 to 3.7 um) gives 4.9 to 5.1 mV against 5.08 mV measured, and the
compact outline's clkbuf_0__015188_ (25.3 uA, 2.6 um) gives 3.0 mV against
3.02 mV. Which buffer lands on such a rail is decided by placement, not by
the outline. A dead end is at most one M5 pitch long and the strongest
buffers draw up to 40 uA, so the drop is bounded by 7.5 mV (1.1%) on either
outline, under the 3% limit (R60, run 35).

Spare cells
~~~~~~~~~~~

The spare rule follows the placed flops, not the outline: tiles of 27 um,
one group for every 300 flops in a tile of 20 or more, every flop within
36 um of a group. In the north-row layouts a few pyramid flops stood at the
top of a line buffer channel, beside the address pins, 50 um from any group.
A tile whose flops lie beyond reach of every group now gets a group of its
own at their centroid. The base has no such tile, so its spares are
unchanged; the compact layout has 60 groups (1,260 cells).

Checks
~~~~~~

Each outline is judged at placement and global route before detailed
routing: placed timing at SS with scan, clock gates, OCV and uncertainty
within about 5% of 833 ps, the SAD density, the congestion map and the
router's own overflow figure. The global route stage reads the router's
final congestion report after each route and fails when the repaired route
has overflow or a report is missing or unread. If three well-founded
floorplans had missed 31,000 um2 at 833 ps, the smallest outline that closes
would have been released with the goal pending.

Power recovery
--------------

Release 2.3 keeps release 2.2's function, period, memories, outlines and pins,
and brings the logic power (power_mw less macro_power_mw, TT, on the workload)
to at most 13.0 mW on both outlines. Release 2.2 signed off at 14.27 mW on the
base and 14.41 mW on the compact outline, so we need 1.27 and 1.41 mW. Every
other limit stays, among them clk_core and hclk skew under 80 ps (64 ps on the
compact outline), insertion under 350 ps (331 ps there) and SLVT under 35%.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run 34 splits the signed-off figures by group, unit and clock level. On the
base:

- The clock group (6.21 mW) is 1.24 mW of tree above the gates at full rate,
  1.72 mW of clock gates with the charge of their CLK pins, 1.35 mW of
  buffers below the gates and 0.86 mW of clock wire, with the rest in the
  registers' clock pin charge.
- The sequential group (6.19 mW) is mostly the registers' clock pins. Their
  internal energy alone is 5.13 mW, and 2.30 mW of it comes from the 1,651
  clk_core registers that take every edge, as much as from all 11,443 gated
  ones. Another 0.55 mW comes from the fwd_clk and hclk registers that take
  every edge of their clocks.
- The combinational group (1.87 mW) is mostly the matcher's adders and muxes
  (1.38 mW).
- Logic leakage is 0.09 mW. The 1.51 mW of leakage in the sign-off's figure
  is almost all the SRAM models'.

The compact outline differs by 0.14 mW, most of it in the pyramid's buffers
below its gates.

Measures
~~~~~~~~

We use the Liberty figures of "Gate break-even" and scale them to 1.2 GHz,
where 1 fJ a cycle is 1.2 uW. A register whose clock is gated at load
fraction f saves 1.444 (1 - f) fJ a cycle at its clock's rate, and its gate
costs 1.411 + 1.040 f fJ a cycle at the rate of the gate's own clock. The
load fraction is the enable's probability in the workload activity where
one signal gives it (0.090 for the beat register, 0.110 for the feed word,
0.044 for each link FIFO entry), and otherwise twice the register's Q toggles
a cycle, a lower bound, since random data changes half its bits on a load.

**Registers that take every edge.** Run 34 ranks the registers by clock rate
times the share of edges on which they hold. Seventeen groups of 1,711 bits
hold on more than 95% of their edges. Synthesis already gates any enable of
four bits or more, but it keeps the multiplexer for an enable on a path with
a timing exception. The enables of these groups contain stop, rq_ready,
wready, rec_ready, blk_ready or send, which all carry the core or AHB reset
request from its pin, and that input has a maximum delay exception. Others
have no enable at all, since they load every cycle (the returned beat, the
feed's SRAM word, the trajectory unit's multiplier stages), or are an array
written at a run-time index (the link FIFO). The RTL change is limited to
enables and clock gates:

- where a wider load condition reads the same while its data matters, the
  load condition is widened and the reset term dropped, and synthesis
  infers the gate
- where the exact condition matters, a gate of the RTL's clock_gate wrapper
  is opened by flops only, and the exact condition stays on the registers'
  multiplexers, as in the AXI4 write buffer
- the link FIFO gets one gate an entry, with the entries kept as one packed
  bus under the name that its crossing entry lists

=======================================================  =====  ======  =======
Registers                                                Bits   Rate    Saving
                                                                        (uW)
=======================================================  =====  ======  =======
fetch beat (beat_data and tags)                          135    1.000   213
feed SRAM word and its tags                              134    1.000   207
matcher record (rec_data)                                64     1.000   111
arbiter port register (res_data, res_row)                65     1.000   113
trajectory held and record entries                       128    0.735   164
configuration snapshot (hclk)                            134    0.334   78
AXI4 burst, AW and AR registers                          156    1.000   271
fetch request register                                   51     1.000   89
prediction table slot and offered entry                  172    0.735   220
trajectory multiplier stages (lane, inc, proj)           336    0.735   428
link FIFO entries (fwd_clk)                              336    0.667   372
all                                                      1,711          2,266
=======================================================  =====  ======  =======

Rate is the clock edges a clk_core cycle before the change. Run 34 gives
1.16 fJ a cycle of internal energy for these flops rather than 1.21 fJ,
which takes the sum to 2.19 mW. Synthesis adds 130 gates, 25 of them
explicit. At their clocks' rates and loads near zero they cost about 1.7 uW
each at full rate, 0.2 mW together, and the buffers below them about
1.2 uW a gate, 0.16 mW (R62). The derived net saving is 1.83 mW, so we
expect 12.44 mW on the base and 12.58 mW on the compact outline. The trees above the gates lose 1,011
sinks that take every edge (1,531 to 990 on clk_core, 409 to 73 on fwd_clk
and 371 to 237 on hclk at synthesis), which the derivation does not count.

The arbiter's port register had bank gates before, opened by port_free,
which is high whenever res_ready is. They now open only while a record is
offered (R68).

Costs. Synthesis area falls by 38 um2 (gates replace hold multiplexers), and
the cell count by 700. Every new enable comes from flops, except two. The
beat gate's rd_valid and the link FIFO gates' fwd_rst carry a reset request
from its pin, on the maximum delay exception of that reset (R67). A gate's
clock arrives one or two buffer stages before its registers, so each new
enable path is shorter by that much. The new gated nets (44 to 336 bits) get
trees of their own below the gates, which the tree builder balances as it
does the bank gates, so skew is judged on the compact outline after the
tree. The scan chains join newly gated flops to ungated ones, so a few hold
cells may be needed (R69). beat_slot and beat_target launch the current-block
macros' address and stay held to the 80 ps SRAM margin (R64).

Left ungated, since the goal is met without them, and recorded as the next
candidates (R71):

- u_axi_master.r_data_in (128 bits, about 0.21 mW), whose only enable is
  the rvalid pin. A gate there would take the AXI4 input budget, 353 ps of
  the period, for the gate's own clock.
- u_matcher_fetch.context_word (128 bits) and u_axi_master.tags (64 bits),
  arrays written at a run-time index, which would need a gate an entry.
- the AHB base registers and focal on hclk (about 0.05 mW), whose enables
  carry the AHB reset request.

**Leakage by threshold swap.** Logic leakage at TT is 0.09 mW, so even
removing all of it would save 0.09 mW. Not taken.

**Tree above the gates.** The 300 buffers above the gates (313 on the
compact outline) run at full rate, and 76 of them are BUFx12f, whose 2.44 fF
input is nearly three times a BUFx8's. A smaller buffer list or larger
clusters would trade insertion and skew, and the compact outline has 19 ps
of insertion and 16 ps of skew left. The measure above removes 1,011 of the
2,311 sinks that take every edge, which shrinks this tree on its own. Not taken.

**Grouping of the bank gates.** 885 BUFx16f (395 on the compact outline)
stand below bank gates as the roots of their small trees, 0.47 mW on the
base. Removing such buffers cost 26 ps of skew in release 1.1 (trial a3b),
more than the compact outline has left. Kept in reserve, not taken. No
fallback without a skew cost is known (R63).

**Spare flops.** The 120 spare flops are sinks of the clk_core tree and
take every edge, 0.17 mW. Hanging them on gated nets would make an ECO that
uses one move its clock as well, which the spare plan avoided (trial s7).
Not taken.

**Data that toggles unused.** The SAD columns' registers stand behind the
column gate (31% of edges), so an idle column's adders see held inputs and
draw nothing. What they draw is in the active cycles. Not taken.

Order and judgement
~~~~~~~~~~~~~~~~~~~

The RTL measure goes first, with the locked bench, equivalence, mutants and
coverage run again. Each outline is then laid out from synthesis, and the
power is judged with ``make power-breakdown`` on the routed layout with the
sign-off's own typical parasitics and a new workload activity, since the
change of netlist changes the activity by design. The sign-off's power check
at TT confirms it. If an outline misses 13.0 mW, the reserve measure (bank
gate root buffers) is weighed next on the placed and clock-tree databases.

Measured
~~~~~~~~

The first layouts (run 36) came to 12.00 mW on the base and 11.80 mW on the
compact outline, and the signed-off ones (run 37) to 11.91 and 11.936 mW. The
saving beat the derived 1.83 mW by 0.4 to 0.8 mW, because the trees above
and below the gates shrank with 1,011 fewer sinks on every edge. Two costs
showed only in layout:

- The gated FIFO entries moved fwd_clk's mean arrival at SS from 87 to
  136 ps, and the port registers must stay within 62.5 ps of it. Four
  buffers ahead of the capture spine restore that (see Clock trees).
- The shift hold ECO buffered a shared net in front of LB1's write data for
  another branch, which took that SRAM group to +57 ps. The ECO now holds the
  buffer chains in front of the SRAM inputs.

4K derivative
-------------

Release 3.0 adds a third configuration of the block for a 4K camera. It is
the base RTL built with the define ``BAYONNE_4K``, which takes rows of up to
3,840 pixels and holds its three line buffers in fakeram_256x64 macros
(16.72 x 42.0 um) in place of fakeram_256x128. The windows, current blocks
and rings stay, so the block keeps 11 SRAMs, its clocks, modes, ports and
port budgets, clk_core at 833 ps and a logic power of at most 13.0 mW. The
die must be at most 28,000 um2 at 1.5:1, with the long edges north and
south. The level is ``bayonne_me_4k``, built with ``make OUTLINE=4k`` into
its own folder, with its own views in ``views/4k`` and its own sign-off
configuration. It shares every flow script with the other two outlines and
differs only in its settings (``flow/outlines/4k.tcl``).

Line buffers
~~~~~~~~~~~~

The base stages a row in three 256x128 buffers. LB0 and LB1 hold the even
full-resolution row at 16 pixels an entry, alternate entries in each macro,
and later the odd half row. LB2 holds the even half row and then the quarter
row, one 128-bit beat an entry. A 3,840-pixel row needs 240 full-resolution
entries, 120 half beats and 60 quarter beats, so half of each buffer is
enough, and the 4K configuration keeps every entry number of the base.

- LB0 and LB1 hold the low and the high 64 bits of an entry at the same
  address and are always accessed together. The pair is one 256x128 buffer
  with one port, where the base had two ports for alternate entries.
- LB2 holds beat e as two words, the low word at 2e and the high word at
  2e+1. The pipeline reads the even half row above one word every 8 pairs
  instead of one beat every 16, and a staged half or quarter beat is written
  as two words in two cycles. Its progress count, which releases it to the
  writer, moves on the second word.
- The writer still asks for one 128-bit beat and gets it in the cycle after
  its grant. For LB2 the pyramid reads the low word first and holds it, and
  grants with the read of the high word, so the writer and its overwrite
  checks are unchanged.

We count port use in a window of 16 pixel pairs at the peak input rate of
one pair a cycle:

=================  ===============================  ===============================
Buffer             Base                             4K
=================  ===============================  ===============================
LB0, LB1           2 pipeline accesses, 1 staged    the same 3 on one port, 13 of
                   half beat, spread over two       16 cycles left for the writer
                   ports
LB2, rows 4z+1     1 staged half beat               2 words
LB2, rows 4z+3     1 pipeline read, half a          2 pipeline reads, 1 quarter
                   quarter beat                     word, 13 of 16 cycles left
=================  ===============================  ===============================

Pipeline reads take a fixed cycle and are never delayed. A staged write
waits at most two cycles behind them, well inside the 16 cycles before the
next beat is staged. The writer reads LB2 at one beat in three cycles (low
word, high word with the grant, data), against one in two in the base, and
LB0 and LB1 at one beat in two as before. That is at least 5.3 bytes a cycle,
against an average of 0.63 bytes a cycle that the pyramid writes at the peak
input rate (a quarter byte for each input pixel at half resolution and a
sixteenth at quarter resolution, two pixels a cycle), so the writer keeps up
and the W-channel stall budget of the specification is that of the base.

The matcher reads its windows and current blocks from system memory, not
from the line buffers, so the search's cycles are untouched. The workload
takes 526 cycles a block on the 4K RTL as on the base, and a prediction 16
cycles.

Two costs come with the narrower macros:

- Macro accesses. Over four rows of width W the base makes 7W/16 line
  buffer accesses. The 4K configuration makes 14W/16, because LB0 and LB1
  are always enabled together and each LB2 beat takes two words. Per pixel
  that is twice the base, and at its widest row of 3,840 pixels the same
  count per row as the base at 7,680. The sign-off takes each macro at the
  1.5 mW that the limits assume, so this shows in no figure, and the
  macros' share of power and IR drop stays an estimate on the kit's
  abstract model.
- Write channel occupancy. A 16-beat burst from LB2 holds the write buffer's
  input for at least 48 cycles instead of at least 32, so a prediction table
  write that arrives behind it waits 16 cycles longer. No port rule changes,
  and the table write keeps its place behind the burst.

Outline
~~~~~~~

At 833 ps the 4K netlist has 49,754 cells, 7,981.3 um2 as the floorplan
counts them, and its macros take 4 x 1,404.5 + 5 x 702.2 + 2 x 280.9 =
9,690.9 um2, 2,107 um2 less than the compact outline's. At the 52% that the
requirements give for the starting utilization, the core would need
17,672 / 0.52 = 33,985 um2 and the die about 35,000 um2, far over the goal,
so the 4K outline departs from 52% as the compact one does (R54).

The height is set by the column of RW2, which stands over CB0 (see Columns):
84 um of window, an 8 um channel and 42 um of current block make 134.0 um.
No pin stands over that column or over LB0 and LB1 (see Pins), so their
strip needs no tracks for pin escapes. With the base's margins of 20 sites
and 4 rows, the die is held to 1.5:1:

- 498 rows of 0.27 um, 134.46 um high, which leave one row above the column
- 3,755 sites of 0.054 um, 202.77 um wide
- die 204.93 x 136.62 um, 27,997.5 um2 at 1.500:1, 2.5 um2 under the goal

The core is then 1.508:1. A die of 1.5:1 on 499 rows would take 28,108 um2,
and the 8 um channel between RW2 and CB0 cannot give up the 0.08 um that a
two-row strip would need, because the floorplan check holds every pair of
macros to 8 um. Runs 39 and 40 used 499 rows and 3,742 sites, a die of
204.228 x 136.890 um at 1.492:1 (R83).

The 4K netlist then starts at 64.8% (the compact outline at 65.9%). The
floorplan check holds the 4K outline to 61 to 69%, four points either way,
as for the other two.

Columns
~~~~~~~

The three 42 um line buffers can stand two to a column, and the data flow
decides where. The pyramid is the only reader and writer of the line
buffers, its pixels come from the link FIFO at the west edge, and what it
writes leaves through the AXI4 master, whose write pins lie on the north
edge east of the line buffers. The line buffers therefore take the
north-west corner, as on the compact outline, with their pins facing east
into the pyramid and the AXI4 master. LB0 and LB1 share a column, since
they are accessed at one address, and LB2 stands alone in the west column, because a second macro
under it would cover the link pins (21.2 to 44.9 um above the south edge)
and the capture column at 2.2 um. The windows keep the compact's north row
either side of the SAD region:

==============================  ==========  ===============================================
Part                            Width (um)  Holds
==============================  ==========  ===============================================
LB2, channel, LB0 over LB1      41.44       line buffers in MY, pins east, from the west
                                            core edge
Gap                             38.45       pyramid and AXI4 master, clk_core pin below
RW0, channel, RW1               41.44       in R180, pins east, as base
SAD region                      40.00       the SAD columns; CB1 at its south end
RW2, channel, RW3               41.44       in MX, pins west; CB0 under RW2
Total                           202.77
==============================  ==========  ===============================================

The gap stays wider than three channels, so the floorplan check does not
count it as one.

Each current block is as tall as a line buffer, and under a window it leaves
at most 8.7 um to the window above it. The results group needs 12.1 um of
the east edge and the AHB-Lite group 37.9 um of the south edge, so the
current blocks cannot stand under RW3, and under RW0 and RW1 they would cut
the south band in two between the rings, the trajectory unit and the AHB
pins (run 39). CB0 stands under RW2 in R0 and CB1 in MY one channel inside
the SAD region, so the two face each other across 15.3 um at the region's
south end, below the SAD columns that read them. The band below RW0 and RW1
stays open from the west edge to CB1, and the east edge below RW3 is free
for the results pins.

RG0 and RG1 stand on the south edge under LB1, 24.72 um from the west core
edge, in R0 with the base's escape strip west of RG0. That is the band's
west end, as on the compact outline, between the AHB pins and the trajectory
unit, which reads them, and in the path of the link alone.

Height and channels
~~~~~~~~~~~~~~~~~~~

The strip above the north row is 1.08 um (4 rows) over RW0, RW1, RW3 and
LB2, as on the compact outline, where the AXI4 pins jog along it and their
port buffers stand. 41 of the pins stand over RW0 (95 on the compact
outline). The two columns that hold two macros (LB0 over LB1, RW2 over CB0)
have a strip of 0.27 um (1 row) and no pin above them. In run 39 a strip of
0.54 um under 163 pins overflowed. Under LB1 the rings keep 8.5 um to it.

The channel between LB2 and LB0 is under a soft blockage over their common
height, and the band under its mouth is held to half the density, as on the
compact outline. The channel between LB0 and LB1 faces no pins and is left
open. The window channels are the base's, and the 15.3 um between the
current blocks is under a soft blockage like a channel.

Density
~~~~~~~

The target density is the compact's 0.75, which the placer raises to 0.76
for the free area. The SAD region is 40 x 134.46 um and keeps the compact's
partial blockage of 55%. CB1 and the blocked channel between the current
blocks take 1,344 um2 of it, so 4,034 um2 can hold cells. The floorplan
check takes the SAD region's density over that area and holds it to 60%.
Run 41 placed 39.4% there (R84). M7 is unchanged: every third track stays
free and the rest carry the same one-track straps.

Pins
~~~~

Every interface keeps its base edge and the base order along it, placed by
the group rule of the compact outline. The spans follow the current blocks:

=======  =====================================  ==========================================  =========
Edge     Group                                  Span                                        Moved
=======  =====================================  ==========================================  =========
West     link_lane0, fwd_clk, link_lane1        the west edge                               0
South    scan_in, test_mode, scan_out,          west of the first macro on the south edge   0
         scan_en, fwd_rst_n                     (RG0)
South    core_rst_n, clk_core                   between RG1 and RW0                         -30.00 um
South    AHB-Lite, hclk, hrst_n, irq            between RW0 and CB1                         -61.63 um
North    AXI4                                   between LB0 and RW2                         -20.35 um
East     res_valid, res_ready, res_data         below RW3                                   -46.08 um
=======  =====================================  ==========================================  =========

The clock and AHB spans meet at RW0's west edge, so that the clock root
enters at the foot of the gap and the AHB pins and their logic stand in the
band below RW0 and RW1. clk_core then enters at 68.46 um, 33% of the core
width, and the floorplan check holds the 4K pin to 25 to 35% (the other
outlines to 35 to 45%).

At its base places the AXI4 group (73.7 to 171.9 um) put the handshake
inputs over RW0 and 85 read data pins over RW2 (R82). In run 40 the path
from axi_wready to the write buffer's out pointer in the gap had 53 um of
wire and +9.9 ps at SS, the smallest port margin. The group's span now runs
from the east edge of LB0 and LB1 to the west edge of RW2, and the group
rule centres it there, 20.35 um west of its base places (53.3 to 151.5 um).
The write data pins then stand over the write buffer (53.3 to 70.8 um,
against a median of 60 um for its cells in run 40), the handshake inputs at
68.8 to 73.1 um beside the out pointer, and the read data over RW0, RW1 and
the SAD region, where the matcher's feed and fetch logic stands. Run 41
measured +22.7 ps on the axi_wready path.

Power grid
~~~~~~~~~~

The grid is the base's: rails, M5 and M6 straps at 5.4 um, M7 straps one
track wide every 56 reserved pitches on a kept track, fed at the M7 pins,
and M5 straps over each macro. The static drop has not been analysed on a
4K layout, so we estimate it from the compact outline (run 35). The macros
draw the same assumed 1.5 mW each, and the logic's current density rises by
the ratio of the free areas, 18,380 / 17,574 = 1.05. The compact's worst
drop at sign-off was 2.7 mV, and its worst place, a strong clock buffer at
the dead end of a rail beside a macro halo, depends on placement rather
than on the outline. We therefore estimate the 4K's worst drop at about
2.7 x 1.05 = 2.8 mV, within the 7.5 mV (1.1%) that the dead-end model above
gives for the strongest buffers, under the 3% limit. Both figures are
estimates, since the SRAM power is assumed.

Clock trees
~~~~~~~~~~~

The trees are built as on the other outlines. clk_core enters below the gap
and its trunk runs north into the band. The root stands at 33% of the width
(38% on the compact outline), so the farthest sinks are no nearer than on
the compact outline although the core is narrower. Measured with the SRAM
clock pins counted:

==================================  ===============  ===============
Figure                              Run 40           Run 41
==================================  ===============  ===============
clk_core insertion, skew at SS      306.1, 35.7 ps   322.9, 40.9 ps
clk_core insertion, skew at FF      185.1, 32.4 ps   188.1, 29.4 ps
hclk insertion, skew at SS          177.5, 23.3 ps   166.9, 14.7 ps
fwd_clk insertion at SS / FF        151.0 / 82.1 ps  155.2 / 88.7 ps
lane clock spread at SS, worst      0.67 ps          0.66 ps
pin-to-D spread at SS / FF, worst   4.76 / 0.99 ps   4.53 / 0.86 ps
==================================  ===============  ===============

The limits are 350 ps of insertion, 80 ps of skew, and 15 and 25 ps for the
lanes' spreads.

The number of BUFx2 stages ahead of the fwd_clk spine buffer is now derived
on each layout, since the four of release 2.3 were fitted to the base and
the compact outline. Once the trees stand, the flow measures fwd_clk's mean
arrival at its registers and the capture flops' arrival at SS on placed
wires, and adds or removes stages until the capture flops lie within 15 ps
of the mean, about half a stage either way, well inside sign-off's 62.5 ps.
It reports both arrivals before and after. On the base it keeps four stages
(capture flops 2.8 ps before the mean). On the compact outline it would take
three, because its capture flops arrive 23.8 ps after the mean with four;
the compact outline fixes four, so that its released layout is rebuilt
unchanged, and its sign-off passed with the flops 23.3 ps late. On the 4K
outline run 40 found the capture flops 23.5 ps late with four stages and
settled on three. In run 41 four stages put them 2.1 ps after the mean, so
it kept four.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The spare rule and the scan chains are those of the other outlines: tiles
of 27 um, one group for every 300 flops in a tile of 20 or more, every flop
within 36 um of a group, and eight chains stitched by place, chain 0 on
fwd_clk, chain 1 on hclk and chains 2 to 7 sharing the clk_core flops. Run
41 placed 53 groups (1,113 cells) with the farthest flop 29.0 um from a group
(run 40: 51 groups, 1,071 cells, 35.1 um), and chains of 407, 614 and
6 x 2,162 flops.

Checks
~~~~~~

The 4K outline is judged at placement and global route before detailed
routing, as the compact one was: placed timing at SS, the SAD region's
density, the congestion map and the router's overflow, which must be zero
after repair. The floorplan check holds it to its own die, the 61 to 69%
band, the strips, the line buffers in MY, the channel blockages and the
clock pin band, with a bad case in ``tests/cases``. CI takes the 4K outline
through placement with the floorplan check, the early sign-off and
equivalence, beside the other two.

Matcher throughput
------------------

A SAD column computes one 8x8 candidate (64 pixels) a cycle. For each block
the matcher searches +/-8 at quarter resolution, 17 x 17 = 289 candidates of
8x8, and then +/-2 at half resolution around twice the best quarter vector, 25
candidates of 16x16 at four column cycles each. The reach is +/-18
half-resolution pixels, and a block takes 289 + 25 x 4 = 389 column cycles.
With the loading of the reference bands this is about 420/N + 15 cycles a
block, 225 at N = 2. In practice the band steps, the pass-through rows and the
window reads add to this: the bench measures 518 cycles a block at N = 1 and
383 at N = 2. We build N = 1, which comes nearest the planned cell count and
leaves about half of the 1,000-cycle goal unused.

8K30 at half resolution is 3,840 x 2,160 pixels, 240 x 135 = 32,400 blocks a
frame and 972,000 blocks/s, which allows 1,028 cycles a block at 1.0 GHz.
4K120 is 120 x 68 = 8,160 blocks a frame, with a partial last block row, and
979,200 blocks/s, which allows 1,021 cycles. Our goal is 1,000 cycles a block,
which the workload run reports as ``FIGURE block_cycles``.

Read traffic
~~~~~~~~~~~~

The matcher fetches strips of four blocks, one burst for each window row:

- the quarter-resolution window, 24 rows of 48 bytes (1,152 bytes)
- the whole half-resolution area of the +/-18 reach, 52 rows of 100 bytes
  (5,200 bytes), so that the refinement does not wait for memory
- the current blocks, 16 half rows of 64 bytes and 8 quarter rows of 32 bytes
  (1,280 bytes)

The window takes 6.4 KB of an 8 KB RW buffer, and the current blocks 1.3 KB of
a 2 KB CB buffer. A strip is 24 + 52 + 24 = 100 bursts, 25 a block, and 477 to
592 beats depending on alignment, 120 to 148 a block.

With 16 reads in flight and a mean read latency L, a block's 25 bursts take 25
x L / 16. At L = 250 ns that is 391 ns a block. The next strip's fetch
overlaps this strip's search, so we expect about 400 cycles a block, under the
goal by a factor of 2.5. The goal would be lost above 1,000 x 16 / 25 =
640 ns. The bench's memory model uses 250 ns, which is the latency we ask of
the interconnect. At the goal rate the R channel is busy at most 148 cycles in
1,000.

Write buffer
~~~~~~~~~~~~

The link brings at most 800 M x 2 = 1.6 pixels/ns and cannot be stalled. On
every fourth full-resolution row the pyramid writes half-resolution pixels at
0.8 bytes/ns and quarter-resolution pixels at 0.4 bytes/ns, a peak of 1.2
bytes/ns. The 16-beat write buffer holds 256 bytes, so it covers 256 / 1.2 =
213 ns of stall on the write channel, which we state as 210 ns. The 16-word
link FIFO adds 20 ns at the link rate and is kept as margin. A longer stall
aborts the frame.

Prediction latency
------------------

The prediction of a row must reach res_data within 18 clk_core cycles of its
ROW_START leaving the FIFO, with res_ready high. The bracket of row r+1 is
settled while row r streams, and a span's reciprocal is computed when its
upper sample is prefetched, so nothing waits on a divider at the marker.
Row 0 has no row before it, so its bracket is settled by a search of the
rings when the frame header is taken, in the 64 IDLE words that follow the
header, rather than by projecting the frame timestamp across blanking.

======  ============================================================
Cycle   Step
======  ============================================================
0       ROW_START leaves the FIFO
1       row time t(r) and the settled bracket selected
2, 3    interpolation fraction, dt times the span reciprocal
4, 5    gyro rates (3 axes) and OIS shifts (2 axes) interpolated
6, 7    rotation increments, rate times row time
8       integrator, 32-bit add and saturate
9, 10   projection by FOCAL
11      OIS shift subtracted
12      row record registered in result_arb
13      record on res_data
======  ============================================================

result_arb offers its last block record 24 cycles before each expected row
marker and the next only after that row's record has been accepted. It
counts the markers whose records are neither accepted nor dropped for
ROW_LOST (three bits), so a hold over several markers releases no block
record until the last of their records has gone. A warp
engine that holds res_ready low around a marker must find the row record
next. The bench's warp engine lowers res_ready 19 to 20 cycles ahead of the
marker at 909 ps and 21 to 22 at 833 ps, so the 16 cycles of release 1.2
were too few (run 23). The hold-off is the largest lead plus 2 cycles, one
for a marker that comes a cycle early and one for the block record that
still stands on res_data in the hold-off's first cycle ("1.2 GHz grade").
The shortest row (WIDTH 64) lasts 40 ns, so two rows of a frame do not share
the pipeline. Only a frame that restarts right behind a row marker brings two
markers closer, and a marker waits while an earlier row is in cycles 1 to 8,
whose context and snapshot it would replace. The frame step (F of the ended
frame) uses the same registers, so a row marker in its first two cycles waits
for it, up to 2 cycles, and row 0 clears the integrator after the step's
projection has read F. A marker also waits while a ring searches for the
header's time: the search halves the held samples, three cycles a probe and
eight probes for a full ring, about 30 cycles in all, and ends with lo
loaded from its own probe reads. A row 0 sent with fewer IDLE words than the
format asks therefore takes, for each ring, the sample that the search found,
flagged, since the bracket's upper sample and its reciprocal are not ready
yet; it never takes a sample of the last frame's bracket or zeros. The unit's
output register and held entry keep two row records in order while res_ready
is low, and a third is dropped and raises ROW_LOST.

A sample needs about 30 core cycles from the end of its W1 write to a settled
bracket. The ring write and its pointer take about 5 on hclk, the pointer
synchronizer 3, the prefetch read 2 and the reciprocal 16, and selection the
rest. The specification's 40 cycles keep ten in hand. After a frame header the
link format gives at least 64 IDLE words, 80 ns, for the header's correction.

Pixel link at the pins
----------------------

Each lane's data is valid at the pins from 350 ps before to 300 ps after the
rising edge of fwd_clk at its pin. The SDC states this as an input delay of
900 ps maximum and 300 ps minimum against the fwd_clk pin. Let the clock reach
a capture flop L_c after the pin edge and its data reach D L_d after the pin.
With the SS scan flop's setup and hold under 45 and 30 ps:

- setup needs L_c - L_d >= 45 + 37.5 - 350 = -267 ps
- hold needs L_c - L_d <= 300 - 30 - 8 = 262 ps

The pin-to-D path is a port buffer and a few um of wire, about 30 ps at SS.
Hold therefore binds the clock. With the 5% derate, fwd_clk must reach the
capture flops within (262 + 0.95 x 30) / 1.05 = 275 ps at SS. At the 150 ps
target L_c - L_d is about 120 ps, which leaves about 135 ps of hold margin and
385 ps of setup margin.

Within each lane the fwd_clk arrival at its 11 flops may spread by at most
15 ps, and the pin-to-D delay by at most 25 ps, at SS and FF after routing.
Two bits of a lane can thus differ by 40 ps in L_c - L_d, which both margins
cover. Both spreads are reported for each lane at both corners.

Timing budgets
--------------

SLVT cells may make up at most 35% of the cells. The paths that need them are
the SAD adder trees, the integrator and the projection. At N = 2 the two SAD
columns are 15,000 of about 48,000 cells, 31%, so even all of them would fit.
At N = 3 they are 40%, and only part of them can be SLVT.

The SRAM views are typical only, and the kit's cells are about 1.45 times
slower at SS than at TT. The macro's 218 ps read access would be about 1.45 x
218 = 316 ps at SS, against 1.1 x 218 = 240 ps with sign-off's 10% derate,
76 ps apart. SRAM read and write paths therefore keep 80 ps of slack at SS
beyond sign-off. Their slacks, and all figures that rest on these views, are
estimates.

Hold repair adds the most cells. The 1,402 SRAM inputs take three to five hold
buffers each, 4,200 to 7,000 cells, and the trees and other repair add about
1,500. With N = 2 that takes 43,000 cells to between 48,700 and 51,500. We set
N from the placed count after hold repair in the first trial, to come nearest
48,000. At N = 1 the estimate of 435 cycles a block still meets the goal.