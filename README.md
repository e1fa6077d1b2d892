# Bayonne-ME

Bayonne-ME is the gyro-assisted residual motion estimator of a phone ISP,
one flat block in ASAP7. Releases 2.1 and 2.2 run its core clock at 1.2 GHz
(833 ps): release 2.1 in the base outline (245.6 x 164.4 um) and release
2.2, its compact derivative, in 215.5 x 143.6 um. Release 2.3 is the
low-power revision of both, with the same function, period, outlines and
pins and a logic power under 13.0 mW on each. Release 2.0 ran it at
1.1 GHz (909 ps), and releases 1.0 to 1.2 at 1.0 GHz. It captures two 11-bit
pixel lanes on their forwarded 800 MHz clock, writes half and quarter
resolution copies of every frame to system memory through a 128-bit AXI4
master, predicts each row's displacement from gyro and lens-shift samples
written over AHB-Lite, and searches every 16x16 half-resolution block around
that prediction. Row predictions and block vectors leave on a 64-bit
valid/ready results port. It has three asynchronous clocks (clk_core,
fwd_clk, hclk), the modes func and shift, and 11 SRAMs.

<img src="doc/img/routed.png" width="400" alt="Base outline, release 2.3"> <img src="doc/img/routed_compact.png" width="351" alt="Compact outline, release 2.3">

The pictures are the routed layouts of release 2.3, base (left) and compact
(right), from run 37, drawn by `make picture` and `make OUTLINE=compact
picture` at the same scale. The yellow boxes are the spare cell groups (59
and 58), kept for metal-only changes.

## Status: release 2.3 (base and compact) at 1.2 GHz, signed off

Release 2.3 gates the clocks of 1,711 register bits that took every edge
while holding, and takes the logic power (power_mw less macro_power_mw, TT,
on the workload) from 14.27 to 11.91 mW on the base and from 14.41 to
11.94 mW on the compact outline, against the goal of at most 13.0 mW.
Function, period, memories, outlines, pins and port budgets are unchanged. It
is **signed off**: a clean checkout of commit 985b1bb, next to the locked limits, ran `make signoff SIGNOFF_ARGS=--release`, which built and signed off both outlines, and each ended in SIGNOFF PASS (30 checks, logic_power_mw at most 13.0 among the goals), with every figure equal to run 37's record and the committed views equal to the ones built (run 38, `runs/38-release-2.3.rst`). Nothing is listed as pending. The
plan's part "Power recovery" derives the measure and weighs the others, and
R62 to R71 are its review. Run 34 breaks the power of release 2.2 down, and
run 37 records both outlines' sign-off.

### Releases 2.2 and 2.1

