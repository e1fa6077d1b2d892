# Bayonne-ME

Bayonne-ME is the gyro-assisted residual motion estimator of a phone ISP,
one flat block in ASAP7 with 11 SRAMs and its core clock at 1.2 GHz
(833 ps). It captures two 11-bit pixel lanes on their forwarded 800 MHz
clock, writes half and quarter resolution copies of every frame through a
128-bit AXI4 master, predicts each row's displacement from gyro and
lens-shift samples written over AHB-Lite, and searches every 16x16
half-resolution block around that prediction. Row predictions and block
vectors leave on a 64-bit valid/ready results port, and the clocks
(clk_core, fwd_clk, hclk) are asynchronous to each other.

<img src="doc/img/routed.png" width="320" alt="Base outline, routed">

The routed base layout (245.6 x 164.4 um) of run 50, drawn by `make
picture`, with its spare cell groups boxed in yellow.

## Release 3.4

Release 3.4 repairs one fault that simulation of release 3.3 at the ports
found, in RTL shared by all configurations. It signs off the base and the 4K
configuration (rows of at most 3,840 pixels, `design_4k.json`, `make
OUTLINE=4k`) on it, and its compact derivative (215.5 x 143.6 um) passes
the checks of partial runs. Review row R101 gives the fault, its repair and
its test:

- The table writer told which frame an open table write belonged to by a
  bit that toggled at every frame start, so the open writes of frame k
  counted as those of frame k+2. Their B responses and drops counted as
  frame k+2's block rows, and they were not seen as an earlier frame's
  writes, so the matcher could read a table entry before the B response
  of its write. An interconnect that does not order reads behind writes,
  as the integration notes allow, would then return the entry's older
  content: NO_PRED for a block that has a prediction, or after a core
  reset a wrong centre with NO_PRED clear. Each table write now carries
  the buffer of its frame, which the writer compares with the buffer of
  the frame being written.

The interface specification ("Search") now states when a block row is
searched: block row b of a frame waits until b+1 of the frame's block-row
entries have their B responses, and a dropped entry counts once no table
write is open. The RTL repair changes nothing else at the ports, and the
integration notes stand. Outlines, pins, macros and the locked limits are
release 3.0's, and the LEFs are unchanged. The base's global route now
reduces M6 by 0.10, as the compact's does, to keep LB1's foot free of
overflow (run 50). The base holds the cells east of RG1's foot at half
density, and the compact keeps a 3 um strip of its ring channel free of
cells; the timing ECO leaves the lane port buffers and their nets as they
are. The layouts take no ECO or metal change of an earlier release; the
timing ECO stages (`flow/eco.tcl`, `flow/eco_shift.tcl`) are part of every
layout. The patches and scripts of release 1.2's revision 2 ECO, which no
later layout needs, stand in `eco/release-1.2-revision-2/`, outside the
build and CI; they run at commit f3c91ef. Older releases are in the
[release history](doc/releases.rst).

