Bayonne-ME verification plan
============================

We verify Bayonne-ME against its interface specification with a reference
model and a self-checking testbench that sees only the block's ports. The
sign-off command judges the bench, the netlists and the layout. A few scripts
of the project measure the targets that sign-off does not. The records of what
was run, and with what result, are in runs/.

One bench and one model serve both configurations of the block. The base
configuration is built from design.json. The 4K configuration is built from
design_4k.json, whose define BAYONNE_4K selects the smaller line buffers in
the RTL and the 4K expectations in the bench and the model.

Reference model
---------------

The model (tb/model/bayonne_model_pkg.sv) is a SystemVerilog package written
from the interface specification alone. It repeats the specification's
arithmetic bit for bit: rounding on capture, both pyramid levels, brackets and
the gap rule, integration, projection, the prediction table, search centres,
both SAD levels with their tie order, clamping, and every field of the row and
block records. It also keeps the frame and buffer state: rotation, sequence
numbers, references, complete block rows, drops and aborts.

Under BAYONNE_4K the model stores a WIDTH above 3,840 as 3,840, as FRAME_SIZE
does, and gives row class 1 for ID. Frames, planes and records need no other
change, because the 4K configuration keeps the base's arithmetic, layout and
row pitches.

Where the specification leaves an outcome open, the model gives every allowed
one and the bench accepts any of them. Three cases occur:

- a sample whose W1 write completes less than 40 core cycles before a row's
  ROW_START leaves the FIFO may or may not be used for that row
- a FRAME_START less than 20 core cycles plus 4 hclk cycles after a
  configuration write may use the old or the new configuration
- a FRAME_START close to the end of the core's reset sequence may be taken or
  dropped

Testbench
---------

The bench (tb/bayonne_me_tb.sv, top bayonne_me_tb) drives every port and
compares what comes out with the model:

- a link driver that sends frames in the link format, with IDLE words, marker
  errors and truncation on demand
- an AXI4 memory model with a set mean read latency, random READY, interleaved
  read data, W-channel stalls of a given length, and its own reset
- an AHB-Lite master with a protocol checker, and the sensor hub's sample
  writes
- a results sink with ready patterns, and a latency monitor on every row
  record

The bench checks the half and quarter planes and the prediction table in the
memory model, every record on res_data, every register read, irq, and the AXI4
and AHB-Lite rules as assertions (VALID held until READY among them). It ends
each run with BENCH PASS or BENCH FAIL and has a watchdog. All runs together
must take under 40 s.

The bench cannot see the FIFO output. It counts row latency from the edge that
captures ROW_START at the pins, less the FIFO's shortest transit of three core
cycles, so while the FIFO is empty the figure is never below the true latency.
Rows that arrive during a write stall, or with res_ready low near their
marker, are checked for content but not judged for latency.

Runs
----

Each run is selected by +test=NAME.

