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

The routed base layout (245.6 x 164.4 um) of run 48, drawn by `make
picture`, with its spare cell groups boxed in yellow.

## Release 3.3

Release 3.3 repairs four faults that simulation of release 3.2 at the
ports found, in RTL shared by all configurations. It signs off the base
and the 4K configuration (rows of at most 3,840 pixels, `design_4k.json`,
`make OUTLINE=4k`) on it, and its compact derivative (215.5 x 143.6 um)
passes the checks of partial runs. Review rows R96 to R100 give each
fault, its repair and its test:

- A table entry that the table writer drops, when table B responses come
  later than about three block-row intervals or the write channel stalls
  for several hundred cycles, counted as written, so an entry left in
  memory from before a core reset with a matching valid bit and sequence
  number stood in for it (R96). The writer now marks each entry as its
  write is accepted, and the matcher takes only marked entries, so a
  dropped one is missing (NO_PRED). After a drop the remaining block rows
  of a frame are searched once no table write is open; before, those of
  the last frame of a stream were never searched (R97).
- WBUF_OVERFLOW was lost when a write stall ended as the FIFO overflowed
  (R98). A hold of the FIFO in a frame now counts until the core has read
  the FIFO empty.
- A FRAME_START that the link side took as a short axi_aresetn pulse
  began reached the core after the reset, which raised LINK_ERROR or took
  the frame (R99). After a core reset the link side now stays closed until
  none of the words that it took before is in flight.
- A ROW_START 0 read in the cycle of the frame start counted as a row of
  the last frame, so the hold-off before row 2 used the wrong spacing
  (R100).