| Target | Limit | Base (run 51) | Compact (run 51, partial runs) | 4K (run 51) |
|---|---|---|---|---|
| Core clock period (period_ns) | 833 ps | 833 ps | 833 ps | 833 ps |
| Sustained cycles per block (bench_block_cycles) | at most 1,000 | 526 | 526 (base run, same RTL and bench) | 526 |
| Prediction latency (bench_max_prediction_latency) | at most 18 core cycles | 16 | 16 (base run, same RTL and bench) | 16 |
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | +28.8, +8.7 ps | +24.2, +6.1 ps | +16.2, +7.0 ps |
| Link window (link_ lanes against fwd_clk, 900/300 ps), func | met | setup +370.7, hold +172.1 ps (SS) | setup +388.6, hold +150.2 ps (SS) | setup +375.5, hold +165.5 ps (SS) |
| AXI4 ports (450 ps budgets), func | met | setup +35.0 ps (SS), hold +19.0 ps (FF) | setup +52.4 ps (SS), hold +15.8 ps (FF) | setup +55.0 ps (SS), hold +14.9 ps (FF) |
| Results port (400 ps budgets), func | met | setup +52.2 ps (SS), hold +31.2 ps (FF) | setup +50.4 ps (SS), hold +25.1 ps (FF) | setup +56.0 ps (SS), hold +24.3 ps (FF) |
| AHB-Lite (1,250 ps budgets), func | met | setup +755.8 ps (SS), hold +11.0 ps (FF) | setup +785.6 ps (SS), hold +10.2 ps (FF) | setup +779.8 ps (SS), hold +11.8 ps (FF) |
| Scan ports in shift (4,000 ps budgets) | met | setup +5,383 ps (SS), hold +25.4 ps (FF) | setup +5,345 ps (SS), hold +14.6 ps (FF) | setup +5,371 ps (SS), hold +17.1 ps (FF) |
| Rotation integrator, 32-bit add and saturate | met in one cycle | +32.8 ps at SS | +31.2 ps at SS | +36.5 ps at SS |
| SRAM pin groups, extra setup slack at SS | 80 ps | 33 of 33 kept, worst +87.4 ps (estimate) | 33 of 33 kept, worst +84.8 ps (estimate) | 33 of 33 kept, worst +108.3 ps (estimate) |
| Power, typical corner, workload (power_mw) | at most 42.0 mW | 31.68 mW | 31.39 mW | 31.88 mW |
| Logic power, power_mw less macro_power_mw | at most 13.0 mW | 12.51 mW | 12.21 mW | 12.38 mW |
| Static IR drop | 3% per rail | 0.60% (4.18 mV, VSS) | 0.36% (2.55 mV, VSS) | 0.53% (3.70 mV, VDD) |
| Insertion delay, SRAM clock pins included, SS / FF | 350 ps (fwd_clk 275) | clk_core 342 / 204, hclk 232 / 140, fwd_clk 146 / 81 ps | clk_core 306 / 176, hclk 198 / 112, fwd_clk 163 / 82 ps | clk_core 310 / 177, hclk 212 / 120, fwd_clk 154 / 86 ps |
| Skew of clk_core and hclk, SS / FF | 80 ps | clk_core 52 / 36, hclk 15 / 15 ps | clk_core 51 / 33, hclk 16 / 13 ps | clk_core 44 / 28, hclk 19 / 14 ps |
| fwd_clk spread across each lane's capture flops, SS / FF | 15 ps | 0.65 / 0.67 ps at worst | 0.69 / 0.71 ps at worst | 0.70 / 0.72 ps at worst |
| Pin-to-D spread in each lane, SS / FF | 25 ps | 3.99 / 0.69 ps at worst | 4.94 / 1.06 ps at worst | 5.16 / 1.18 ps at worst |
| SLVT share | at most 35% of cells | 11.7% | 8.7% | 8.8% |
| Cells | synth_cells at most 54,000; planned 48,000 | 51,562 synthesized, 64,642 final | 51,562 synthesized, 64,184 final | 51,694 synthesized, 64,566 final |
| Outline (die_area_um2) and pins | base at most 40,400 um2; compact 31,000; 4K 28,000 | 40,383 um2, 615 of 615 pins kept, LEF unchanged | 30,949 um2, 615 pins on their base edges in the base order, LEF unchanged | 27,998 um2 (204.93 x 136.62 um), 615 pins on their base edges in the base order, LEF unchanged |
| Routing layers | M1 to M7, every third M7 track free | M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0 | the same as the base | the same as the base |
| DRC, LVS | clean | 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes | the same as the base | the same as the base |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | not signed off as one run: 20 checks of a partial run and gatesim, lock and rebuilt of another pass; function checks as the base (same RTL and bench) | SIGNOFF PASS, 29 checks |

The figures come from the whole sign-off runs with `--record` of run 51 on
the base and the 4K, and from the compact's partial run, on the layouts of
run 50 (commit c178c06, views of de2f114); the port, integrator, SRAM and
clock figures come from `make paths` and `make measure` on the same
layouts.

### Closed in release 3.4