Release 2.2 is release 2.1's block, RTL and function (revision 2, ID
version 2) in a die of 30,949 um2 (goal at most 31,000, 23% under the
base's 40,383), with every interface on its base edge in the base order. It
is **signed off**: a clean checkout of commit 04a18c0, next to the locked
limits, ran `make signoff SIGNOFF_ARGS=--release`, which built and signed
off both outlines, and each ended in SIGNOFF PASS (30 checks, die_area_um2
at most 31,000 and period_ns at most 0.833 among the compact's goals), with
every figure equal to its recorded run and the committed views of each equal
to the ones built (run 33, `runs/33-release-2.2.rst`). The RTL is release
2.0's, and nothing is listed as pending. Release 2.1, the base outline, is built
unchanged by the same flow (run 31) and signed off in the same release run.

Release 2.1 (833 ps) was first signed off from a clean checkout of 7d14c34
(run 27), release 2.0 (909 ps) from d8f5b0f (run 24), and release 1.2, the
base with spare cells and its revision 2 ECO, from f3c91ef (run 20).

| Target | Limit | Release 2.3 base, 833 ps (runs 37, 38) | Release 2.3 compact, 833 ps (runs 37, 38) | Release 2.2 compact, 833 ps (runs 32, 33) | Release 2.1, 833 ps (runs 26, 27) | Release 2.0, 909 ps (runs 23, 24) | Release 1.2 revision 2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|---|---|---|---|---|
| Core clock period (period_ns) | 833 ps for the 1.2 GHz grade, 909 ps for 2.0, 1,000 ps before | 833 ps | 833 ps | 833 ps | 833 ps | 909 ps | 1,000 ps | 1,000 ps | 1,000 ps |
| Power, typical corner, workload (power_mw) | at most 42.0 mW | 31.08 mW | 31.11 mW | 33.58 mW | 33.44 mW | 32.71 mW | 31.81 mW | 31.26 mW | 67.9 mW |
| Logic power, power_mw less macro_power_mw | at most 13.0 mW (16.27 mW up to release 2.2) | 11.91 mW | 11.94 mW | 14.41 mW | 14.27 mW | 13.54 mW | 12.65 mW | 12.09 mW | 20.34 mW |
| Synthesized cells (synth_cells) | at most 54,000 | 50,632 | 50,632 | 51,077 | 51,077 | 49,972 | 49,791 (patched RTL) | 49,522 | 60,227 |
| Sustained cycles per block (bench_block_cycles) | at most 1,000 | 526 | 526 | 526 | 526 | 518 | 518 | 518 | 518 |
| Prediction latency (bench_max_prediction_latency) | at most 18 core cycles | 16 | 16 | 16 | 16 | 16 | 16 | 16 | 16 |
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | +17.7, +11.6 ps | +23.6, +7.4 ps | +21.1, +6.5 ps | +28.0, +7.2 ps | +28.9, +9.6 ps | +40.6, +10.6 ps | +38.4, +11.2 ps | +37.9, +8.4 ps |
| Link window (link_ lanes against fwd_clk, 900/300 ps) | met | setup +375.9, hold +164.8 ps (SS) | setup +388.6, hold +149.7 ps (SS) | setup +290.8, hold +263.8 ps (SS) | setup +291.6, hold +263.5 ps (SS) | setup +295.5, hold +259.3 ps (SS) | +305.0, +249.1 ps | +304.8, +249.4 ps | +293.2, +261.8 ps |
| AXI4 ports (450 ps budgets) | met | setup +28.6 ps (SS), hold +18.3 ps (FF) | setup +33.6 ps (SS), hold +16.1 ps (FF) | setup +42.5 ps (SS), hold +16.9 ps (FF) | setup +51.7 ps (SS), hold +19.4 ps (FF) | setup +69.7 ps (SS), hold +27.7 ps (FF) | +121.3, +22.3 ps | +122.1, +19.2 ps | +130.0, +26.3 ps |
| Results port (400 ps budgets) | met | setup +84.4 ps (SS), hold +33.6 ps (FF) | setup +41.2 ps (SS), hold +37.4 ps (FF) | setup +89.5 ps (SS), hold +29.3 ps (FF) | setup +92.9 ps (SS), hold +33.4 ps (FF) | setup +125.2 ps (SS), hold +38.6 ps (FF) | +160.2, +48.3 ps | +149.2, +42.2 ps | +151.2, +29.9 ps |
| AHB-Lite (1,250 ps budgets) | met | setup +737.6 ps (SS), hold +14.4 ps (FF) | setup +799.3 ps (SS), hold +9.2 ps (FF) | setup +818.0 ps (SS), hold +13.0 ps (FF) | setup +771.2 ps (SS), hold +14.4 ps (FF) | setup +746.4 ps (SS), hold +9.0 ps (FF) | +755.3, +11.0 ps | +785.3, +12.3 ps | +788.4, +13.7 ps |
| Scan ports in shift (4,000 ps budgets) | met | setup +5,376 ps (SS), hold +25.8 ps (FF) | setup +5,347 ps (SS), hold +25.1 ps (FF) | setup +5,379 ps (SS), hold +19.1 ps (FF) | setup +5,364 ps (SS), hold +17.4 ps (FF) | setup +5,326 ps (SS), hold +19.7 ps (FF) | +5,278, +15.1 ps | +5,274, +15.9 ps | +5,280, +28.1 ps |
| Rotation integrator, 32-bit add and saturate | met in one cycle | +32.6 ps at SS, 833 ps | +16.0 ps at SS, 833 ps | +58.8 ps at SS, 833 ps | +41.6 ps at SS, 833 ps | +49.6 ps at SS, 909 ps | +84.4 ps at 1 GHz | +131.2 ps | +111.3 ps |
| Insertion delay, SRAM clock pins included, SS / FF | 350 ps (fwd_clk 275) | clk_core 334 / 201, hclk 217 / 129, fwd_clk 157 / 92 ps | clk_core 322 / 185, hclk 205 / 120, fwd_clk 164 / 82 ps | clk_core 331 / 187, hclk 188 / 111, fwd_clk 100 / 58 ps | clk_core 331 / 190, hclk 201 / 119, fwd_clk 101 / 59 ps | clk_core 330 / 194, hclk 197 / 113, fwd_clk 106 / 59 ps | 336 / 196, 198 / 120, 102 / 60 ps | 331 / 196, 190 / 112, 105 / 61 ps | 291 / 174, 160 / 96, 101 / 58 ps |
| Skew of clk_core and hclk, SS / FF | 80 ps | clk_core 52 / 39, hclk 25 / 18 ps | clk_core 48 / 36, hclk 22 / 16 ps | clk_core 64 / 39, hclk 20 / 14 ps | clk_core 42 / 25, hclk 29 / 20 ps | clk_core 45 / 31, hclk 31 / 17 ps | 53 / 33, 31 / 22 ps | 53 / 33, 19 / 12 ps | 30 / 22, 21 / 10 ps |
| fwd_clk spread across each lane's capture flops, SS / FF | 15 ps | 0.64 / 0.66 ps at worst | 1.23 / 1.27 ps at worst | 0.66 / 0.68 ps at worst | 0.65 / 0.67 ps at worst | 0.65 / 0.68 ps at worst | 0.64 / 0.67 ps | 0.65 / 0.67 ps | 0.64 / 0.67 ps |
| Pin-to-D spread in each lane, SS / FF | 25 ps | 4.27 / 0.72 ps at worst | 4.83 / 1.02 ps at worst | 4.82 / 1.01 ps at worst | 4.27 / 0.72 ps at worst | 4.27 / 0.72 ps at worst | 2.04 / 0.27 ps | 2.04 / 0.27 ps | 3.99 / 0.69 ps |
| Clock gate enables, setup at SS; registers behind gates, hold at FF | met | +70.7 ps, +12.0 ps (1,273 gates) | +34.0 ps, +7.5 ps (1,273 gates) | +64.7 ps, +9.3 ps | +64.3 ps, +11.0 ps | +86.6 ps, +9.0 ps | +86.0, +11.0 ps | +81.8, +11.7 ps | no such gates |
| SRAM pin groups, extra setup slack at SS | 80 ps | 33 of 33 kept, worst +85.5 ps (estimate) | 33 of 33 kept, worst +87.8 ps (estimate) | 33 of 33 kept, worst +87.2 ps (estimate) | 33 of 33 kept, worst +85.4 ps (estimate) | 33 of 33 kept, worst +100.3 ps (estimate) | 33 of 33, +80.5 ps | 33 of 33, +94.2 ps | +154.8 ps |
| SLVT share | at most 35% of cells | 10.4% | 8.6% | 9.6% | 9.0% | 6.1% | 4.0% | 4.3% | 5.7% |
| Static IR drop | 3% per rail | 0.51% (3.55 mV, VSS) | 0.39% (2.71 mV) | 0.43% (3.0 mV) | 0.73% (5.1 mV, VSS) | 0.68% (4.8 mV, VDD) | 0.59% (4.1 mV, VDD) | 0.50% (3.5 mV) | 0.81% (5.7 mV) |
| Routing layers | M1 to M7, every third M7 track free | M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0 | M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0 | M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0 | M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0 | M2 to M7 signal, reserved M7 tracks free, 0 router faults | the same | the same | the same |
| DRC, LVS | clean | 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes | 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes | 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes | 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes | 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes | the same | the same | the same |
| Outline (die_area_um2) and pins | at most 40,400 um2 and the pins of release 1.2; compact: at most 31,000 um2, each edge in the base order | 40,383 um2, 615 of 615 pins kept, LEF unchanged | 30,949 um2, 615 pins on their base edges in the base order, LEF unchanged | 215.460 x 143.640 um (30,949 um2, goal at most 31,000), 615 pins on their base edges in the base order | 40,383 um2, 615 of 615 pins kept | die 245.592 x 164.430 um (40,383 um2), 615 of 615 pins where release 1.2 put them | 40,383 um2 | the same | the same |
| Cells | planned 48,000, within the sign-off size check | 50,632 synthesized, 54,400 placed (1,239 spares), 64,027 final | 50,632 synthesized, 54,284 placed (1,218 spares), 64,383 final | 51,077 synthesized, 55,544 placed (1,260 spares), 64,669 final | 51,077 synthesized, 55,660 placed (1,260 spares), 64,452 final | 49,972 synthesized, 54,695 placed (1,197 spares), 63,320 final | 49,791, 54,015, 61,789 | 49,522, 52,818, 61,518 | 60,227, 64,247, 67,592 |
| Scan shift through every chain, four-state reset | all chains, no unknown control output | 8 chains pass; 0 unknown outputs | 8 chains pass; 0 unknown outputs | 8 chains pass; 0 unknown outputs | 8 chains pass; 0 unknown outputs | 8 chains pass on the final netlist, the 8 LINK_ERRORS flops in them; 0 unknown outputs | 8 chains pass, count flops in no chain | the same | the same |

Release 2.3's sign-off figures (power, logic power, cells, slack, IR drop,
DRC, LVS) come from run 37 (`runs/37-release-2.3-record.rst`), equal in the
release run 38, and its port, integrator, gate, SRAM and clock figures from
`make paths` and `make measure` on the same layouts at commit 7234c08.
Release 2.2's sign-off figures (power, logic power, cells, slack, IR drop,
DRC, LVS) come from run 32 (`runs/32-release-2.2-record.rst`), equal in the
release run 33, its port, integrator, gate and SRAM figures from the flow's
own extraction in `make OUTLINE=compact paths`, and its clock figures from
`make OUTLINE=compact measure`, on the same layout (run 30,
`runs/30-compact-layout.rst`). Release 2.1's sign-off figures come from run
26 (`runs/26-release-2.1-record.rst`), its port, integrator, gate and SRAM
figures from `make paths`, and its clock figures from `make measure`, on the
same layout (run 25, `runs/25-grade-833-layout.rst`). Release 2.0's figures
are those of runs 23 and 24 at commit d8f5b0f (`runs/24-release-2.0.rst`),
release 1.2's those of runs 19 and 20 at commit f3c91ef
(`runs/20-release-1.2.rst`), release 1.1's those of commit 3025b4d and runs
16 and 17 (`runs/16-release-1.1.rst`), and release 1.0's those of commit
0ad85b9 and run 13 (`runs/13-release.rst`). The steps of the grades are runs
21 to 27 and the plan's "Speed grade" section, those of the compact outline
runs 28 to 33 and the plan's "Compact derivative" section.