.. list-table::
   :header-rows: 1
   :widths: 13 60 12

   * - Run
     - What it does and checks
     - Review rows
   * - workload
     - Sustained frames at full rate with natural image content and a read
       latency of 250 ns in the memory model. Checks all records and writes,
       and prints ``FIGURE block_cycles`` (sustained cycles a block, goal at
       most 1,000), ``FIGURE sad_columns`` and ``FIGURE prediction_latency``.
       Its activity gives the power figure.
     - R3, R16 (rate at the chosen N)
   * - pan
     - A constant yaw rate of 0.2 rad/s at the 8K30 frame period, with the
       second frame's content shifted by the predicted motion. Every block
       whose window stays inside the frame must show a zero vector and a zero
       SAD, and all records must equal the model.
     - R1
   * - core_reset
     - core_rst_n alone with a write burst half sent, reads outstanding, an
       address held valid without READY and a record on res_data, while the
       memory model keeps running. Checks that VALID stays until READY, the
       burst ends with WSTRB zero, every response is taken, and the next
       frame equals the model. A FRAME_START and an AHB access come in the
       first cycle after release, over several clock phases. Then a second
       core reset after four frames, and an aborted reference of 64 x 128
       in buffer 2: blocks must show NO_PRED with c = 0 whatever memory
       holds from before the reset. Then two rounds of a core reset, entries
       with matching valid bits and sequence numbers planted at every table
       address, and three frames whose table B responses come 7.8 and 5.5 us
       late, so that entries are dropped. The model writes only the entries
       that the block wrote at its port, and every block record of the third
       frame must come within 1,000 cycles a block of the last table B
       response, with no frame after it. Then three rounds of a core reset
       and three frames back to back (64 x 32, 64 x 40 and 128 x 32) whose
       table B responses come 3.9 to 5.8 us late, so that the first frame
       still has table writes open when the third starts. No table entry may
       be read before the B response of its write, and every record must
       equal the model. Last, a core reset and three frames of 64 x 96 whose
       table B responses come at once, 4 us late and 12 us late, so that the
       second frame's block rows are still unsearched when the third starts,
       and every block record of the second frame must come within 1,000
       cycles a block, plus one block, of that frame's last table B response,
       while the third frame's three table writes are still open.
     - R8, R9, R18, R91, R96, R97, R101
   * - fwd_reset
     - fwd_rst_n alone mid-frame, and a frame truncated by an early
       FRAME_END. In the next frame, blocks whose displaced window reaches
       rows that were never written must be INVALID. A lane word comes in the
       first fwd_clk cycle after release.
     - R10, R20
   * - h_reset
     - hrst_n alone during back-to-back sample writes, and a write in the
       first hclk cycle after release. Checks HRESP and HREADYOUT, the ring
       contents, the registers' reset values, the flagged rows, and that no
       new frame is taken until ENABLE is set. Then a whole frame inside an
       hclk reset (0.2 and 1 us after it falls), which must make no record
       and no write, nor may a frame after release with ENABLE clear. Then
       hrst_n falls at row 10 and at row 20 of a taken frame and rises 0.2 us
       and 2.5 us later, inside the frame and after it: the frame must give
       every row record, its planes and blocks as the model (its later rows
       on the emptied rings), FRAME_COUNT must leave out a frame end that
       came inside the reset, and the next frame must not be taken.
     - R6, R94
   * - fabric_reset
     - axi_aresetn with the memory model reset mid-traffic, and both low at
       power-up. The port side clears without waiting for responses, the core
       stays in reset with it, and the first frame after release equals the
       model. Then power-up with core_rst_n released first in two orders of
       the other resets, and a core reset that ends inside a port reset,
       each followed by two frames that must equal the model. Then 18 core
       resets, mostly axi_aresetn pulses of 2 to 6 cycles, falling 0.05 to
       4.2 ns ahead of the capture of a FRAME_START: a frame whose FRAME_START
       is captured inside the reset must give no record and no write, and
       no case may set a STATUS error bit or count a link error.
     - R17, R87, R99
   * - link_errors
     - Each link error of the interface specification and a FIFO overflow
       forced by a write stall. Checks LINK_ERROR and LINK_OVERFLOW, the
       aborted frame, dropped words until FRAME_START, and a clean next
       frame. Five kinds of error inside a row followed by a pixel pair
       before ROW_START 0 of the next frame must set LINK_ERROR alone, and
       ENABLE set while a frame that was not taken arrives must set nothing.
       FRAME_SIZE and the frame's own BASEn are written in 1.5 us of IDLE
       words between FRAME_START and ROW_TIME. That frame must keep the size
       and base that stood at its FRAME_START, and the next frame must take
       the new size. At its start, with the rings empty and again with
       samples, a frame restarts with FRAME_START right behind ROW_START 5,
       and ROW_START 0 of the new frame follows ROW_TIME at once: row 5's
       record and the new frame's rows must equal the model.
     - R89, R90, R93
   * - wide_rows
     - Rows of the configuration's widest (7,680 pixels, 3,840 at 4K), and a
       height whose last block row is partial (16 rows, as at 4K). Checks
       both planes, clamping and CLAMPED at the right and bottom edges, and
       the table entry of the partial block row. Then a WIDTH that is an odd
       multiple of 32, and rows wider than the limit, as the section below
       describes. Two frames of 1,024 x 32 with FRAME_START on the word after
       FRAME_END and B responses at 60 ns must both be taken.
     - R16 (partial row), R88
   * - samples
     - Ring wrap, late, missing and just-arrived samples, a header followed
       by row 0 after 64 IDLE words, long blanking with samples arriving, and
       gaps longer than 16,384 ticks and than half the timestamp range.
       Checks every prediction and flag, and a latency of at most 18. Then a
       header with no IDLE word after ROW_TIME, four frames whose headers
       wait behind B responses, and 37 frames with 4 to 40 IDLE words after
       ROW_TIME, with every row record and F against the model. A row inside
       the 64 words after ROW_TIME must equal its bracket or, for each
       flagged ring, the sample that the header's search finds (the newest
       held sample at or before t(0), the oldest when all are later, or the
       gap's sample), with any late commit left out or not.
     - R2, R22, R89
   * - wstall
     - Periodic W-channel stalls of 200 ns, which must lose nothing, then one
       of 400 ns, which must set WBUF_OVERFLOW and abort the frame, with the
       next frame clean. Then three sweeps of stalls with rows of 256 pixels
       back to back (1 us of AWREADY and WREADY, 1 us of WREADY alone, 740
       ns of both): each stall ends a little later after a ROW_START than
       the one before, until the first that overflows the FIFO, which must
       set WBUF_OVERFLOW with LINK_OVERFLOW.
     - R4, R98
   * - backpressure
     - Opens with three frames whose table write responses (write ID 1) are
       held from the last block row of the second frame until the third is
       under way, with reads free, so that the matcher must wait for them.
       Then random READY on every AXI4 channel and random res_ready between
       rows. Checks the latency of every row against 18 cycles with res_ready
       high around rows, the block-record hold-off, that no read overtakes a
       table write, and a results stall long enough to keep a buffer busy,
       which must drop the next frame with BUFFER_BUSY. Then holds of
       res_ready behind a block record: one that two row records cover must
       lose nothing, and one over 16 rows must lose rows, all in one run, and
       set ROW_LOST, with irq following IRQ_MASK bit 7. Last, seven pairs of
       64 x 32 frames, the second with ROW_START 0 directly after ROW_TIME
       and rows 41 to 43 ns apart: no block record may be offered from the
       hold-off before each row from row 2 on until its record is taken.
     - R11, R19, R21, R23, R92, R100
   * - registers
     - Every register through the AHB-Lite checker: reset values, the ID
       with its row class, access types, unmapped addresses, FRAME_SIZE
       written with WIDTH from 64 to 8,191, IDLE with HSEL high,
       back-to-back reads, read after write to one register, a STATUS clear
       in the cycle of an event, irq against IRQ_MASK, and the
       configuration's arrival in the core. It goes on into the LINK_ERRORS
       test, with a read in the first cycle after each reset.
     - R7