- No table entry is read before the B response of its write (R101,
  core_reset: three rounds of a core reset and three frames back to back,
  64 x 32, 64 x 40 and 128 x 32, with table B responses 3.9, 4.4 and
  5.8 us late). On the release 3.3 RTL the run fails with eight reads that
  overtake their writes, frame 2's entry 0 in every round and frame 0's
  own entries in one.
- Once the next frame has started, a frame's remaining block rows are
  searched as soon as its own table writes have their B responses,
  without waiting for the next frame's (core_reset: three frames of
  64 x 96 with table B responses at once, 4 us and 12 us late; the last
  record of the middle frame comes 3,849 cycles after its last response,
  bound 7,000, with the third frame's three table writes open). This test
  was added after run 51, for a mutant that the run's mutant check left
  alive (prior_pending raised by the third open table write).
- The interface specification states the wait of a block row after a
  dropped table entry as the design has it.
- The base and the 4K are signed off with `--record` (run 51).

### Open in release 3.4

- Compact: not signed off as one whole run in release 3.4, for lack of time
  before landing. Run 51 ran its physical and logic checks in one partial
  run (20 checks pass) and its gate-level runs, lock and rebuild check in
  another, which pass; its design, bench, rtl, coverage and mutant checks
  are the base's, on the same RTL and bench, and its goals and record were
  not judged.
- The release run (`make signoff SIGNOFF_ARGS=--release` from a clean
  checkout) was not run for release 3.4, so no figure was compared with the
  record and no netlist or DEF with a rebuild.
- Mutants: the bars pass on the base (28 of 30 and 17 of 20) and the 4K (28
  of 30 and 18 of 20, survivors 2, 17, 93, 102). The base's survivors are 2
  (matcher_feed filling, timing only), 17 (the table writer's slot_counts
  stuck at 1: the only entry that does not count, the frame entry, is made
  after the next frame's start and carries the buffer of the frame that
  ended, so it is never counted as a block row of the frame being written;
  reasoned, not proved), 93 (prior_pending raised by the third open table
  write whatever its frame), 102 (the pyramid's quarter_valid stuck at 0
  in pipeline_empty) and 110 (row_clamped). A core_reset test added after
  run 51 fails with mutant 93 applied by hand to the RTL. A partial
  sign-off run of the mutant check with the first version of that test
  (64 x 64 frames, two open writes) still left 93 alive, since it needs
  three table writes open; the test now uses 64 x 96 frames, and the
  mutant check has not been run again with it.
- `make mutant-proofs`: mutants 100 and 101 are still proved equal to the
  RTL, but the induction for mutant 111 (row_clamped) no longer closes
  within 4 steps on the matcher of release 3.3 and later, and `make
  mutant-equiv-104` stopped applying its patch with release 3.2's pyramid.
  Neither was investigated; the sign-off's own mutant check does not use
  them.
- Dropped table entries were simulated with late table B responses only.
  Under a write stall long enough to drop an entry, the FIFO would very
  likely overflow first at WIDTH 64 (an estimate, not simulated). The test
  judges the consequences of whatever entries the block drops, not which
  entries it may drop, and its bound of 1,000 cycles a block is about
  twice what the design takes.
- After a dropped entry, the block rows behind it wait until no table
  write is open (interface specification, "Search"), so with table B
  responses that late the search of a frame can lag by several block rows.
- The test of table reads behind their writes (R101) judges the order of
  reads and B responses only. The memory model stores write data at the W
  beat, so a read that overtakes only the B response still returns the new
  entry, and the consequence at the results port (NO_PRED, or a wrong
  centre after a core reset) is not shown. On release 3.3 the early reads
  fell on entries that were dropped anyway. Its third round (128 x 32,
  5.8 us) lies about 7% above the table B latency from which release 3.3
  fails, in a sweep of one seed with no IDLE words between rows. Each round
  checks frames 0 and 2 of three, with no frame dropped for a busy buffer.
- The hold-off test before row 2 cannot see the FIFO, so its window may
  open up to 3 cycles after the design's. It does not check row 1, nor a
  marker that meets the frame start after IDLE words behind a waiting
  header (which needs B responses held over a whole frame).
