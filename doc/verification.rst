Bayonne-ME verification plan
============================

We verify Bayonne-ME against its interface specification with a reference
model and a self-checking testbench that sees only the block's ports. The
sign-off command judges the bench, the netlists and the layout. A few scripts
of the project measure the targets that sign-off does not. The records of what
was run, and with what result, are in runs/.

Reference model
---------------

The model (tb/model/bayonne_model_pkg.sv) is a SystemVerilog package written
from the interface specification alone. It repeats the specification's
arithmetic bit for bit: rounding on capture, both pyramid levels, brackets and
the gap rule, integration, projection, the prediction table, search centres,
both SAD levels with their tie order, clamping, and every field of the row and
block records. It also keeps the frame and buffer state: rotation, sequence
numbers, references, complete block rows, drops and aborts.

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
       first cycle after release, over several clock phases.
     - R8, R9, R18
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
       new frame is taken until ENABLE is set.
     - R6
   * - fabric_reset
     - axi_aresetn with the memory model reset mid-traffic, and both low at
       power-up. The port side clears without waiting for responses, the core
       stays in reset with it, and the first frame after release equals the
       model.
     - R17
   * - link_errors
     - Each link error of the interface specification and a FIFO overflow
       forced by a write stall. Checks LINK_ERROR and LINK_OVERFLOW, the
       aborted frame, dropped words until FRAME_START, and a clean next
       frame.
     - none
   * - wide_rows
     - 7,680-pixel rows, and a height whose last block row is partial (16
       rows, as at 4K). Checks both planes, clamping and CLAMPED at the right
       and bottom edges, and the table entry of the partial block row.
     - R16 (partial row)
   * - samples
     - Ring wrap, late, missing and just-arrived samples, a header followed
       by row 0 after 64 IDLE words, long blanking with samples arriving, and
       gaps longer than 16,384 ticks and than half the timestamp range.
       Checks every prediction and flag, and a latency of at most 18.
     - R2, R22
   * - wstall
     - Periodic W-channel stalls of 200 ns, which must lose nothing, then one
       of 400 ns, which must set WBUF_OVERFLOW and abort the frame, with the
       next frame clean.
     - R4
   * - backpressure
     - Opens with three frames whose table write responses (write ID 1) are
       held from the last block row of the second frame until the third is
       under way, with reads free, so that the matcher must wait for them.
       Then random READY on every AXI4 channel and random res_ready between
       rows. Checks the latency of every row against 18 cycles with res_ready
       high around rows, the block-record hold-off, that no read overtakes a
       table write, and a results stall long enough to keep a buffer busy,
       which must drop the next frame with BUFFER_BUSY.
     - R11, R19, R21, R23
   * - registers
     - Every register through the AHB-Lite checker: reset values, access
       types, unmapped addresses, IDLE with HSEL high, back-to-back reads,
       read after write to one register, a STATUS clear in the cycle of an
       event, irq against IRQ_MASK, and the configuration's arrival in the
       core.
     - R7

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

Continuous integration
----------------------

Every landing runs ``signoff run --only lock,design,bench,mutants,coverage``
on the sources and, beside it, the flow through global placement of both
outlines, equivalence of each placed netlist with the RTL,
``signoff run --early`` on the placed design, the floorplan and scan rules,
and the bad cases of the own checks. ``make`` builds the rest outside CI,
from a clean checkout to GDS with the measurements and gate-level runs, and
``make signoff`` runs the whole sign-off on it.