Rows wider than the limit
-------------------------

The wide_rows run ends with frames whose WIDTH is above the configuration's
limit. The interface specification gives the outcome for the base in its
section "Registers" and for the 4K configuration in "The 4K configuration".

Ahead of those frames, wide_rows sends two frames of WIDTH 224, an odd
multiple of 32. Each quarter-resolution row then ends in half a beat, which
is written whole with zeros in its upper 8 bytes, as the specification
states. The model writes those zeros, and the bench compares them with the rest of the
plane. Release 2.3's bench had no such width, and its model gave WIDTH/4
bytes a row, so the check of writes outside the planes failed on the zeros
(seen at WIDTH 96 and 7,712).

In the base configuration FRAME_SIZE must read back every WIDTH as written.
Two frames of 8,128 pixels a row, the widest multiple of 32 that the base
still processes, are checked against the model like any others. A frame of
8,160 pixels must be aborted with LINK_OVERFLOW and WBUF_OVERFLOW, and give
INVALID records for its block row. Its buffer must hold exactly half rows 0
and 1, 4,080 bytes each and equal to the model, and no other byte. The next
frame, of legal width, must not be taken and must set LINK_OVERFLOW again.
After a reset of the core domain two frames must equal the model.

In the 4K configuration FRAME_SIZE must read back 3,840 after a write of
7,680. The sensor then sends a frame of 7,680-pixel rows. It must set
LINK_ERROR alone in STATUS and add one to LINK_ERRORS, give a row record for
row 0 and INVALID records for its block row, and write no byte of its
buffer. The next frame, at 3,840, must equal the model with the aborted frame
as its reference.