The interface specification and the integration notes state what the ports
show after these repairs, and correct four statements: the reference after
an hclk reset, the longest res_ready hold at WIDTH 7,680 (about 9.6 us),
the B latency under which nothing is lost (about 440 ns, from the AXI4
master's 8 writes outstanding) and QOS, which each transfer takes when it
is issued. The entry marks add about 2,000 cells (51,550 synthesized on the
base, limit 54,000). Outlines, pins, macros and the locked limits are
release 3.0's, and the LEFs are unchanged. To keep global route free of
overflow at RG1, the base holds the cells east of RG1's foot at half
density, and the compact reduces M6 by 0.10 and keeps a 3 um strip of its
ring channel free of cells; the timing ECO now leaves the lane port buffers
and their nets as they are (run 48). The layouts take no ECO or metal
change of an earlier release; the timing ECO stages (`flow/eco.tcl`,
`flow/eco_shift.tcl`) are part of every layout. The patches and scripts of
release 1.2's revision 2 ECO, which no later layout needs, stand in
`eco/release-1.2-revision-2/`, outside the build and CI; they run at
commit f3c91ef. Older releases are in the
[release history](doc/releases.rst).

| Target | Limit | Base (run 49) | Compact (run 49, partial runs) | 4K (run 49) |
|---|---|---|---|---|
| Core clock period (period_ns) | 833 ps | 833 ps | 833 ps | 833 ps |
| Sustained cycles per block (bench_block_cycles) | at most 1,000 | 526 | 526 (base run, same RTL and bench) | 526 |
| Prediction latency (bench_max_prediction_latency) | at most 18 core cycles | 16 | 16 (base run, same RTL and bench) | 16 |
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | +19.1, +8.8 ps | +29.3, +7.4 ps | +16.8, +7.3 ps |
| Link window (link_ lanes against fwd_clk, 900/300 ps), func | met | setup +367.0, hold +175.8 ps (SS) | setup +394.8, hold +143.5 ps (SS) | setup +376.5, hold +165.3 ps (SS) |
| AXI4 ports (450 ps budgets), func | met | setup +48.8 ps (SS), hold +16.9 ps (FF) | setup +42.0 ps (SS), hold +19.0 ps (FF) | setup +14.3 ps (SS), hold +16.5 ps (FF) |
| Results port (400 ps budgets), func | met | setup +48.0 ps (SS), hold +23.7 ps (FF) | setup +69.1 ps (SS), hold +25.1 ps (FF) | setup +52.7 ps (SS), hold +25.9 ps (FF) |
| AHB-Lite (1,250 ps budgets), func | met | setup +748.1 ps (SS), hold +11.6 ps (FF) | setup +809.2 ps (SS), hold +13.0 ps (FF) | setup +783.5 ps (SS), hold +11.5 ps (FF) |
| Scan ports in shift (4,000 ps budgets) | met | setup +5,336 ps (SS), hold +15.0 ps (FF) | setup +5,367 ps (SS), hold +10.0 ps (FF) | setup +5,359 ps (SS), hold +24.9 ps (FF) |
| Rotation integrator, 32-bit add and saturate | met in one cycle | +15.1 ps at SS | +56.3 ps at SS | +30.0 ps at SS |
| SRAM pin groups, extra setup slack at SS | 80 ps | 33 of 33 kept, worst +86.3 ps (estimate) | 33 of 33 kept, worst +96.9 ps (estimate) | 33 of 33 kept, worst +93.9 ps (estimate) |
| Power, typical corner, workload (power_mw) | at most 42.0 mW | 31.67 mW | 31.66 mW | 31.75 mW |
| Logic power, power_mw less macro_power_mw | at most 13.0 mW | 12.51 mW | 12.49 mW | 12.24 mW |
| Static IR drop | 3% per rail | 0.56% (3.93 mV, VDD) | 0.37% (2.61 mV, VSS) | 1.06% (7.40 mV, VSS) |
| Insertion delay, SRAM clock pins included, SS / FF | 350 ps (fwd_clk 275) | clk_core 321 / 188, hclk 239 / 142, fwd_clk 141 / 80 ps | clk_core 323 / 187, hclk 206 / 118, fwd_clk 170 / 84 ps | clk_core 297 / 175, hclk 202 / 113, fwd_clk 151 / 83 ps |
| Skew of clk_core and hclk, SS / FF | 80 ps | clk_core 36 / 23, hclk 18 / 11 ps | clk_core 48 / 36, hclk 21 / 17 ps | clk_core 39 / 31, hclk 17 / 12 ps |
| fwd_clk spread across each lane's capture flops, SS / FF | 15 ps | 0.64 / 0.67 ps at worst | 0.68 / 0.69 ps at worst | 0.69 / 0.72 ps at worst |
| Pin-to-D spread in each lane, SS / FF | 25 ps | 4.27 / 0.72 ps at worst | 5.30 / 1.27 ps at worst | 4.71 / 0.95 ps at worst |
| SLVT share | at most 35% of cells | 11.5% | 12.0% | 10.7% |
| Cells | synth_cells at most 54,000; planned 48,000 | 51,550 synthesized, 64,057 final | 51,550 synthesized, 64,427 final | 51,489 synthesized, 64,181 final |
| Outline (die_area_um2) and pins | base at most 40,400 um2; compact 31,000; 4K 28,000 | 40,383 um2, 615 of 615 pins kept, LEF unchanged | 30,949 um2, 615 pins on their base edges in the base order, LEF unchanged | 27,998 um2 (204.93 x 136.62 um), 615 pins on their base edges in the base order, LEF unchanged |
| Routing layers | M1 to M7, every third M7 track free | M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0 | the same as the base | the same as the base |
| DRC, LVS | clean | 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes | the same as the base | the same as the base |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | not signed off as one run: 22 checks of a partial run and gatesim of another pass; function checks as the base (same RTL and bench) | SIGNOFF PASS, 29 checks |

The figures come from the whole sign-off runs with `--record` of run 49 on
the layouts of run 48 (commit 238abce); the port, integrator, SRAM and
clock figures come from `make paths` and `make measure` on the same
layouts.

### Closed in release 3.3

- A dropped table entry is missing, whatever memory holds (R96, core_reset:
  two rounds of a core reset over planted matching entries and three
  frames with table B responses 7.8 and 5.5 us late). The test fails on
  the release 3.2 RTL with 50 blocks that show NO_PRED clear.
- Every block record of the last frame comes after dropped entries, within
  1,000 cycles a block of the last table B response (R97, the same test).
  On the release 3.2 RTL 10 and 8 records never came.
- A write stall that ends as the FIFO overflows sets WBUF_OVERFLOW with
  LINK_OVERFLOW (R98, wstall: three sweeps to the first overflowing
  stall). Release 3.2 read LINK_OVERFLOW alone in all three.
- A FRAME_START captured inside a short axi_aresetn pulse is dropped with
  its frame, with no status bit (R99, fabric_reset: 18 resets around the
  capture). Release 3.2 set LINK_ERROR four times and took two frames.
- A ROW_START 0 in the frame start cycle opens the frame, and block records
  keep out of the hold-off before row 2 (R100, backpressure: seven pairs of
  frames). Release 3.2 offered 13 block records inside it.
- The interface specification and the integration notes state the B
  latency bound, the reference after an hclk reset, the res_ready hold at
  WIDTH 7,680 and QOS as the design has them.
- The base and the 4K are signed off with `--record` (run 49).

### Open in release 3.3

- Compact: not signed off as one whole run in release 3.3, for lack of time
  before landing. Run 49 ran its physical and logic checks in one partial
  run (22 checks pass) and its gate-level runs in another; its lock,
  design, bench, coverage and mutant checks are the base's, on the same RTL
  and bench, and its goals and record were not judged. The gate-level runs
  pass.
- The release run (`make signoff SIGNOFF_ARGS=--release` from a clean
  checkout) was not run for release 3.3, so no figure was compared with the
  record and no netlist or DEF with a rebuild.
- Mutants: the bars pass on the base (28 of 30 and 18 of 20) and the 4K (28
  of 30 and 19 of 20, survivors 2, 17, 101). The base's survivors are 2
  (matcher_feed filling, timing only), 17 (the table writer's slot_counts
  stuck at 1: the only entry that does not count, the frame entry, is made
  after the frame start and always carries the last frame's generation, so
  it is never counted as a block row; reasoned, not proved), 101 (the
  pyramid's pipeline_empty, unreachable) and 110 (row_clamped).
- `make mutant-proofs`: mutants 100 and 101 are still proved equal to the
  RTL, but the induction for mutant 111 (row_clamped) no longer closes
  within 4 steps on the release 3.3 matcher, and `make mutant-equiv-104`
  stopped applying its patch with release 3.2's pyramid. Neither was
  investigated; the sign-off's own mutant check does not use them.
- Dropped table entries were simulated with late table B responses only.
  Under a write stall long enough to drop an entry, the FIFO would very
  likely overflow first at WIDTH 64 (an estimate, not simulated). The test
  judges the consequences of whatever entries the block drops, not which
  entries it may drop, and its bound of 1,000 cycles a block is about
  twice what the design takes.
- After a dropped entry, a block row waits until no table write is open,
  not only for its own entry's response, which the specification states.
  With table B responses that late, the search of a frame can lag by
  several block rows.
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
- CI runs the 4K mutants only in the whole sign-off (R81). A clean checkout
  of 4347de8 ran the flow part of CI (`make ci-flow ci-compact ci-4k`),
  which passed. CI's source checks (the base's lock, design, bench, mutants
  and coverage, the 4K's design, bench and coverage) were not run as CI
  jobs; the whole sign-off runs of run 49 ran them on the same sources.
  CI's time at full job counts on an idle machine was not measured.
- 4K: the SAD-density rule of the floorplan check has not been seen to fail
  on a 4K bad case. The 4K starts at 65.1% and the compact at 65.9%
  utilization at release 3.0's netlist, not the requirements' 52%, which no
  die of their size can give this netlist (R54); the base keeps its outline
  of RTL freeze. The starting utilization of this release's netlist was
  not recorded.
- The rtl check proves 14,330 of 14,750 registers' next states on the base;
  420 compare points rest on its random runs.
- Left ungated: the AXI4 read data input register, the fetch context words
  and AXI4 tags, the AHB base registers.
- Synchronizer MTBF at 833 ps is not computed, because the kit gives no
  metastability figures (R45).
- The hold-off has no cycle to spare at 833 ps (R52), and a warp engine
  timed from the link must allow 2 cycles of crossing jitter (R53).
- The bench's clk_core runs at 0.834 ns for +period_ns=0.833, because its
  time precision of 1 ps rounds the half period up.
- Cell count: 64,057 final on the base, 64,427 on the compact and 64,181 on
  the 4K outline, against 48,000 planned. The sign-off's size limit passes.
  The entry marks took logic power on the base from 12.05 to 12.51 mW,
  under the 13.0 mW limit.
- The revision 2 test runs inside the registers bench run, because the
  design description allows 12 runs. Run 19 found only four spare groups
  within 30 um of the AHB read data registers (R40), which was not measured
  again on later layouts. SAD_COLUMNS = 3 was never routed.

## Hand-off

The committed views are release 3.3's, from run 48's layouts, in `views/`,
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
flow takes about 4 to 5 minutes from synthesis to GDS on 4 threads for
each outline (run 48), and a whole sign-off of one outline about 100
minutes on 12 to 14 threads (run 49).

To rebuild a release, check out its commit in a clean folder next to the
locked limits and run `make signoff SIGNOFF_ARGS=--release` there:
release 3.2 (all three signed off, no release run) at 7dd00f8, release 3.1 (base and 4K signed off, no release run) at 10ca766, release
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
