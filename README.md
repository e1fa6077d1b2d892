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

The routed base layout (245.6 x 164.4 um) of run 44, drawn by `make
picture`, with its 59 spare cell groups boxed in yellow.

## Release 3.1

Release 3.1 repairs nine faults of the RTL that simulation at the ports and
a reading of the reset crossings found in release 3.0, in every
configuration, and rebuilds the three layouts on it: the base, its compact
derivative (215.5 x 143.6 um) and the 4K configuration (rows of at most
3,840 pixels, `design_4k.json`, `make OUTLINE=4k`). Outlines, pins, macros
and the locked limits are release 3.0's. The interface specification and
the integration notes state what changed at the ports: back-to-back frames
no longer wait for B responses, a res_ready hold loses row records only
past a stated rule and then sets the new STATUS bit 7 (ROW_LOST), and the
resets may end in any order. The review rows R87 to R95 give each fault,
its repair and its test. The new layouts take no ECO or metal change of an
earlier release; the timing ECO stages (`flow/eco.tcl`, `flow/eco_shift.tcl`)
are part of every layout. Older releases are in the
[release history](doc/releases.rst).

| Target | Limit | Base (run 45) | Compact (run 45, layout checks) | 4K (run 45) |
|---|---|---|---|---|
| Core clock period (period_ns) | 833 ps | 833 ps | 833 ps | 833 ps |
| Sustained cycles per block (bench_block_cycles) | at most 1,000 | 526 | 526 (base run, same RTL and bench) | 526 |
| Prediction latency (bench_max_prediction_latency) | at most 18 core cycles | 16 | 16 (base run, same RTL and bench) | 16 |
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | +23.6, +9.7 ps | +15.5, +7.2 ps | +22.0, +7.5 ps |
| Link window (link_ lanes against fwd_clk, 900/300 ps), func | met | setup +377.4, hold +163.1 ps (SS) | setup +381.3, hold +158.3 ps (SS) | setup +380.8, hold +159.6 ps (SS) |
| AXI4 ports (450 ps budgets), func | met | setup +38.8 ps (SS), hold +19.2 ps (FF) | setup +12.3 ps (SS), hold +15.9 ps (FF) | setup +17.5 ps (SS), hold +25.2 ps (FF) |
| Results port (400 ps budgets), func | met | setup +47.0 ps (SS), hold +23.5 ps (FF) | setup +72.4 ps (SS), hold +30.4 ps (FF) | setup +92.9 ps (SS), hold +31.8 ps (FF) |
| AHB-Lite (1,250 ps budgets), func | met | setup +761.2 ps (SS), hold +12.9 ps (FF) | setup +779.4 ps (SS), hold +8.0 ps (FF) | setup +831.9 ps (SS), hold +6.4 ps (FF) |
| Scan ports in shift (4,000 ps budgets) | met | setup +5,364 ps (SS), hold +19.2 ps (FF) | setup +5,366 ps (SS), hold +21.3 ps (FF) | setup +5,394 ps (SS), hold +23.4 ps (FF) |
| Rotation integrator, 32-bit add and saturate | met in one cycle | +33.1 ps at SS | +32.3 ps at SS | +39.4 ps at SS |
| SRAM pin groups, extra setup slack at SS | 80 ps | 33 of 33 kept, worst +85.7 ps (estimate) | 33 of 33 kept, worst +85.0 ps (estimate) | 33 of 33 kept, worst +93.1 ps (estimate) |
| Power, typical corner, workload (power_mw) | at most 42.0 mW | 31.32 mW | 31.08 mW | 31.08 mW |
| Logic power, power_mw less macro_power_mw | at most 13.0 mW | 12.15 mW | 11.90 mW | 11.58 mW |
| Static IR drop | 3% per rail | 0.42% (2.93 mV, VDD) | 0.46% (3.23 mV, VSS) | 0.36% (2.54 mV, VDD) |
| Insertion delay, SRAM clock pins included, SS / FF | 350 ps (fwd_clk 275) | clk_core 345 / 209, hclk 247 / 147, fwd_clk 159 / 94 ps | clk_core 327 / 189, hclk 228 / 129, fwd_clk 155 / 79 ps | clk_core 314 / 180, hclk 221 / 125, fwd_clk 159 / 92 ps |
| Skew of clk_core and hclk, SS / FF | 80 ps | clk_core 46 / 37, hclk 25 / 19 ps | clk_core 57 / 38, hclk 25 / 18 ps | clk_core 40 / 27, hclk 20 / 15 ps |
| fwd_clk spread across each lane's capture flops, SS / FF | 15 ps | 0.64 / 0.67 ps at worst | 0.67 / 0.69 ps at worst | 0.66 / 0.68 ps at worst |
| Pin-to-D spread in each lane, SS / FF | 25 ps | 4.27 / 0.72 ps at worst | 4.72 / 0.96 ps at worst | 4.22 / 0.81 ps at worst |
| SLVT share | at most 35% of cells | 8.7% | 9.6% | 8.5% |
| Cells | synth_cells at most 54,000; planned 48,000 | 49,038 synthesized, 64,102 final | 49,038 synthesized, 62,952 final | 49,056 synthesized, 62,390 final |
| Outline (die_area_um2) and pins | base at most 40,400 um2; compact 31,000; 4K 28,000 | 40,383 um2, 615 of 615 pins kept, LEF unchanged | 30,949 um2, 615 pins on their base edges in the base order, LEF unchanged | 27,998 um2 (204.93 x 136.62 um), 615 pins on their base edges in the base order, LEF unchanged |
| Routing layers | M1 to M7, every third M7 track free | M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0 | the same as the base | the same as the base |
| DRC, LVS | clean | 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes | the same as the base | the same as the base |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | not signed off: 24 checks of a run without the bench pass; goals could not judge the bench figures (base: 526, 16) | SIGNOFF PASS, 29 checks |