The registers run writes WIDTH 64, 3,840, 3,872, 7,680, 7,712, 8,128, 8,160
and 8,191 and reads each back, as written in the base and limited to 3,840
at 4K.

The 4K configuration
--------------------

design_4k.json runs the same twelve runs, with the bench built under
BAYONNE_4K. Every check of the base applies, and three parts change with the
configuration: the widest rows of wide_rows (3,840 pixels), its frames wider
than the limit (above), and the row class that the registers run and the
LINK_ERRORS test expect in ID (0xBA7E0201 in the base, 0xBA7E0211 at 4K).
The bench is built and run for one configuration or the other with::

    make -f tools/sim.mk bench-all
    make -f tools/sim.mk DESIGN_JSON=design_4k.json bench-all

Each check of the configuration must fail on a wrong design. The 4K bench on
the release 2.3 RTL fails the registers run on ID and on every FRAME_SIZE
read above 3,840, and the wide_rows run on the missing LINK_ERROR, the count
and 76,816 bytes written past the rows of the long frame.

Sign-off checks
---------------

The sign-off command (``signoff``) is configured in signoff/ and judges the
following. The project keeps no copy or wrapper of these checks.

- design and bench, every run on the RTL
- coverage of lines and branches, and mutants caught by the runs
- gate-level simulation of every run on the synthesized and final netlists
- equivalence of the final netlist with the synthesized one and the RTL
- clock-domain crossings against their listed schemes
- setup and hold in the func and shift modes at SS and FF with extracted
  parasitics and 5% OCV, port budgets, clocks, slew, capacitance and fanout,
  constraints and exceptions
- placement, macros, power grid, routing, antennas, power and static IR drop
- DRC and LVS on the GDS
- the goals, block_cycles at most 1,000 and prediction latency at most 18

Flat timing across a hierarchy does not apply, because the block is one level.

Surviving mutants
-----------------

The sign-off draws its mutants again for each configuration. Where a mutant
survives, we first look for an output that can show it and add a check to an
existing run. Where no output can show it, the reason is given here. The
design is never changed to kill a mutant. A kill is checked by applying the
mutation by hand to a copy of the RTL and running every run on it. The
numbers below are those of the base. The 4K draw has the same survivors 1,
17 and 102, and its mutant 110 is another one, which is caught.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Mutant
     - Change
     - Reason
   * - 1, ``matcher_feed.sv:277``, filling
     - The row decode of the filling clear is inverted in bit 1.
     - Timing only. The first read of the next odd window row waits up to
       two cycles, and the workload measures 522 cycles a block against 518
       (runs/10-mutants.rst). The specification fixes no cycle count that
       this breaks, since the block rate is bounded only by the goal of
       1,000 cycles.
   * - 17, ``traj_table.sv:105``, slot_counts
     - The prediction table's slot loads its block row flag on every edge.
     - Not analysed again in this release. Release 2.3 gave that the slot is
       read only while slot_valid is set. A frame entry that waits in the
       slot while table write responses are held would take the flag of a
       block row entry, so a run that holds them across a frame end may yet
       show it.
   * - 102, ``pyramid.sv:869`` (604 in release 2.3), pipeline_empty
     - pipeline_empty leaves out quarter_valid, so idle could rise while a
       quarter beat still waits for LB2.
     - Unreachable. The writer stops only after the last quarter beat of the
       frame is written, or after an abort, which clears quarter_valid in
       the same cycle, and the stream controller offers no pixel outside a
       frame. The frames wider than 7,680 of wide_rows do not reach it
       either. At 8,160 pixels the writer never stops, so idle stays low.
   * - 110, ``matcher_ctrl.sv:390``, row_clamped
     - The case match of PLAN_CHECK is stuck at 1 for row_clamped, so the
       register takes ``quarter_rows_clamped || cur_rows_clamped`` in every
       cycle and is no longer cleared in PLAN_ROW.
     - row_clamped is read only when a strip is stored, and reaches a record
       only as CLAMPED, which is ``searched && block_clamped``. A searched
       row always passes PLAN_CHECK, where both designs load the same value,
       and none of its inputs (plan_row, centre_qy and the frame geometry)
       changes before the row's last store. A row that skips PLAN_CHECK is
       not searched, and the specification sets CLAMPED to 0 on its INVALID
       blocks. This is the change of release 1.0's mutant 111
       (``tests/cases/mutant_111.patch``), proved equivalent at the
       matcher's ports then (runs/10-mutants.rst). That proof no longer
       closes on this RTL. ``make -f tools/mutant_proofs.mk
       mutant-proof-111`` gets no answer from the checker within its 605 s,
       and the induction with release 1.0's invariants finds no inductive
       step within 4 cycles, so the mutant stays a survivor with this
       reason.