- The test of resets at a FRAME_START hit 7 of its 18 cases on the release
  3.2 RTL; which ones hit depends on the clock phases, which it does not
  sweep on their own. It takes the core out of reset at the second
  clk_core edge after axi_aresetn rises.
- The WBUF_OVERFLOW sweeps hold the FIFO through a pixel pair waiting for
  the pyramid, not through the pairs after row 0 held at a frame start,
  and check the overflow nearest the threshold only.
- The sign-off crossings check traces only the hclk part of R95. For
  clk_core and fwd_clk the project's own `make reset-requests` stands in.
  It reads the RTL, not the netlist, and finds constants by folding, so it
  can flag a register that only a proof would clear, never pass one that
  breaks the rule.
- A header waits for the B responses of the frame ahead of the last one
  when the last frame started before they arrived (interface
  specification, "Link error count"), so B latencies longer than a frame,
  beyond the integration notes' bound, can overflow the FIFO there with
  LINK_OVERFLOW alone. Seen by reading the RTL, not simulated.
- An AHB address phase whose edge falls inside the setup window of an
  asserting hrst_n can still get OKAY, its write then dropped, as for a
  transfer one cycle earlier.
- A base WIDTH from 8,160 to 8,191 stops the pyramid with the write port
  held until a core reset (interface specification). Software must keep
  WIDTH at or below 7,680.
- The line buffer writer cannot read LB2 while a half beat for LB2 waits on
  it, so a write stall longer than the write buffer covers aborts the frame
  even when it ends before the FIFO would overflow (R76).
- SRAM timing and power rest on typical-only views and the assumed 1.5 mW a
  macro, so SRAM slacks, power_mw and the IR drop are estimates.
- CI runs the 4K mutants only in the whole sign-off (R81). CI passed on a
  clean checkout of release 3.3 (dc7e34d) in 94 minutes. On release 3.4
  only its flow part (`make ci-flow ci-compact ci-4k`) was run before
  landing, on a clean checkout of 647d007, and passed. CI's time at full
  job counts on an idle machine was not measured.
- 4K: the SAD-density rule of the floorplan check has not been seen to fail
  on a 4K bad case. The 4K starts at 65.1% and the compact at 65.9%
  utilization at release 3.0's netlist, not the requirements' 52%, which no
  die of their size can give this netlist (R54); the base keeps its outline
  of RTL freeze. The starting utilization of this release's netlist was
  not recorded.
- The rtl check proves 14,329 of 14,750 registers' next states on the base;
  421 compare points rest on its random runs.
- Left ungated: the AXI4 read data input register, the fetch context words
  and AXI4 tags, the AHB base registers.
- Synchronizer MTBF at 833 ps is not computed, because the kit gives no
  metastability figures (R45).
- The hold-off has no cycle to spare at 833 ps (R52), and a warp engine
  timed from the link must allow 2 cycles of crossing jitter (R53).
- The bench's clk_core runs at 0.834 ns for +period_ns=0.833, because its
  time precision of 1 ps rounds the half period up.
- Cell count: 64,642 final on the base, 64,184 on the compact and 64,566 on
  the 4K outline, against 48,000 planned. The sign-off's size limit passes.
- The revision 2 test runs inside the registers bench run, because the
  design description allows 12 runs. Run 19 found only four spare groups
  within 30 um of the AHB read data registers (R40), which was not measured
  again on later layouts. SAD_COLUMNS = 3 was never routed.

## Hand-off

The committed views are release 3.4's, from run 50's layouts, in `views/`,
`views/compact/` and `views/4k/`.
The [integration notes](doc/integration.rst) end with the compact's and the
4K's differences.