The figures come from the sign-off runs with `--record` of run 45 on the
layouts of run 44 (commit 78f56a5); the port, integrator, SRAM and clock
figures come from `make paths` and `make measure` on the same layouts.

### Closed in release 3.1

- A core reset no longer outlives its pin when core_rst_n is released
  before axi_aresetn, at power-up or later (R87, fabric_reset).
- A frame may follow FRAME_END on the next word at any width, and slow B
  responses no longer make its header wait in front of the FIFO (R88,
  wide_rows).
- Row 0 and the frame step never share the trajectory pipeline, however
  close ROW_START 0 comes to the header (R89, samples).
- ENABLE set during a frame that was not taken raises no link error (R90),
  and a link error no longer sets WBUF_OVERFLOW (R93, link_errors).
- After a core reset a table entry counts only if the block wrote it since
  the reset (R91, core_reset).
- A res_ready hold keeps two row records in order and reports a further
  loss in STATUS bit 7, ROW_LOST (R92, backpressure, registers).
- A reset of the hclk domain alone takes no new frame until ENABLE is set
  again (R94, h_reset).
- No raw reset request qualifies a register that it does not reset (R95).
  The sign-off crossings check covers the hclk domain with a narrowed
  waiver, and `make reset-requests` (in CI) checks every domain on the RTL
  of both configurations. It fails on the release 3.0 RTL and on its bad
  case.
- Each test fails on the release 3.0 RTL and passes on the repaired one, in
  both configurations. The interface specification, the integration notes
  and the plan are corrected where they misstated the design or left it
  open, and describe the repaired design.
- SRAM clock gates take the feed with the least arrival and wire, which
  brought the base's clk_core insertion from 353.4 to 344.8 ps (run 44).
- Base and 4K: SIGNOFF PASS with `--record` (run 45).

### Open in release 3.1

- The compact outline is not signed off in this release. Its run 45 left
  out design, bench, coverage and mutants, which the base's run judged on
  the same RTL and bench, to end within the time set for the release. Its
  24 other checks passed, and it ended in SIGNOFF FAIL on goals alone,
  because a run without the bench measures no bench_block_cycles and
  bench_max_prediction_latency to judge. A whole run on it is still to be
  made.
- The release run (`make signoff SIGNOFF_ARGS=--release` from a clean
  checkout) was not run for release 3.1, so no figure was compared with the
  record and no netlist or DEF with a rebuild.