The compact outline starts at 65.9% utilization, not the 52% that the
requirements give for the block's outline: no die of 31,000 um2 can hold
this netlist at 52% (R54). The base keeps its outline of RTL freeze.

To rebuild a release, check out its commit in a clean folder next to the
locked limits and run `make signoff SIGNOFF_ARGS=--release` there: release
2.3 (both outlines) at 985b1bb, releases 2.2 and 2.1 together at 04a18c0 (both outlines, one after the other),
release 2.1 alone at 7d14c34, release 2.0 at d8f5b0f, release 1.2 and its
revision 2 ECO at f3c91ef (builds the base, then the ECO on it, and signs off
both), release 1.1 at 3025b4d, release 1.0 at 0ad85b9.

### Closed in release 2.3

- Logic power at most 13.0 mW on both outlines: 11.91 mW on the base and
  11.94 mW on the compact outline (14.27 and 14.41 in release 2.2),
  every other limit of release 2.2 kept (run 37, release run 38).
- The breakdown of release 2.2's logic power by group, unit and clock level
  (`make power-breakdown`, run 34), which found that 1,651 clk_core registers
  taking every edge drew as much clock pin power as 11,443 gated ones, and
  that logic leakage is only 0.09 mW.
- Clock gates on 17 register groups, 1,711 bits, that held on most of their
  edges. Where the exact load condition carries a reset request from its pin,
  on which synthesis keeps the multiplexer, an explicit gate opens on flops
  only. The locked bench passes, and values differ from release 2.2 only
  while their valid bits are low (plan, "Power recovery"; R62 to R71).
