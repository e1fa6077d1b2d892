Bayonne-ME design review
========================

The plan was reviewed by reading it against the requirements, with no other
input. Concrete cases were worked through it step by step, and its area, pin,
timing, clock and power budgets were recomputed. Every finding below held for
the plan as read, and the fix now stands in the plan or in the interface
specification. R1 to R16 come from the first reading and R17 to R22 from a
second reading of the corrected plan. R23 came from writing tests for the
mutants after RTL freeze, and R24 from the first detailed route. R25 to R32
come from a reading of the clock gating plan of release 1.1 against the
requirements alone, and R33 to R40 from a reading of the spare cell plan and
the revision 2 ECO plan of release 1.2 against the requirements alone, with
each case run on the layouts of the first spare trials. R41 to R47 come
from a reading of the speed grade plan of release 2.0 against the
requirements alone, and R48 and R49 from the gate-level bench runs of run
23. R50 to R53 come from a reading of the 1.2 GHz grade plan of release 2.1
against the requirements alone, with its cases run on the RTL bench and on
the layout of run 25. R54 to R61 come from a reading of the compact
derivative plan of release 2.2, written before its first layout, against the
requirements alone, with its cases worked on the kit's macro views and small
router runs of one macro. R62 to R71 come from a reading of the power recovery
plan of release 2.3 and its RTL change against the requirements alone, before
their first layout, with random old-against-new runs of two changed units.
R72 to R86 come from a reading of the 4K derivative's RTL change and plan of
release 3.0, with its cases run on the released bench, on a short testbench of
the pyramid alone and on the layout of run 40. R87 to R95 come from
simulation of release 3.0 at the ports against the interface specification
and the integration notes, and from a reading of its reset crossings, and
their fixes are the RTL of release 3.1. R96 to R100 come from simulation of
release 3.2 at the ports, and their fixes are the RTL of release 3.3. R101
comes from simulation of release 3.3 at the ports, and its fix is the RTL of
release 3.4. Each failing case became a test or a run, named in the last
column.