- Mutants: the bars pass on the base (28 of 30, 17 of 20). The survivors
  are 2 (matcher_feed filling, timing only), 17 (the prediction table's
  slot counts, not analysed again), 102 (the pyramid's pipeline_empty,
  unreachable), 111 (row_clamped, release 3.0's 110 with its reason) and
  104, new: the stream controller's load of WIDTH at FRAME_START, which no
  test changed between FRAME_START and ROW_TIME. A test added after run 45
  catches it on the RTL changed by hand, and the bench passes with it on
  both configurations; the mutant check was not run again before release
  (CI runs it on the base).
- The sign-off crossings check traces only the hclk part of R95. For
  clk_core and fwd_clk the project's own `make reset-requests` stands in.
  It reads the RTL, not the netlist, and finds constants by folding, so it
  can flag a register that only a proof would clear, never pass one that
  breaks the rule.
- The trajectory's tracker spends 3 cycles re-reading its lower sample after
  the header search. A row 0 that comes in that window (fewer than 64 IDLE
  words after ROW_TIME) takes zeros with its flags, not the nearest sample,
  as in release 3.0. The bench accepts any of the 32 newest samples for rows
  within 64 words of ROW_TIME, which is looser than the specification.
- A header waits for the B responses of the frame ahead of the last one
  when the last frame started before they arrived (interface
  specification, "Link error count"). With B latencies longer than a frame
  (about 1.4 us at 64 x 32) the FIFO can overflow there with LINK_OVERFLOW
  alone. Seen by reading the RTL, not simulated.
- Under a write stall of several hundred cycles the prediction table's
  waiting entry can be replaced, so that entry is never written, and the
  matcher counts it as written (as in release 3.0).
- Rows that follow each other within 9 cycles, which only an abort and
  restart can give, overwrite the trajectory context of the first.
- When res_ready rises with two row records queued, a block record can go
  between them if the second is still in the pipeline. Not simulated.
- An AHB address phase whose edge falls inside the setup window of an
  asserting hrst_n can still get OKAY, its write then dropped, as for a
  transfer one cycle earlier.
- The h_reset test lowers hrst_n between frames, so a frame in progress
  finishing with its held configuration is not judged there.
- A base WIDTH from 8,160 to 8,191 stops the pyramid with the write port
  held until a core reset (interface specification). Software must keep
  WIDTH at or below 7,680.
- The line buffer writer cannot read LB2 while a half beat for LB2 waits on
  it, so a write stall longer than the write buffer covers aborts the frame
  even when it ends before the FIFO would overflow (R76).
- SRAM timing and power rest on typical-only views and the assumed 1.5 mW a
  macro, so SRAM slacks, power_mw and the IR drop are estimates.
- CI runs the 4K mutants only in the whole sign-off (R81). CI passed from a
  clean checkout of 78f56a5 with reduced job counts at low priority beside
  the sign-off runs (78 min). Its time at full job counts on an idle
  machine, against the aim of 20 minutes, was not measured.
- 4K: the SAD-density rule of the floorplan check has not been seen to fail
  on a 4K bad case. The 4K starts at 64.8% and the compact at 65.6%
  utilization, not the requirements' 52%, which no die of their size can
  give this netlist (R54); the base keeps its outline of RTL freeze (50.1%
  with this netlist).
- The rtl check proves 13,704 of 14,127 registers' next states on the base;
  423 compare points rest on its random runs.
- Left ungated: the AXI4 read data input register, the fetch context words
  and AXI4 tags, the AHB base registers.
- Synchronizer MTBF at 833 ps is not computed, because the kit gives no
  metastability figures (R45).
- The hold-off has no cycle to spare at 833 ps (R52), and a warp engine
  timed from the link must allow 2 cycles of crossing jitter (R53).
- The bench's clk_core runs at 0.834 ns for +period_ns=0.833, because its
  time precision of 1 ps rounds the half period up.
- Cell count: 64,102 final on the base, 62,952 on the compact and
  62,390 on the 4K outline, against 48,000 planned. The sign-off's size
  limit passes.
- The revision 2 test runs inside the registers bench run, because the
  design description allows 12 runs. Only four spare groups stand within
  30 um of the AHB read data registers (R40). SAD_COLUMNS = 3 was never
  routed.

## Hand-off

The committed views are release 3.1's, from run 44's layouts, in `views/`,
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
flow takes under 3 minutes from synthesis to GDS on 4 threads for each
outline, and a whole sign-off of one outline about 77 minutes on 10 threads
(run 45).

To rebuild a release, check out its commit in a clean folder next to the
locked limits and run `make signoff SIGNOFF_ARGS=--release` there: release
release 3.0 (all three outlines) at 93f3df0, release 2.3 (both outlines) at 985b1bb,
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
- `tools/`: everything that names a tool
- `models/`: behavioural models of the SRAM macros
- `scripts/`: the project's own checks, the GDS merge and small utilities
- `signoff/`: each outline's configuration and limits, and their common part
- `doc/`: specification, plan, review, integration and verification notes,
  [release history](doc/releases.rst), pictures in `doc/img/`
- `runs/`: the table of runs, run records and recorded sign-off figures
- `views/`: the committed hand-off views (`make views-update`, `make lanes`)