Own checks
----------

Short scripts of the project cover what sign-off does not measure. Each fails
when it cannot run or cannot read its input, and each must be seen to fail
once on a bad input before it is trusted.

.. list-table::
   :header-rows: 1
   :widths: 30 55

   * - Check
     - Limit
   * - fwd_clk arrival spread across each lane's capture flops, routed, SS
       and FF
     - 15 ps per lane, reported for every lane
   * - pin-to-D delay spread within each lane, routed, SS and FF
     - 25 ps per lane, reported for every lane
   * - insertion delay of every clock, SRAM clock pins included
     - 350 ps, and 275 ps for fwd_clk (hold at capture)
   * - skew of clk_core and hclk, SRAM clock pins included
     - 80 ps
   * - SLVT cells in the routed netlist
     - 35% of cells
   * - SRAM read and write paths at SS
     - 80 ps of slack, reported as an estimate
   * - floorplan and scan rules on the placed design and the flow settings,
       for each outline
     - utilization band, outline and aspect, keep-outs and channels, pin
       sides, macro orientation, capture column, reserved M7 tracks, routing
       layers up to M7, eight chains within their domains
   * - pin places on the placed DEF and the hand-off LEF
     - base: every pin where release 1.2 put it; compact: every pin on its
       base edge in the base order (``make pins-test`` for the bad cases)
   * - global route overflow, from the router's own congestion reports
     - none after the repaired route, both reports present and read (``make
       overflow-test`` for the bad cases)
   * - scan shift through every chain of the routed netlist
     - each chain passes a pattern from scan_in to scan_out in its length
   * - four-state reset simulation in the simulator, from unknown flops
     - no control output (VALID, READY, irq, HREADYOUT, HRESP) unknown after
       each reset (R5)
   * - scan enable of every scan flop and clock gate in the routed netlist
     - SE on the scan_en tree of buffers and inverter pairs, never its
       complement (``make check-scan-enable``)
   * - clock gate enables at SS, registers behind gates at FF
     - no negative slack, reported apart from the other paths (``make
       paths``)
   * - clock gates by unit (``make gate-banks``)
     - reported: gates, gated and ungated flops, and the load fraction of
       the workload, from the last sign-off run's activity
   * - logic power by group, unit and clock level (``make
       power-breakdown``), from a sign-off run's activity and typical
       parasitics
     - reported, and its totals within 0.01 mW of the sign-off's power check
       (``make power-breakdown-test`` for the bad case)
   * - worst static drop of each rail, the rail and via stack that feed it
       (``make ir-report``), from a sign-off run's grid analysis
     - reported (``make ir-report-test`` for the bad case)
   * - result port hold-off, unit bench of result_arb in the simulator
       (``make hold-off-test``)
     - the last block record ahead of each expected row marker is offered
       24 cycles before it, and the next only after the row record is
       accepted (R52)

``make measure`` reads the final database with its extracted parasitics, one
corner to a session, and ``make measure-test`` shows the check failing on the
bad reports in tests/cases.