- fwd_clk's capture spine is fed through four buffers, because the gated
  FIFO entries moved the clock's mean arrival, from which the port budgets
  count, 100 ps past the capture flops.
- The shift hold ECO holds the buffer chains in front of the SRAM inputs,
  so that every SRAM pin group keeps its 80 ps.
- The RTL check passes on both outlines with no [[retimed]] entry. It pairs
  no register of an unpacked array by name, and the SAD column's arrays are
  now packed. Run 32's cause (repair rebuilt the logic) was wrong and is
  corrected there.
- The compact outline's static drop is explained (run 35, `make
  ir-report`): the worst place is one clock buffer on a rail that starts at
  a macro's halo, and the plan's estimate is corrected (R60).
- CI (`make ci`, through `.ci/run` with an empty HOME) passed from a clean
  checkout of 7234c08 in 12 min 58 s and of 15f68c3 in 14 min 4 s (beside the release run), with the power breakdown's and the IR
  report's bad cases among its checks.

### Closed in release 2.2

- The compact outline: 215.46 x 143.64 um (30,948.7 um2), all seven tall
  SRAMs in one row along the north edge with the logic in one band below,
  the rings at the band's west end, a routing strip over the row, partial
  blockages at the line buffer channel mouths and over the SAD region
  (plan, "Compact derivative"; runs 28 to 30). Three arrangements were
  tried; the first one (line buffers south) failed at global route (run 28).
- Every check of the sign-off on the compact layout with its own locked
  limits (run 32) and the release run from a clean checkout (run 33).
- Both outlines from one flow: `make OUTLINE=compact`, settings in
  `flow/outlines/`, each outline with its own build, sign-off configuration,
  views and picture. The base builds release 2.1's final DEF, GDS and
  netlist unchanged at the same thread count (run 31).
- Pins placed by whole groups found by port name, each edge in the base
  order, checked on the placed DEF and the LEF (`make pins-test` shows the
  order check failing).
- The global route stage reads the router's own overflow figures and fails
  when the repaired route has overflow or a report is missing or unread;
  before, a missing report file read as no overflow (`make overflow-test`,
  in CI). Both outlines start detailed routing with no overflow.
- The floorplan check holds each outline to its own die and band, with a
  compact bad case. A sparse tile whose flops lie beyond every spare group
  gets one of its own (the base has none).
- The plan's compact part and its review, findings R54 to R61, each with its
  fix or reason and its run.
- CI (`make ci`, through `.ci/run` with an empty HOME) places both outlines
  and passed from a clean checkout of 04a18c0 in 12 min 22 s.

### Closed in release 2.1

- The whole sign-off at 833 ps with the locked limits (run 26) and the
  release run from a clean checkout (run 27), with the gate-level bench on
  both netlists for every seed and the workload at 833 ps.
- No RTL change: synthesis at 833 ps met every class at placement (+7.4 ps
  with ideal clocks), and every class met after routing. The 1.2 GHz part
  of the plan (`doc/plan.rst`, "Speed grade") and its review, findings R50
  to R53 (`doc/design_review.rst`), each with its fix or reason and its run.
- Detailed routing starts with no global route overflow: the line buffer
  readers are placed beside their read pins, M6 keeps a smaller reserve, and
  the macro blockages reach one gcell out (run 25). Routing is split into a
  global and a detailed stage, and the global stage reports the overflow.
- The SRAM input nets are left out of the shift hold ECO, which had taken
  LB1's write data under its 80 ps margin (run 25).
- The result port hold-off is derived for each grade (24 cycles, 20.0 ns at
  833 ps, no cycle to spare), and a unit bench of result_arb checks it and
  fails on 23 cycles (`make hold-off-test`, in CI).
- Backpressure and core_reset with seeds 1 to 13 and every other run with
  seeds 1 to 3 at 833 ps on the RTL before any layout.
- Pins, outline and LEF equal release 2.0's (615 of 615 pins where release
  1.2 put them).
- CI (`make ci`, through `.ci/run` with an empty HOME) passed from a clean
  checkout of 9419678 in 13 min 11 s, the hold-off unit bench and its short
  case among its checks.

### Closed in release 2.0

- The whole sign-off at 909 ps with the locked limits (run 23) and the
  release run from a clean checkout (run 24), with the gate-level bench on
  both netlists for every seed.
- CI (`make ci`, through `.ci/run` with an empty HOME) passed from a clean
  checkout of d8f5b0f in 12 min 32 s.
- Revision 2 folded into the RTL and the testbench, which now equals the
  locked revision 2 bench; the 8 LINK_ERRORS flops are ordinary scan flops
  in the chains.
- The speed grade plan (`doc/plan.rst`, "Speed grade") and its review,
  findings R41 to R49 (`doc/design_review.rst`), each with its fix or
  reason and its run.
- No RTL change for timing: synthesis at 909 ps closed every class at
  placement. Two RTL changes from the gate-level bench at 909 ps: a 24-cycle
  hold-off of block records ahead of a row marker, and a block record that
  is complete when a core reset is requested is delivered.
- The clk_core tree: one feed net a SRAM clock gate (run 22).
- Pins kept where release 1.2 put them, placed from a table written from
  its LEF and checked on every `make views` (`make pins-test` shows the
  check failing on a moved pin).

### Closed in release 1.2

- Every sign-off check on the base and on revision 2, with the locked
  limits: lock, design, bench, coverage, mutants, gate-level simulation,
  equivalence, RTL match, structure, crossings, placement, macros, grid,
  routing, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks,
  electrical, sdc, constrained, exceptions, goals and record; for revision 2
  also frozen (base layers, pins and outline kept) and the rebuilt views.
- Revision 2 as a metal-only ECO: 88 spare cells used from 12 groups (76
  patch gates, 8 flops and 4 clock buffers), 0 hold buffers, 132 nets
  routed again, no base cell added, removed, moved or resized, fillers kept.
- The spare plan (`doc/plan.rst`, "Spare cells" and "Revision 2 ECO") and
  its review, findings R33 to R40 (`doc/design_review.rst`), each with its
  test or run.
- The revision 2 bench (now in `tb/`, with `tb/link_error_count.svh`):
  every link error kind, the hold at 255, hrst_n alone in mid-traffic, a
  read in the first cycle after each reset, ID version 2. It fails on the
  revision 1 RTL. Mutants on the patched RTL pass both bars.
- The project's own checks, each seen to fail on its case in `tests/cases`
  or on a scratch run: `make measure`, `make lanes`, `make gate-sims`,
  `make check-scan-enable`, `make gate-banks`, `make check-floorplan`
  (spare flops off the chains, SI tied), the revision 2 ECO's
  hold, slew and clock slew mending (at f3c91ef), the GDS merge and the views checks.
- Hand-off views of revision 2 (below), committed in `views/` and compared
  with each build.
- CI (`make ci`, through `.ci/run` with an empty HOME) passed from a clean checkout of commit f3c91ef in 6 min 57 s, with revision 2's lock, design and bench beside the base's checks.

### Open in release 2.3

- SRAM timing and power rest on typical-only views and the assumed 1.5 mW a
  macro, so SRAM slacks, power_mw and the IR drop are estimates. The logic
  power is the figure that the gates decide.
- Mutants: the bars pass on both outlines, with four survivors. Mutant 1
  (matcher_feed filling, timing only) and 102 (the pyramid's
  pipeline_empty, 104 in release 2.2) as before. Mutant 17 makes the
  prediction table's slot load on every edge, which no output can show,
  since the slot is read only while slot_valid. Mutant 110 lets row_clamped
  load in every planning state, and was not analysed further. The bench is
  locked, so no test was added.
- "Function unchanged" rests on the locked bench, the mutants and coverage,
  and on random old-against-new runs of traj_table and result_arb. No formal
  proof of the old RTL against the new was run (R66).
- The rtl check proves 13,593 of 14,016 registers' next states on the base;
  423 compare points rest on its random runs, as in release 2.2.
- Left ungated and recorded as the next candidates: the AXI4 read data input
  register (128 bits, enable only from the rvalid pin), the fetch context
  words and AXI4 tags (arrays written at a run-time index), the AHB base
  registers on hclk.
- The base's clk_core insertion is 334 ps and the compact's integrator has
  +16.0 ps at SS. The hold buffers grew by about 760 on the base, because
  scan chains now join gated and ungated flops.
- Compact: the placer raises the target density to 0.81 because the free
  area is small, so the outline's setting of 0.75 is a floor. The compact
  starts at 65.9% utilization, not the 52% that the requirements give for
  the block's outline (R54).
- Synchronizer MTBF at 833 ps is not computed; the kit gives no
  metastability figures (R45).
- The hold-off has no cycle to spare at 833 ps, and the top-level bench
  cannot see it one cycle short (R52); the unit bench covers it outside the
  sign-off. A warp engine timed from the link must allow 2 cycles of
  crossing jitter (R53).
- The bench's clk_core runs at 0.834 ns for +period_ns=0.833, because its
  time precision of 1 ps rounds the half period up.
- Cell count: 54,400 placed and 64,027 final on the base, 54,284 placed and
  64,383 final on the compact outline, against 48,000 planned. The
  sign-off's size limit passes.
- The revision 2 test runs inside the registers bench run, because the
  design description allows 12 runs.
- Only four spare groups stand within 30 um of the AHB read data registers
  (R40).
- SAD_COLUMNS = 3 was never routed.

### Hand-off

The committed hand-offs are release 2.3, from run 37's layouts, in `views/`
(base) and `views/compact/`
(`doc/integration.rst`, whose last section gives what differs for the
compact outline).

| View | Make target | Where (compact: `OUTLINE=compact`) |
|---|---|---|
| GDS | `make views` | build/bayonne_me/views/bayonne_me.gds; build/bayonne_me_compact/views/ |
| LEF, reserved M7 tracks clear | `make views-update` | views/bayonne_me.lef; views/compact/bayonne_me.lef |
| Liberty, func and shift at SS, TT and FF | `make views-update` | views/bayonne_me_{func,shift}_{SS,TT,FF}.lib; views/compact/ |
| SDC for each mode, stand-alone | `make views-update` | views/bayonne_me_func.sdc, views/bayonne_me_shift.sdc; views/compact/ |
| Netlist and SPEF (SS, FF) | `make views` | build/bayonne_me/views/; build/bayonne_me_compact/views/ |
| Per-lane skew report | `make lanes` | views/bayonne_me_lanes.rpt; views/compact/bayonne_me_lanes.rpt |
| Integration notes | | doc/integration.rst |

TT takes the SS parasitics, because the kit has one set of extraction rules.

## Using it

Tools the project needs: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), synthesis, place and route, the
simulator and the equivalence checker named in `tools/README.rst`, KLayout
for the GDS merge, OpenROAD and ImageMagick for pictures, `patch`, and
Verilator for the bench.

    make ci                        # the test command: source checks beside both outlines through placement
    make                           # the base layout to GDS, measurements, reports and gate-level runs
    make OUTLINE=compact           # the same for the compact outline, in build/bayonne_me_compact
    make views views-update        # the hand-off views, copied into views/ (compact: views/compact/)
    make picture                   # doc/img/routed.png (compact: doc/img/routed_compact.png)
    make signoff                   # the whole sign-off of both outlines (SIGNOFF_ARGS=--record or --release)
    make OUTLINE=compact signoff-outline  # the whole sign-off of one outline
    make gate-banks                # clock gates by unit, from the last sign-off run's activity
    make power-breakdown           # logic power by group, unit and clock level, from the last sign-off run
    make ir-report                 # worst static drop of each rail and what feeds it, from the last sign-off run
    scripts/run_bench.sh workload  # one bench run

`build/` holds every result and is made anew from the committed files. The
flow takes about 3 minutes from synthesis to GDS on 10 threads, for either
outline. The whole sign-off of one outline took 36 minutes on 12 threads
(run 26, base) and 33 minutes (run 32, compact), and `make signoff` from a
clean checkout, with both layouts and both sign-offs, 73 minutes on 12 threads (run 33).
In release 2.3 the whole sign-off took 42 minutes for the base on 10 threads
and 32 minutes for the compact outline on 12 (run 37), and the release run
76 minutes on 12 threads (run 38).
Release 2.1 alone took 38 minutes (run 27) and release 2.0 41 minutes
(run 24).

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; `bayonne_pkg.sv` holds the sizes.
- `tb/`: the self-checking testbench, the reference model (`tb/model/`), and
  the gate-level scan and reset benches.
- `constraints/`: `func.sdc` and `shift.sdc`.
- `flow/`: the Tcl stages, the spare stage and the timing ECOs, with each
  outline's floorplan settings in `flow/outlines/`; `tools/`: everything
  that names a tool.
- `scripts/`: the project's own checks, the GDS merge and small utilities.
- `signoff/`: the sign-off configuration of each outline, their common
  part, and the locked limits of each.
- `doc/`: the interface specification, plan, design review, integration notes
  and verification plan.
- `runs/`: the table of runs, a record of each run that decided something,
  and the recorded sign-off figures.
- `views/`: the committed hand-off views of release 2.1, and in
  `views/compact/` those of release 2.2, generated by `make views-update`
  and `make lanes`.