| View | Make target | Where (other outlines: `OUTLINE=compact` or `OUTLINE=4k`) |
|---|---|---|
| GDS | `make views` | build/bayonne_me/views/bayonne_me.gds; build/bayonne_me_compact/views/; build/bayonne_me_4k/views/ |
| LEF (reserved M7 tracks clear), Liberty (func and shift at SS, TT and FF), stand-alone SDC for each mode | `make views-update` | views/bayonne_me.lef, views/bayonne_me_{func,shift}_{SS,TT,FF}.lib, views/bayonne_me_{func,shift}.sdc; views/compact/, views/4k/ |
| Netlist and SPEF (SS, FF) | `make views` | build/bayonne_me/views/; build/bayonne_me_compact/views/; build/bayonne_me_4k/views/ |
| Per-lane skew report | `make lanes` | views/bayonne_me_lanes.rpt; views/compact/, views/4k/ |

TT takes the SS parasitics, because the kit has one set of extraction rules.

## Building

The project needs the sign-off command `signoff` (only SIGNOFF PASS is
signed off), the synthesis, place and route, simulation and equivalence
tools of [tools/README.rst](tools/README.rst), KLayout for the GDS merge,
OpenROAD and ImageMagick for pictures, `patch`, and Verilator for the
bench.

    make ci                        # the test command: source checks beside all three outlines through placement
    make                           # the base layout to GDS, measurements, reports and gate-level runs
    make OUTLINE=compact           # the same for the compact outline, in build/bayonne_me_compact
    make OUTLINE=4k                # the same for the 4K configuration, in build/bayonne_me_4k
    make views views-update        # the hand-off views, copied into views/ (views/compact/, views/4k/)
    make picture                   # doc/img/routed.png (compact and 4K: routed_compact.png, routed_4k.png)
    make signoff                   # the whole sign-off of every outline (SIGNOFF_ARGS=--record or --release)
    make signoff SIGNOFF_ARGS=--release  # the release run, against the record and the committed views
    make OUTLINE=compact signoff-outline  # the whole sign-off of one outline
    make gate-banks                # clock gates by unit, from the last sign-off run's activity
    make power-breakdown           # logic power by group, unit and clock level, from the last sign-off run
    make ir-report                 # worst static drop of each rail and what feeds it, from the last sign-off run
    scripts/run_bench.sh workload  # one bench run

`build/` holds every result and is made anew from the committed files. The
flow takes about 5 minutes from synthesis to GDS on 4 threads for each
outline (run 50), and a whole sign-off of one outline 100 to 130 minutes on
10 to 14 threads (runs 49 and 51).

To rebuild a release, check out its commit in a clean folder next to the
locked limits and run `make signoff SIGNOFF_ARGS=--release` there:
release 3.3 (base and 4K signed off, no release run) at dc7e34d, release 3.2 (all three signed off, no release run) at 7dd00f8, release 3.1 (base and 4K signed off, no release run) at 10ca766, release
3.0 (all three outlines) at 93f3df0, release 2.3 (both outlines) at 985b1bb,
releases 2.2 and 2.1 together at 04a18c0 (both outlines, one after the
other), release 2.1 alone at 7d14c34, release 2.0 at d8f5b0f, release 1.2 and its revision 2 ECO at
f3c91ef (the base, then the ECO on it, both signed off), release 1.1 at
3025b4d and release 1.0 at 0ad85b9.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file, sizes in `bayonne_pkg.sv`
- `tb/`: the testbench, reference model (`tb/model/`) and gate-level benches
- `tests/`: bad cases of the project's checks, and the hold-off unit bench
- `design.json`, `design_4k.json`: the base and 4K design descriptions
- `constraints/`: `func.sdc` and `shift.sdc`
- `flow/`: the Tcl stages, spares and timing ECOs, outlines in `flow/outlines/`
- `eco/`: patches and scripts of earlier ECOs that no layout of this tree
  needs, with the commit at which each runs
- `tools/`: everything that names a tool
- `models/`: behavioural models of the SRAM macros
- `scripts/`: the project's own checks, the GDS merge and small utilities
- `signoff/`: each outline's configuration and limits, and their common part
- `doc/`: specification, plan, review, integration and verification notes,
  [release history](doc/releases.rst), pictures in `doc/img/`
- `runs/`: the table of runs, run records and recorded sign-off figures
- `views/`: the committed hand-off views (`make views-update`, `make lanes`)