Names in the last column are bench runs unless stated otherwise. Rows marked
open are covered by layout and sign-off runs that have not been recorded in
runs/ yet.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The integrator was cleared at each frame start and the centre was
       pred(k) - pred(k-1), so a steady pan cancelled out. At 8K30 with a
       focal length of 2,740 half-resolution pixels, 0.2 rad/s moves a row
       18 pixels between frames, past the +/-18 reach, and every block
       misses.
     - high
     - Integrate across blanking up to the next frame's timestamp, store the
       frame-to-frame rotation F, and centre at F(k-1) + P(k) - P(k-1).
     - pan
   * - R2
     - The span reciprocal started when the bracket advanced at the row
       marker. A 16-cycle divider put such a row on res_data at about cycle
       30, and row 0 after blanking at 33 to 43, against 18.
     - high
     - Reciprocal computed when the upper sample is prefetched, a sample
       present only once it is ready, bracket of row r+1 settled during row
       r, blanking brackets follow the projected frame timestamp, 64 IDLE
       words after the header.
     - samples
   * - R3
     - One burst per window row and per block was about 100 bursts a block.
       With 8 reads outstanding, 8K30 needed a mean read latency under
       8 x 1,028 / 100 = 82 ns.
     - high
     - Strips of four blocks (25 bursts a block), 16 reads outstanding, the
       whole half-resolution area prefetched, 250 ns assumed latency.
     - workload
   * - R4
     - The link cannot be stalled and the FIFO covers 20 ns. At the 1.2
       bytes/ns write peak, a 300 ns write stall needs 360 bytes that the
       plan did not hold.
     - medium
     - 16-beat write buffer (210 ns at the peak rate), bursts of at least
       4 beats, axi_awqos, and overflow specified as the pyramid builds it:
       a longer stall may still be ridden out on a wide row, a 1 us stall
       always overflows, sets LINK_OVERFLOW and WBUF_OVERFLOW and aborts
       the frame, and the next frame is clean.
     - wstall
   * - R5
     - A clock gate's enable cleared on the first edge of reset and stopped
       the clock, so gated valid bits stayed unknown and res_valid or
       axi_awvalid could be X after reset.
     - high
     - Every clock gate's enable is ORed with its domain's reset, and the
       reset length rule is stated.
     - four-state reset simulation
   * - R6
     - AHB transfers during hrst_n, or in the first cycle after it, ended
       OKAY and were lost. A sample whose first word was lost was committed
       with zero rates.
     - high
     - Transfers in reset get a two-cycle ERROR from flops that run during
       reset, and a sample commits only when both words arrived after
       release.
     - h_reset
   * - R7
     - With every AHB input and output registered, a read's data phase was
       loaded on the edge that captured its address phase, so reads returned
       stale data or IDLE got a wait state. HREADYOUT was also forced low in
       reset.
     - high
     - Address phase decoded from the pins into the HREADYOUT register, one
       wait state on reads and none on writes or IDLE, HREADYOUT high in
       reset.
     - registers
   * - R8
     - With core_rst_n alone in mid-traffic and the interconnect running, a
       half-sent write burst and outstanding reads left stale beats and
       responses that corrupted the next frame.
     - high
     - Drain on core reset, with the open burst finished at WSTRB zero,
       every R and B taken and discarded and no new address.
     - core_reset
   * - R9
     - After core_rst_n alone the first frame start (9 to 12.5 ns) raced the
       configuration reload from hclk (8 to 14 ns), so a frame could use a
       zero base address.
     - medium
     - No frame is taken before the reload is done.
     - core_reset
   * - R10
     - A frame cut short left stale block rows in its buffer. An 8K frame cut
       at row 2,000 made the next frame match 54% of its blocks against data
       four frames old. The first frame after reset has no reference.
     - medium
     - Per-buffer count of complete block rows, cleared by reset and frame
       start and left where an abort stops it, and INVALID for blocks whose
       reference is missing.
     - fwd_reset
   * - R11
     - A block record held on res_data by res_ready low for 7 cycles pushed a
       row prediction past cycle 18.
     - medium
     - The bound holds with res_ready high, and block records are held off
       before each expected row marker.
     - backpressure
   * - R12
     - A flow SDC with scan_en at 1 left every register behind a clock gate
       untimed, so shift hold was not repaired.
     - medium
     - The flow's SDC leaves scan_en and test_mode free, and sign-off holds
       them by case analysis.
     - run 09: sign-off hold in shift at SS, TT and FF, after the D-pin
       exception and the shift ECO (run 08)
   * - R13
     - A double-width clock trunk (48 nm on M5, 64 nm on M6) is not a width
       the kit allows, so DRC fails along it.
     - high
     - Minimum width with double spacing, or a listed width.
     - run 09: sign-off drc and routing on the routed layout
   * - R14
     - SRAM clock and address pins sit at the top of the west edge. On the
       north edge in R0 they were about 92 um above the logic, which cost
       insertion (about 370 ps against 350), skew and hold buffers.
     - medium
     - North-edge macros flipped (MX or R180), SRAM clock pins on their own
       leaf buffers.
     - run 09: ``make measure``, insertion and skew with every SRAM clock
       pin, and the hold buffer count
   * - R15
     - With RW0 to RW3 in one row and CB0 and CB1 below them, the SAD region
       was about 3,000 um2 for 16,400 cells, 79% local density at N = 2 and
       115% at N = 3.
     - medium
     - RW in two pairs either side of a full-height SAD region, CB in the
       south-east, under 60% at N = 3.
     - run 02 (placement density at N = 2), run 09 (no global-route
       overflow at N = 1); N = 3 not routed
   * - R16
     - The SRAM views are typical only, so SS read slacks were about 70 ps
       optimistic. The 1,402 SRAM inputs need up to five hold buffers each,
       which the cell count left out. The last 4K block row has no middle
       row.
     - medium
     - 80 ps of extra SRAM slack, reported as an estimate. N set from the
       placed count after hold repair. A partial block row uses the middle
       of the rows present.
     - wide_rows (partial row), workload (rate at the chosen N), run 09
       (SS macro pin slacks as estimates, final count after hold repair)
   * - R17
     - The drain waited forever after a reset that also reset the
       interconnect, since no response would come, and its state was
       undefined at power-up.
     - high
     - axi_aresetn clears the port side at once, and the drain serves
       core_rst_n alone. A port reset counts as a finished drain (R87).
     - fabric_reset
   * - R18
     - Dropping AWVALID or ARVALID at once on core_rst_n could leave the
       interconnect with an accepted address that the block never served,
       and breaks the AXI4 rule that VALID stays until READY.
     - high
     - The reset reaches the port through its synchronizer, and an asserted
       VALID is held until READY, counted and then drained. The request
       steers the port only through flops of clk_core (R95).
     - core_reset; make reset-requests
   * - R19
     - The 16-cycle hold-off of block records ended before the row
       prediction existed, so a block record stalled by res_ready could stand
       where the warp engine expects the prediction.
     - medium
     - The hold-off lasts until that row's prediction is accepted.
     - backpressure
   * - R20
     - A block counted as searchable when its reference block row was
       complete, even if its displaced window reached rows of an aborted
       frame that were never written.
     - medium
     - Every clamped reference row that the search may read must lie in a
       complete block row, and the three table entries must be present.
     - fwd_reset
   * - R21
     - Under a long results stall nothing stopped a new frame from
       overwriting a buffer that the matcher still needed.
     - high
     - At frame start the next buffer must be free, or the frame is dropped
       with BUFFER_BUSY.
     - backpressure
   * - R22
     - After a sample gap longer than half the 16-bit timestamp range, a
       stale sample compared as later than the row, so stale brackets passed
       unflagged.
     - medium
     - The gap rule of "Bracket" in the interface specification.
     - samples
   * - R23
     - With write ID 1 held back across a frame start, the matcher's
       PLAN_ROW step stops waiting for the finished frame's table entries
       (``row_complete || !writing[cur_buffer]``), so it read an entry
       whose B response had not arrived, and the bench reported a read
       that overtook its write.
     - medium
     - The matcher reads a table entry only after its write response. A
       frame that is no longer written still blocks its row planning while
       a table write of an earlier frame (or of an aborted frame) waits for
       its response. The rule stands in "Search" of the interface
       specification.
     - backpressure (its opening table-hold frames)
   * - R24
     - The register files routed clean only at one x place against the
       vertical tracks, found by trial. Any floorplan change could bring back
       the 321 M4 spacing, end-of-line and short faults of the first detailed
       route.
     - medium
     - The x place is computed from the pin geometry, the M4 to M5 via and
       the M5 track grid (an M5 track on each pin's outer edge), in the macro
       placement.
     - run 11 (layout)
   * - R25
     - Synthesis judges a gate's enable on ideal clocks, but the gate sees
       the clock earlier than the flops that launch the enable. An enable
       with 40 ps to spare at synthesis loses about 26 ps of buffer delay
       and 15 ps of OCV on the unshared clock once the tree stands.
     - medium
     - Synthesis only decides which banks get a gate. The layout repairs and
       the sign-off times every gate enable with propagated clocks and 5%
       OCV, and the paths report lists the gate enables apart from the rest.
     - sign-off slack; ``make paths`` gate enables at SS
   * - R26
     - Synthesis ties the SE pin of the gates that it infers low, so the
       synthesized netlist cannot shift through the 5,968 flops behind them.
     - low
     - There is no scan before the floorplan step. The step that swaps in
       the scan flops connects every gate's SE to scan_en, and the placed
       netlist after it is the one proved equal to the RTL with scan_en at
       0.
     - ``make check-scan-enable`` (gate SE pins, bad case with a tied gate);
       ``make gate-sims`` scan shift; equivalence in CI
   * - R27
     - The array and SRAM gates take no reset term. A queue slot that held a
       synchronously reset bit would keep its old value through a core reset
       alone.
     - low
     - No bit behind an array or SRAM gate has a reset. The buffer and
       queue are read only between their pointers, which reset with
       axi_rst and stop, so no stale entry is read after a reset.
     - core_reset, fabric_reset; four-state reset run
   * - R28
     - The 25 fF SRAM clock pin on the wrapper's ICGx1 gate is where a
       clock slew or insertion limit fails at SS (first trial: 468 ps).
     - high
     - Each SRAM gate is moved beside its macro and resized to
       ICGx8DC_ASAP7_75t_L after the tree is built.
     - run 14 (trials a1, a2); ``make measure`` with the SRAM pins counted;
       sign-off electrical
   * - R29
     - power_mw meets 42.0 only through the SRAM models' charge for idle
       clock edges (28.35 mW). Without that saving trial a3 reads about
       59.8 mW.
     - medium
     - The plan and the README give power_mw both ways, mark it as an
       estimate, and hold the logic figure as the one that the gates can be
       shown to meet.
     - sign-off power; goals
   * - R30
     - The derivation's clock group took the bank gates at 0.39 mW and the
       clock-pin credit at 0.08 mW, where the plan's own cost per gate gives
       about 1.35 and 1.08 mW.
     - low
     - Both terms are corrected in the plan.
     - ``make gate-banks``; sign-off power by instance
   * - R31
     - Counts disagreed: the QN inverters of the area break-even against the
       cell table, and the buffers behind the bank gates.
     - low
     - Recounted from the netlists in the plan.
     - ``make gate-banks``
   * - R32
     - The 22 gates on the AXI W register load in every cycle (load 1.000),
       so they cost 0.054 mW more than the multiplexers they replace, and
       their enable comes from wready, a port.
     - low
     - The W register is left out of gate inference.
     - synthesis log (1,107 inferred gates, none on the W register);
       ``make gate-banks``
   * - R33
     - Spare flops hooked after the tree to leaves far from them hung on
       long clock wires, and the ECO that moved them to hclk shifted the
       base's hold by 7.7 ps on their old leaves.
     - medium
     - The spare flops are ordinary sinks of the clk_core tree, on free
       sites among their tile's registers.
     - plan trials s1 to s7; sign-off clock_tree and slack on runs 18
       and 19
   * - R34
     - With the hookup of trial s6 the clock pins of spare flops slewed
       126 ps at TT, over the clock slew limit.
     - high
     - As R33.
     - sign-off clock_tree (run 18)
   * - R35
     - The floorplan check failed on the spare stage's DEF: 114 scan flops
       were on no chain.
     - medium
     - The check reads 3_spares.def and lets flops named as spares stay off
       the chains if their SI is on a tie cell. The 8 count flops of
       revision 2 are outside the chains, and their stuck-at faults are not
       reached by scan.
     - ``make check-floorplan``, ``make check-floorplan-test`` (spare with
       a floating SI, base flop off its chain); ECO report's unscanned list
   * - R36
     - The ECO found its endpoints by database handle, which a later round
       could leave stale, so hold was checked on the wrong pins.
     - medium
     - Endpoints are found by instance name for every report.
     - ``make eco-mend-test`` (mended and failing hold cases)
   * - R37
     - The ECO's hclk leaf choice had no bound: one leaf took five count
       flops and 58 um of new clock wire.
     - medium
     - At most two count flops a leaf, within the middle 96% of the hclk
       register arrivals. The ECO report lists each clock net's load before
       and after, and the script checks setup and hold on every path of the
       block, not only the patched ones.
     - ECO report (run 19); sign-off clock_tree and slack on the ECO
   * - R38
     - The select net of 0x054 slewed 290 ps at SS on an INVx1 with nine
       loads over 90 um, the ID select ran 80 um, and the base's h_rst net
       went from 105 to 165 ps with the eight clear gates on it, which also
       reaches a reset synchronizer.
     - high
     - The select is split over two inverters, the ID select and the clear
       each drive through a spare BUFx4, and every pin of a rerouted signal
       net must stay under 250 ps at SS.
     - ``make eco-mend-test`` (slew bound of 100 ps must fail); sign-off
       electrical on the ECO
   * - R39
     - The plan's spare figures were wrong: the group rule counts clock
       gates with the flops (57 groups, 53 without), 37 tiles hold groups,
       not 46, and utilization rises from 53.28% to 53.63%.
     - low
     - Corrected in the plan.
     - spare stage log (run 18)
   * - R40
     - Only four groups stand within 30 um of the hrdata registers. The
       ECO uses 12 groups and about 2,000 um of new wire, so a second change
       in the AHB register file would find few spares near it.
     - low
     - Not fixed. The plan places spares by the logic's density, never for
       one change, and a second change there would take spares further
       away, with spare buffers for drive.
     - ECO report (run 19)
   * - R41
     - The integrator's reserve fix took saturation from the carry out,
       which is right only for unsigned sums: 0x7FFF_FFF0 + 0x20 would wrap
       negative, and 5 + (-3) would saturate.
     - medium
     - The plan's fix saturates on signed overflow (carry into bit 31 unequal
       to the carry out) toward the operands' sign. The fix was not needed,
       since the integrator met at 909 ps unchanged.
     - integrator path in ``make paths`` (run 23); bench runs on the
       unchanged integrator
   * - R42
     - Crossings out of clk_core kept the destination's bound (1,250 or
       2,500 ps) while their pointers step every 909 ps. Bit 0 of a pointer
       over a 950 ps path and bit 2 over 20 ps let an fwd_clk edge at
       940 ps read 0111, pointer 5 for a true 4.
     - medium
     - Every crossing is bounded by the shorter of its two periods, so the
       crossings out of clk_core take 909 ps.
     - sign-off sdc, constrained and slack (run 23)
   * - R43
     - The plan's output port figures (+162.7 and +127.6 ps) beat the
       scaled +30.3 and +69.2 ps by more than the 91 ps that the window
       lost, with no reason given.
     - medium
     - The plan states that budgets count from the mean clock arrival and
       that synthesis at 909 ps sized the output paths to 266 ps of the
       429 ps share, where 1.0 GHz left them at 398.7 ps.
     - port figures in ``make paths``; sign-off slack (run 23)
   * - R44
     - No IR drop figure for 1.1 GHz, and the SRAM models charge about
       1.9 mW a macro against the 1.5 mW that the IR target assumes.
     - medium
     - The plan estimates 0.65% from release 1.2's 0.59% and keeps the
       specification's 1.5 mW for the grid analysis.
     - sign-off ir (run 23)
   * - R45
     - "Far beyond the cells' resolution time" had no basis. With a time
       constant of 25 ps and a window of 20 ps, 800 ps of settling gives
       about 100 days between failures for one bit.
     - low
     - The claim is withdrawn. The kit gives no metastability figures, so
       MTBF is not computed for either grade and is listed as unchecked.
     - none (unchecked)
   * - R46
     - The cost table had no bench figures at 909 ps, and its release 1.2
       column mixed the base and revision 2.
     - low
     - The table gives the bench at 909 ps on the RTL with revision 2 (518
       cycles, latency 16), and the release 1.2 column is revision 2's.
     - bench workload run at 909 ps (run 23)
   * - R47
     - Spare flops sit on clk_core and were among its latest sinks in run
       21, while the specification asks that every cell serve the function.
     - low
     - Not changed. The spare groups serve the metal-only ECOs that the plan
       keeps possible on every base, and their flops count in the tree's
       insertion and skew.
     - ``make measure`` (run 23)
   * - R48
     - At 909 ps the bench's warp engine lowers res_ready 19 to 20 core
       cycles ahead of a marker. A block record taken 19 cycles ahead stood
       on res_data through the hold, and the prediction came 20 cycles after
       its marker (backpressure, seed 2).
     - high
     - The hold-off is 24 cycles, in the RTL, the interface specification
       and the integration notes.
     - gate-level bench, backpressure with seeds 1 to 3 (sign-off gatesim);
       seeds 4 to 13 on the RTL
   * - R49
     - A core reset requested while the last block record of a finished
       frame waited behind a row record's hold-off dropped that record
       (core_reset, seeds 2 and 3 on both netlists, most seeds at 909 ps).
     - high
     - A complete block record is taken in the cycle the reset is
       requested, and the port and its skid entry keep their records through
       the reset.
     - gate-level bench, core_reset with seeds 1 to 3 (sign-off gatesim);
       seeds 4 to 13 on the RTL at 909 ps and 1.0 GHz
   * - R50
     - The plan gave the 24-cycle hold-off as 28.8 ns, which is 24 x 1.2 ns.
       At 833 ps it is 20.0 ns, and a warp engine built to 28.8 ns would
       lower res_ready about 34 cycles ahead of a marker.
     - low
     - The plan and the interface specification state 20.0 ns.
     - none (text)
   * - R51
     - The plan derived the hold-off from a lead of 18.3 ns taken as fixed in
       time. The bench's warp engine lowers res_ready 22 core cycles after a
       point 30 ns ahead of the marker, so its lead grows in time as the
       period shrinks: 17.0 ns at 1.0 GHz, 18.2 at 909 ps, 18.3 at 833 ps,
       and 27 to 28 cycles (19.4 to 20.2 ns) at 720 ps in a probe run. With
       18.33 ns the plan's own rule gave 25 cycles at 833 ps.
     - low
     - The plan derives the lead in cycles for each grade (about 30 ns /
       period - 14) and sets the hold-off to the largest lead plus 2, which
       is 24 at 833 ps with no cycle to spare.
     - backpressure at 833 ps with seeds 1 to 13 on the RTL; lead read at
       the row marker in a probe copy of the bench, not committed
   * - R52
     - The bench cannot show a hold-off that is too short. A copy with the
       hold-off at 23 cycles passed backpressure with seeds 1 to 40 and
       core_reset with seeds 1 to 30 at 833 ps, and the unchanged design at
       720 ps, 4 cycles short by the rule, passed backpressure seed 1. A
       block record must complete in the one cycle that decides it, and the
       seeds change only the res_ready pattern, not the link timing. The
       bench's own check opens 5 cycles ahead of a marker (HOLD_LEAD 16,
       LEAD_MARGIN 11).
     - medium
     - A unit bench of result_arb with a block record always waiting checks
       that the last block record ahead of each expected marker is offered 24
       cycles before it. It fails on the copy with 23 cycles. The locked
       bench is unchanged.
     - ``make hold-off-test`` (CI), with tests/cases/hold_off_23.patch
   * - R53
     - The block's expected marker is the last marker plus the last spacing,
       and each marker crosses the FIFO synchronizer with a cycle of
       uncertainty, so in silicon a marker can come up to 2 cycles earlier
       than expected, where the bench shows 1. A warp engine that times its
       hold from the link, as the bench's does, then has one cycle less.
     - low
     - Not changed. The integration notes state that the hold must be timed
       from the expected marker at the block, at most 23 cycles ahead of it,
       and that a warp engine timed from the link must allow 2 cycles.
     - none (integration notes)
   * - R54
     - The compact core starts at 65.9%, (8,090.6 + 11,797.6) / (213.30 x
       141.48). The requirements' outline starts at 52%, which needs a die of
       about 39,100 um2 with this netlist, and the plan's band of 62 to 70%
       would pass it.
     - high
     - Not changed. The derivative is asked for at a die of at most
       31,000 um2, which no outline can meet at 52%. The base keeps its
       outline from RTL freeze, and the plan, the README and the integration
       notes state the compact outline's starting utilization.
     - ``make check-floorplan`` (band per outline); none for the departure
   * - R55
     - clk_core is timed at 833 ps (1.2 GHz), where the requirements give
       1.0 GHz, so the area decision and the placed-timing gate are judged
       at a period that the requirements do not contain.
     - medium
     - Not changed. The derivative is of release 2.1's 1.2 GHz grade, whose
       period is a locked goal of both configurations.
     - sign-off goal period_ns
   * - R56
     - With the line buffers south and the windows north, RW0 turned to MX
       and the overlap of LB2's and RW0's columns under a soft blockage, the
       two logic bands touch only at that 9.18 x 26.57 um overlap. A raster
       of the plan gives placeable regions of 7,244 and 8,475 um2, and a
       buffer path of 204 um from the link FIFO to RG0 (114 um straight).
     - medium
     - The arrangement was replaced: all seven tall macros in one north row
       with one band below, rings at its west end.
     - run 28 (the first arrangement overflowed at global route), run 29
   * - R57
     - The farthest clk_core sinks stand about 149 um from the planned root
       and 219 um from the pin, as far as in the base, so the expected fall
       of insertion has no support, with 19 ps of margin in the base.
     - medium
     - The plan no longer expects insertion to fall. The tree is measured
       on the layout.
     - ``make measure`` (run 30: 331.4 ps, skew 64.3 ps at SS), sign-off
       clocks
   * - R58
     - At the plan's flush positions (LB2 in MY at 1.08 um, RW0 in MX at
       58.56 um) every macro signal pin is half a track off the M4 grid, and
       a router run of one macro found no access point.
     - medium
     - The flow's macro placement already snaps y so that the pin centres
       meet the M4 tracks (57.456 and 57.480 um in run 29). The floorplan
       check does not test it.
     - router DRC and sign-off routing on the final layout
   * - R59
     - The overlap's hold buffer bound was 75 x 5 + 75 x 3 = 600, not 560.
     - low
     - Moot: the overlap is gone with the first arrangement.
     - none (text)
   * - R60
     - The macros keep their footprint, so the logic's current density rises
       by 27,704 / 18,380 = 1.51, not 1.3, and the drop should be about 1.1%,
       not 0.95%.
     - low
     - Sign-off measured 0.43% (3.0 mV) against the base's 0.73% because the worst
       drop follows one clock buffer on a rail fed from one side beside a macro,
       not the mean density, and the plan now bounds it at 1.1%.
     - sign-off ir, run 35
   * - R61
     - "Every 56 reserved pitches" could be read as 56 tracks, which would
       put 20 of 60 straps on reserved tracks, and an offset from the core
       edge is on a track only at 0.024 um modulo 0.064.
     - low
     - The grid's pitch is 56 reserved pitches of three tracks, and its offset
       is taken to a kept track from the die's first track, as in the base.
     - ``make check-floorplan`` (M7 shapes off reserved tracks) and its bad
       case
   * - R62
     - The plan's savings are upper bounds. The load fraction taken as twice
       the Q toggles is a lower bound, and the enables' own probabilities
       give 0.090 for the beat register, 0.110 for the feed word and 0.044
       for each link FIFO entry. Run 34 gives 1.16 and 1.13 fJ for the flops
       that take every edge, not 1.21 fJ, and the buffers below the 130 new
       gates cost about 0.16 mW. The net is nearer 1.8 mW than 2.1 mW, which
       leaves the compact outline about 0.4 mW.
     - medium
     - The plan takes the enables' probabilities and run 34's energies, counts
       the buffers below the new gates and states an expected logic figure
       for each outline. Measured: 11.99 and 11.78 mW (savings 2.27 and
       2.62 mW), more than derived, because the trees above the gates shrank
       by 0.29 and 0.35 mW.
     - ``make power-breakdown`` and sign-off power on both outlines, run 36
   * - R63
     - The reserve measure (the bank gates' root buffers) costs skew that the
       compact outline does not have, and the compact's extra 0.33 mW of
       pyramid clock power was not traced.
     - medium
     - Moot for this release: both outlines meet the goal with the first
       measure and no reserve is used. In run 36 the compact pyramid's clock
       cells draw 0.87 mW against the base's 0.89 mW, so the difference of
       run 34 came with that layout's tree, not with the outline. The plan
       states that no fallback without a skew cost is known.
     - run 36
   * - R64
     - beat_slot and beat_target move behind the new beat gate and launch the
       address of the current-block macros, 96.8 ps in release 2.2 against
       the 80 ps SRAM margin.
     - medium
     - Measured after the change, both outlines.
     - flow SRAM pin groups at SS (6_paths), run 36 and the sign-off slack
   * - R65
     - The multiplier stage enables (336 bits, the plan's largest row) are not
       named in run 34, while an RTL change needs a reason in the activity or
       power report.
     - medium
     - Run 34 now lists the ranking of the trajectory unit's multiplier
       stages from the workload activity.
     - run 34
   * - R66
     - "Function unchanged" rests on the bench alone. Several registers now
       hold where release 2.2 followed its input while their valid is low,
       and the interface specification does not say what res_data carries
       while res_valid is low.
     - medium
     - The interface specification states that res_data is undefined while
       res_valid is low. Random old-against-new runs of traj_table and
       result_arb (200,000 and 300,000 cycles) found no difference under the
       valid bits. The other changed units were compared only through the
       bench, mutants and coverage, and no formal old-against-new proof was
       run (listed).
     - bench, mutants and coverage in the sign-off, run 37
   * - R67
     - The link FIFO's gates carry fwd_rst, and the beat gate replaced no
       multiplexer, since the beat register loaded on every edge.
     - low
     - Text corrected. The beat gate keeps rd_valid, whose reset term stands
       on the core reset's maximum delay exception, and its enable met
       timing in both modes.
     - sign-off slack, run 37
   * - R68
     - res_data already had bank gates, enabled by port_free, which is high
       whenever res_ready is. Its gain comes from opening them only while a
       record is offered, not from taking a reset term off the enable.
     - low
     - RTL comment and plan corrected. The figure holds for a receiver that
       is always ready, as in the workload.
     - none (text)
   * - R69
     - The scan chains join newly gated flops to ungated ones, so hold cells
       may be needed where the plan expects none.
     - low
     - Counted in run 36 from the cell counts, and held by the sign-off's
       hold checks in both modes.
     - sign-off slack (shift and func at FF), gate-level scan shift, run 37
   * - R70
     - The fwd_clk tree loses 336 of its 409 every-edge sinks and gains 16
       gates beside the capture column, so the lanes' spreads must be
       judged again.
     - low
     - Per-lane report rebuilt on both outlines.
     - ``make lanes``, ``views/*_lanes.rpt``, run 37
   * - R71
     - Some large every-edge registers are left without a reason:
       r_data_in (128 bits), the AHB bases and focal on hclk, the AXI tags
       and the fetch context words.
     - low
     - The plan gives each its reason.
     - none (text)
   * - R72
     - ID [7:0] read the SAD columns in revision 2. The 4K build reads
       0xBA7E0211 at the same version 2, with the row class in [7:4], so
       revision 2 software reads 17 SAD columns. The bench does so itself.
       On the 4K RTL the workload prints ``FIGURE sad_columns 17`` and
       registers fails on the ID check.
     - medium
     - The ID row and the 4K section now give [7:4] as the row class and
       [3:0] as the SAD columns, and state that every base build of
       revision 2 reads 0 in [7:4], so software of revision 2 keeps working
       on the base and must take [3:0] on the 4K build. The version stays 2
       because the register map and its behaviour are revision 2's. The
       bench takes the columns from [3:0].
     - registers and workload on both builds, with the exact ID of each
       (0xBA7E0201 and 0xBA7E0211 at N = 1)
   * - R73
     - design_4k.json lists all twelve runs, but two of them fail on the 4K
       RTL. registers reads ID 0xBA7E0211 and FRAME_SIZE 0x1FFF0F00 after
       all ones are written, and wide_rows sends 7,680-pixel rows and loses
       the row records after row 0. Bench, coverage, mutants and gatesim of
       bayonne_me_4k therefore fail. No committed run takes a 4K row of
       3,840 pixels (LB0 and LB1 entry 239, LB2 word 239) or of 3,808 (half
       a quarter beat at the end of each quarter row).
     - medium
     - The bench takes the 4K expectations under BAYONNE_4K: wide_rows at
       3,840 pixels and with 7,680-pixel rows against a clamped WIDTH, and
       registers with the 4K ID and read-back. wide_rows also runs WIDTH
       224, an odd multiple of 32, in both builds. The 3,808 case and the
       periodic write stalls in wide_rows were not added.
     - bench, coverage, mutants and gatesim of bayonne_me_4k, runs 42
       and 43
   * - R74
     - The 4K section states that a block takes at most 1,000 core cycles
       "as in the base", but the base specification has no such figure. It
       is the plan's goal at a mean read latency of 250 ns with res_ready
       high, and without those conditions it cannot be verified. The 18
       cycles of a row prediction are already given under Records. The
       section also opens by saying that the two configurations differ only
       in their line buffers, and then gives the ID and WIDTH differences.
     - medium
     - The throughput subsection is gone, and the section opens with the
       two differences that software sees. The plan's "Line buffers" part
       gives the port rates that keep the base's cycles.
     - workload (526 cycles a block on the 4K build at N = 1), none for the
       text
   * - R75
     - The base's behaviour for WIDTH above 7,680 was not stated at the 4K
       commit. quarter_row_beats is 7 bits (width[12:6] + width[5]) and
       wraps to 0 from 8,160, while up to 8,128 the line buffers hold the row
       (LB0 and LB1 entry 507, LB2 entry 253). A testbench of the pyramid
       alone wrote both planes byte for byte at 8,128, and at 8,160 wrote the
       half plane but not the quarter plane. The statement since added stands under "Row width" of
       the 4K section, and the FRAME_SIZE row does not point to it.
     - medium
     - The statement now follows the register notes, the FRAME_SIZE row
       points to it, and it ends with the rule that software keeps WIDTH at
       or below 7,680. The unsafe range (8,160 to 8,191) is left in the
       released RTL and listed as open for a later change.
     - wide_rows on the base build at 8,128 and 8,160
   * - R76
     - In both builds the writer cannot read LB2 while a half beat for LB2
       is pending (lb2_busy includes half_lb2_pending), and that beat waits
       for the writer to send quarter row z-1 from LB2. A testbench of the
       pyramid alone at WIDTH 256, with wready held low from the moment the
       writer reaches quarter row 0 until 40 cycles after pix_ready falls,
       hung in both builds. In the block the FIFO then overflows, so the
       frame aborts although the stall has ended. Only stalls longer than
       the write buffer covers reach this, so the 210 ns statement holds.
     - low
     - Not changed in this release. The 4K configuration keeps the base's
       behaviour, which the specification already gives for a stall that
       outlasts the line buffers and the write buffer (the FIFO overflows
       and the frame is aborted). A change would make the two builds differ
       under long stalls; it is listed as open for both builds.
     - wstall on both builds for the 210 ns statement; the long-stall case
       stays open
   * - R77
     - The clamp is called write-any, read-legal, but only a WIDTH above
       3,840 is changed, and 0, 100 or 3,839 are stored as written. The
       table's "64 to 7680; 3840 in the 4K configuration" reads as a fixed
       WIDTH. Of a frame with longer rows the section says that no write
       leaves the rows of its planes. It writes nothing to its planes, gets
       the record of row 0 and stays the next frame's reference with no
       complete block row.
     - low
     - The text, the table row and the long-row frame's outcome now read as
       proposed.
     - registers on both builds, with WIDTH 64, 3,840, 3,872, 7,680, 7,712,
       8,128, 8,160 and 8,191 written and read back. The values just below
       and above 3,840 (3,839, 3,841) are not among them, so a mutant of the
       compare's low bits could survive; none did in the 4K draw
   * - R78
     - A quarter row is said to take WIDTH/4 bytes, but at a WIDTH that is an
       odd multiple of 32 its last beat writes 8 zero bytes beyond that (24
       in three quarter rows at 3,808 in the pyramid-alone testbench, in both
       builds). "The 4K configuration leaves the upper half of each row
       pitch unwritten" is not exact either. At 3,840 a half row leaves bytes
       1,920 to 4,095 unwritten, and narrower rows leave more.
     - low
     - The memory layout now says that rows are written in whole beats,
       that a quarter row at an odd multiple of 32 ends in a beat whose upper
       8 bytes are zero, and that the rest of each pitch is never written.
     - wide_rows (open) at WIDTH 3,808, with a check of every byte written
       in the buffer
   * - R79
     - One multiplexer drives lb01_ce, lb01_we, lb01_addr and lb01_wdata to
       both LB0 and LB1 and to both wrappers' clock gate enables, where the
       base has one per macro. The address is last_entry - pix_col[11:3]
       through it. In the plan's arrangement LB0's clock and address corner
       stands at the north edge and LB1's about 50 um lower. Run 40 has LB0
       as the worst SRAM group at +89.9 ps, against the 80 ps that the SRAM
       rule keeps at SS.
     - low
     - None needed while the group keeps 80 ps. Run 41 keeps every group,
       LB0's address worst at +85.7 ps. If it falls below, one address
       multiplexer per macro as in the base, or LB0 in R180 over LB1 in MY.
     - flow SRAM pin groups at SS and sign-off slack, runs 40 and 41
   * - R80
     - Clearing writer_low_pending and writer_low_ready on frame_abort
       changes no data, because LB2 is not written again before the writer
       ends its burst. It costs one LB2 read. A writer_low_ready stuck at 0
       only makes the writer read the low word again. Both mutants change
       only when W beats come, which the bench does not check, so they will
       survive.
     - low
     - No change. The 4K draw of runs 42 and 43 holds no mutant of the two
       flags among its survivors (1, 17 and 102), so the question did not
       arise; a later draw that finds one gets this reason.
     - mutants on bayonne_me_4k, run 42
   * - R81
     - CI runs bench, mutants and coverage on the base alone. ci-signoff
       takes the base configuration, and ci-4k runs placement, the
       floorplan check, the early sign-off and equivalence. The code that
       only BAYONNE_4K compiles (the 4K line buffer ports, the WIDTH clamp,
       the ID field) is therefore simulated by no landing, and equivalence
       proves the 4K netlist equal to that RTL, not the RTL right.
     - high
     - CI now runs the 4K configuration's design, bench and coverage
       checks beside the base's (``make ci-signoff-4k``). Its mutants run in
       every whole sign-off of the 4K level but not in CI, which would
       double CI's longest job; that choice is listed.
     - CI, and the 4K sign-off runs
   * - R82
     - The AXI4 pins keep their base places, which puts axi_awready,
       axi_wready and axi_arready (89.1 to 93.5 um) over RW0 and 85
       axi_rdata pins (161.7 to 171.9 um) over RW2, whose strip is 0.54 um.
       The plan derives neither. In run 40 the path from axi_wready to the
       write buffer's out pointer in the gap, 53 um of wire, has +9.9 ps at
       SS (+33.6 ps on the compact outline), the smallest port margin. The
       0.54 um strip over RW2 is the condition that overflowed over RW0 in
       run 39, and it has held in one layout, run 40.
     - medium
     - The AXI4 group's span on the 4K outline runs from LB0 and LB1 to
       RW2's west edge, and the group rule centres it there, 20.35 um west
       in the base order. The write data pins stand over the write buffer,
       axi_wready at 71.0 um over the out pointer, and no pin over a stacked
       column (41 over RW0).
     - run 41: axi_wready path +22.7 ps in the flow, sign-off worst setup
       +28.8 ps on it, no overflow and no router fault, pin order check
   * - R83
     - The die is 204.228 x 136.890 um, 1.492:1. The plan's 1.4998:1 is the
       core's. A 1.5:1 die of at most 28,000 um2 allows 498 rows (134.46 um),
       0.08 um short of the 134.54 um column of RW2 over CB0.
     - low
     - The channel rule holds every macro pair to 8 um, so the channel
       stays. With no pin over the stacked columns after R82, their strip
       is one row, and 498 rows and 3,755 sites give a die of 204.93 x
       136.62 um, 27,997.5 um2 at 1.500:1, 64.8% at the start.
     - run 41, ``make check-floorplan`` with the new die
   * - R84
     - The floorplan check divides the SAD region's cell area by 40 x
       134.73 um, which now holds CB1 (702 um2) and the blocked 15.3 um
       channel between the current blocks (642 um2). Run 40's 29.8% is 39.7%
       of the 4,045 um2 that can take cells. The plan gives no figure for
       the block's congestion peak.
     - low
     - The check leaves macros and soft-blocked channels inside the region
       out of its area and prints that area. The plan quotes 39.4% of
       4,034 um2 (run 41). Base and compact read as before.
     - run 41, ``make check-floorplan`` on run 37's base and compact DEFs,
       bad cases (no bad case trips the SAD rule yet)
   * - R85
     - Several figures of the part are expected where run 40 has measured
       them. Insertion is expected under the compact's 322 ps because the
       core is 11 um narrower, although the root moved from 38% to 33% of
       the width, and run 40 measured 306.1 ps with 35.7 ps of skew at SS.
       Spares and scan have no figures, where run 40 has 51 groups (1,071
       cells), the farthest flop 35.1 um from a group against the stage's
       36 um, and chains of 407, 614 and 6 x 2,162 flops. The compact's 2.7 mV is its worst drop at
       sign-off, not the bulk, and its free area is 18,380 um2. A 16-beat
       LB2 burst holds the write buffer's input for at least 48 cycles, not
       up to 48.
     - low
     - The plan quotes runs 40 and 41 for the trees, spares and chains,
       states the burst as at least 48 cycles, and keeps the static drop as
       an estimate from the compact's worst 2.7 mV and 18,380 um2.
     - runs 40 and 41, sign-off clocks; ir on the 4K layout (open)
   * - R86
     - The flow now derives the fwd_clk spine stages on every layout, so the
       base's four stages become an outcome of each run (2.8 ps inside a
       15 ps band today), while the released outlines must rebuild
       unchanged. The compact outline fixes its four.
     - low
     - Kept as derived. The base derives its released four with 2.8 ps to
       the mean, and the 4K derives four in run 41 (three in run 40), which
       is what the derivation is for. A layout change that moved the base's
       count would show in the sign-off's record and in the DEF comparison
       that each release run makes against run 37.
     - base and compact rebuilt byte for byte (runs 40 and 41), the release
       run
   * - R87
     - With core_rst_n released at least one clk_core cycle before
       axi_aresetn, as at a power-up in any order, the drain flag was loaded
       low under the port reset, drain_done never rose and the core stayed in
       reset for good.
     - high
     - A port reset clears the port with no drain, so it holds drain_done
       high and draining low.
     - fabric_reset (two release orders and a core reset that ends inside a
       port reset)
   * - R88
     - FRAME_START right after FRAME_END with rows of 800 to 1,536 pixels:
       the header waited for the last frame's B responses longer than 64 IDLE
       words and the FIFO cover, so the FIFO overflowed and the frame was
       lost.
     - high
     - The header no longer waits for B responses. The pyramid takes the new
       frame once the last one is sent, the last frame's count of complete
       block rows finishes apart, and the matcher takes the frame events in
       step with that count.
     - wide_rows (two frames of 1,024 x 32, B responses at 60 ns)
   * - R89
     - A ROW_START 0 one or two cycles behind the frame start shared the
       interpolation, integrator and projection registers with the frame
       step: row 0 and F came out wrong without a flag.
     - high
     - A row marker in the frame step's first two cycles waits for it, the
       step runs only when F is wanted, and row 0 clears the integrator
       after the step's projection has read F. A marker also waits while a
       ring searches for the header's time, and the search loads lo from its
       own probe reads, so a row close behind the header takes the sample
       that the search found, flagged, never the last frame's bracket or
       zeros; and a marker waits while an earlier row is in its first eight
       cycles, which only a restart right behind a row marker can give.
     - samples (no IDLE word after ROW_TIME, headers held behind B
       responses, and headers with 4 to 40 IDLE words, each row checked
       against the sample of the search); link_errors (a restart right
       behind ROW_START 5, with the rings empty and with samples)
   * - R90
     - ENABLE set while a frame that was not taken still arrived: its words
       were checked as stray words between frames and raised LINK_ERROR.
     - medium
     - While ENABLE is clear between frames the stream controller drops
       words until the next FRAME_START.
     - link_errors
   * - R91
     - After a core reset a table entry from before it, with a matching
       valid bit and sequence number, stood in for a missing one.
     - high
     - An entry is present only if the block wrote it for that frame since
       the reset, from the table writer's mark of each entry (R96).
     - core_reset (an aborted reference after a second core reset)
   * - R92
     - A res_ready hold lost row records silently, because the held entry
       took every new record.
     - high
     - Two row records wait in order, and a third is lost and sets the new
       STATUS bit ROW_LOST. The results port counts the markers whose
       records are not yet accepted or lost, so after a hold over several
       markers no block record goes between two row records.
     - backpressure (a covered hold, a long one, and a covered hold released
       after the next marker with eight blocks to a block row); registers
   * - R93
     - A link error inside a row set WBUF_OVERFLOW in about one case in five,
       from a ready computed for the aborted frame's last pixel pair.
     - medium
     - WBUF_OVERFLOW comes only from a FIFO overflow after the core was
       held by the pyramid and before it read the FIFO empty (R98).
     - link_errors (five kinds of error)
   * - R94
     - A reset of the hclk domain alone left the core's copy of ENABLE set,
       so a whole frame inside the reset was taken with the settings of
       before it.
     - high
     - The core clears its copy of ENABLE on the synchronized hclk reset and
       loads no copy until one with ENABLE set arrives.
     - h_reset (whole frames inside the reset; resets at row 10 and row 20
       of a taken frame, released inside it and after it: the frame
       finishes with its held configuration and the next is not taken)
   * - R95
     - The raw reset requests of core_rst_n and hrst_n, which rise as the
       pin falls, qualified registers that they do not reset (AXI4 address
       and beat registers, the results port, the configuration snapshot,
       the AHB response), so an assertion near a clock edge could load some
       and not others. The link FIFO's entry gates did the same with the
       fwd_clk request.
     - high
     - Every request qualifies only through a flop of its clock. The
       crossing entries from hrst_n list each register that takes it as a
       synchronous reset.
     - sign-off crossings check (the hclk domain); make reset-requests
       (every domain, on the RTL of both configurations)
   * - R96
     - The table writer drops its waiting entry when a new one replaces it
       (table B responses later than about three block-row intervals, or a
       long write stall), and the matcher counted every entry of a frame
       that ended with FRAME_END as written, so an entry left in memory with
       a matching valid bit and sequence number stood in for a dropped one.
     - high
     - The table writer marks each entry when its write is accepted, per
       buffer, and the matcher takes only marked entries.
     - core_reset (two rounds of three frames with table B responses 7.8
       and 5.5 us late, over matching entries planted in memory)
   * - R97
     - After a dropped block-row entry the rest of the last frame of a
       stream was never searched, because its block rows waited for a count
       of acknowledged entries that a dropped entry never adds to.
     - high
     - A dropped block-row entry counts as settled once no table write is
       without its response.
     - core_reset (every block record of the third frame within 1,000
       cycles a block of the last table B response, with no frame after it)
   * - R98
     - WBUF_OVERFLOW was lost when the pyramid took pairs again in the few
       cycles between the FIFO overflowing and the overflow event reaching
       the stream controller.
     - medium
     - A hold of the FIFO in a frame counts until the core has read the
       FIFO empty again.
     - wstall (stalls of 1 us and 740 ns, of both write channels and of W
       alone, moved in small steps to the first that overflows the FIFO)
   * - R99
     - A FRAME_START captured as a short axi_aresetn pulse began reached
       the read side after the reset, so its frame was taken, or its
       ROW_TIME was lost and the next word raised LINK_ERROR.
     - high
     - The capture side echoes its permission to accept words back to the
       core, and the FIFO stays closed after a core reset, its words
       dropped, until the echo is low and the FIFO is empty.
     - fabric_reset (pulses of 2 to 6 cycles falling 0.05 to 3.5 ns ahead
       of the capture of a FRAME_START, and two core_rst_n cases)
   * - R100
     - A ROW_START 0 read in the cycle of the frame start counted as a
       later row of the last frame, so the hold-off before row 2 used the
       spacing across the frame gap.
     - medium
     - A marker in the frame start cycle opens the frame.
     - backpressure (seven pairs of frames whose ROW_START 0 follows
       ROW_TIME directly, rows 41 to 43 ns apart)
   * - R101
     - The table writer told the frame of each open table write by a bit
       that toggled at every frame start, so the open writes of frame k
       counted as frame k+2's. Their B responses and drops then counted as
       frame k+2's block rows, and frame k's open writes were not seen as
       an earlier frame's, so the matcher read table entries before their
       B responses.
     - high
     - Each table write carries its frame's buffer, compared with the
       buffer of the frame being written.
     - core_reset (three rounds of a core reset and three frames back to
       back, 64 x 32, 64 x 40 and 128 x 32, with table B responses 3.9 to
       5.8 us late)