Two gate-level runs in the simulator use the kit's cell models (the LVT and
SLVT cells take the RVT models under their own names) and the SRAM models in
models/. The scan run holds test_mode and scan_en high, drives one 100 MHz
clock into clk_core, fwd_clk and hclk, and shifts a separate pseudo-random
pattern into each of the eight chains. A chain passes when scan_out first
becomes known after exactly the number of flops listed in the chain report,
and then repeats the pattern with the polarity of that many inverting
stages. The reset run starts with every flop, SRAM and input unknown and the
clocks running. It holds each reset pin low for the specification's minimum
of two edges of its domain clock, at power-up and then one pin at a time.
From four cycles after release, no VALID or READY output, ahb_hreadyout,
ahb_hresp or irq may be unknown on any clock edge (R5). Each run must fail on
its case in tests/cases, and on the netlist with one chain cut or every
clock gate closed. ``make gate-sims`` runs all four on the final netlist.

The hold-off bench (tests/units/result_arb_hold_off_tb.sv) drives result_arb
alone with row markers 100 cycles apart, a block record always waiting and
res_ready always high, so that a block record is offered in every cycle the
hold-off allows. It must fail on a copy with the hold-off one cycle short
(tests/cases/hold_off_23.patch). The top-level bench cannot show that
shortfall, because a block record seldom completes in the one cycle that
decides it (R52).

The shift run looks only at what reaches scan_out, so it cannot tell two
flops swapped inside a chain from the listed order. The reset run drives no
traffic, leaving resets in mid-traffic to the bench, and checks that the
control outputs are known, not their values.

Until a check passes, its miss stands in signoff/pending with its figure.

Results of release 3.2
----------------------

The whole sign-off with ``--record`` of run 47 ran every check on the base,
the compact and the 4K configuration, on the layouts of run 46. The compact
shares the base's RTL and bench, and its run judged them again.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - Compact
     - 4K
   * - Runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Time of all runs together (limit 40 s)
     - 32.1 s
     - 29.5 s
     - 21.6 s
   * - block_cycles, prediction_latency
     - 526, 16
     - 526, 16
     - 526, 16
   * - Lines covered (at least 90%)
     - 98.47%, 2,324 of 2,360
     - 98.47%, 2,324 of 2,360
     - 98.48%, 2,341 of 2,377
   * - Branches covered (at least 90%)
     - 97.64%, 1,074 of 1,100
     - 97.64%, 1,074 of 1,100
     - 97.66%, 1,086 of 1,112
   * - Mutants caught, all modules (at least 85%)
     - 28 of 30, 1 set aside
     - 28 of 30, 1 set aside
     - 28 of 30, 2 set aside
   * - Mutants caught, control logic (at least 70%)
     - 18 of 20, 2 proved equivalent
     - 18 of 20, 2 proved equivalent
     - 19 of 20, 2 proved equivalent
   * - Survivors
     - 2, 17, 101, 110
     - 2, 17, 101, 110
     - 2, 17, 101
   * - Gate-level runs (synthesized and final netlist, three random starts and all ones)
     - 24 of 24 items
     - 24 of 24 items
     - 24 of 24 items

The sign-off draws its mutants from the RTL, so a changed RTL renumbers
them. Survivor 104 of release 3.1 (the stream controller's load of WIDTH at
FRAME_START) is drawn again as 103 and caught by the link_errors run.
Survivors 101 and 110 are release 3.1's 102 and 111 under new numbers, and
2 and 17 keep theirs. The 4K's mutant 110 is another one (the table
writer's retire), caught by h_reset.

The twelve runs took 32.1 s on the base, 29.5 s on the compact and 21.6 s
on the 4K. The samples run grew by the 37 frames across the header's
search, and wide_rows stays the longest.

Continuous integration
----------------------

Every landing runs ``signoff run --only lock,design,bench,mutants,coverage``
on the sources and, beside it, the flow through global placement of both
outlines, equivalence of each placed netlist with the RTL,
``signoff run --early`` on the placed design, the floorplan and scan rules,
and the bad cases of the own checks. ``make`` builds the rest outside CI,
from a clean checkout to GDS with the measurements and gate-level runs, and
``make signoff`` runs the whole sign-off on it.