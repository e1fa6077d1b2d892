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

The routed base layout (245.6 x 164.4 um) of run 37, drawn by `make
picture`, with its 59 spare cell groups boxed in yellow.

## Release 3.0

The base and its compact derivative (215.5 x 143.6 um) take rows of up to
7,680 pixels. Release 3.0 adds the 4K configuration, the same block with
256x64 line buffers (LB0 to LB2) for rows of at most 3,840 pixels, selected
by BAYONNE_4K in `design_4k.json`. It has its own outline (`make
OUTLINE=4k`) and locked limits, those of the compact with a die of at most
28,000 um2. The interface specification's section "The 4K configuration"
gives what software sees of it. Base and compact keep release 2.3's RTL and
layouts byte for byte, so their figures are release 2.3's. All three are
signed off in release 3.0 (run 42 for the 4K, and the release [run 43](runs/43-release-3.0.rst)).
Older releases are in the [release history](doc/releases.rst).

| Target | Limit | Base (run 37 at 7234c08, release runs 38 and 43) | Compact (run 37 at 7234c08, release runs 38 and 43) | 4K (run 42 at a0e2719, release run 43) |
|---|---|---|---|---|
| Core clock period (period_ns) | 833 ps | 833 ps | 833 ps | 833 ps |
| Sustained cycles per block (bench_block_cycles) | at most 1,000 | 526 | 526 | 526 |
| Prediction latency (bench_max_prediction_latency) | at most 18 core cycles | 16 | 16 | 16 |
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | +17.7, +11.6 ps | +23.6, +7.4 ps | +28.8, +8.3 ps |
| Link window (link_ lanes against fwd_clk, 900/300 ps), func | met | setup +375.9, hold +164.8 ps (SS) | setup +388.6, hold +149.7 ps (SS) | setup +378.4, hold +161.9 ps (SS) |
| AXI4 ports (450 ps budgets), func | met | setup +28.6 ps (SS), hold +18.3 ps (FF) | setup +33.6 ps (SS), hold +16.1 ps (FF) | setup +22.7 ps (SS), hold +20.1 ps (FF) |
| Results port (400 ps budgets), func | met | setup +84.4 ps (SS), hold +33.6 ps (FF) | setup +41.2 ps (SS), hold +37.4 ps (FF) | setup +94.9 ps (SS), hold +26.5 ps (FF) |
| AHB-Lite (1,250 ps budgets), func | met | setup +737.6 ps (SS), hold +14.4 ps (FF) | setup +799.3 ps (SS), hold +9.2 ps (FF) | setup +777.7 ps (SS), hold +12.7 ps (FF) |
| Scan ports in shift (4,000 ps budgets) | met | setup +5,376 ps (SS), hold +25.8 ps (FF) | setup +5,347 ps (SS), hold +25.1 ps (FF) | setup +5,363 ps (SS), hold +20.1 ps (FF) |
| Rotation integrator, 32-bit add and saturate | met in one cycle | +32.6 ps at SS | +16.0 ps at SS | +59.6 ps at SS |
| SRAM pin groups, extra setup slack at SS | 80 ps | 33 of 33 kept, worst +85.5 ps (estimate) | 33 of 33 kept, worst +87.8 ps (estimate) | 33 of 33 kept, worst +85.7 ps (estimate) |
| Power, typical corner, workload (power_mw) | at most 42.0 mW | 31.08 mW | 31.11 mW | 31.51 mW |
| Logic power, power_mw less macro_power_mw | at most 13.0 mW | 11.91 mW | 11.94 mW | 12.01 mW |
| Static IR drop | 3% per rail | 0.51% (3.55 mV, VSS) | 0.39% (2.71 mV) | 0.72% (5.04 mV, VSS) |
| Insertion delay, SRAM clock pins included, SS / FF | 350 ps (fwd_clk 275) | clk_core 334 / 201, hclk 217 / 129, fwd_clk 157 / 92 ps | clk_core 322 / 185, hclk 205 / 120, fwd_clk 164 / 82 ps | clk_core 323 / 188, hclk 167 / 92, fwd_clk 155 / 89 ps |
| Skew of clk_core and hclk, SS / FF | 80 ps | clk_core 52 / 39, hclk 25 / 18 ps | clk_core 48 / 36, hclk 22 / 16 ps | clk_core 41 / 29, hclk 15 / 9 ps |
| fwd_clk spread across each lane's capture flops, SS / FF | 15 ps | 0.64 / 0.66 ps at worst | 1.23 / 1.27 ps at worst | 0.66 / 0.68 ps at worst |
| Pin-to-D spread in each lane, SS / FF | 25 ps | 4.27 / 0.72 ps at worst | 4.83 / 1.02 ps at worst | 4.53 / 0.86 ps at worst |
| SLVT share | at most 35% of cells | 10.4% | 8.6% | 8.7% |
| Cells | synth_cells at most 54,000; planned 48,000, within the sign-off size check | 50,632 synthesized, 54,400 placed (1,239 spares), 64,027 final | 50,632 synthesized, 54,284 placed (1,218 spares), 64,383 final | 49,743 synthesized, 1,113 spares in 53 groups, 62,907 final |
| Outline (die_area_um2) and pins | base at most 40,400 um2 with the pins of release 1.2; compact at most 31,000 um2, each edge in the base order; 4K at most 28,000 um2 | 40,383 um2, 615 of 615 pins kept, LEF unchanged | 30,949 um2, 615 pins on their base edges in the base order, LEF unchanged | 27,998 um2 (204.93 x 136.62 um, 1.5:1), 615 pins on their base edges in the base order |
| Starting utilization | 52% | the outline of RTL freeze, sized at 52% | 65.9% (R54) | 64.8% (plan, "4K derivative") |
| Routing layers | M1 to M7, every third M7 track free | M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0 | the same as the base | the same as the base |
| DRC, LVS | clean | 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes | the same as the base | the same as the base |
| Scan shift through every chain, four-state reset | all chains, no unknown control output | 8 chains pass; 0 unknown outputs | 8 chains pass; 0 unknown outputs | 8 chains pass; 0 unknown outputs |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks (runs 38 and 43) | SIGNOFF PASS, 30 checks (runs 38 and 43) | SIGNOFF PASS, 29 checks with the record (run 42), 30 at release (run 43) |
| Whole sign-off time | | 42 min on 10 threads (run 37) | 32 min on 12 threads (run 37) | 43 min on 10 threads (run 42), 37 min on 12 (run 43) |

The base and compact sign-off figures come from [run
37](runs/37-release-2.3-record.rst), equal in the release [run
38](runs/38-release-2.3.rst); the port, integrator, SRAM and clock figures
come from `make paths` and `make measure` on the same layouts at commit
7234c08. The 4K figures come from [run 42](runs/42-4k-record.rst) on run
41's layout (commit a0e2719), with `make OUTLINE=4k paths measure` on it.
The release [run 43](runs/43-release-3.0.rst) built all three from a clean
checkout of 93f3df0 and ended in SIGNOFF PASS on each, 30 checks, in
2 h 19 min on 12 threads, with every figure within 2% of the record and the
netlists and final DEFs equal to those of runs 37 and 42.

### Closed in release 3.0

- The 4K configuration in the RTL under BAYONNE_4K, with the row class in
  ID[7:4] and WIDTH held to 3,840 (interface specification, "The 4K
  configuration"). Without the define the preprocessed RTL is release
  2.3's. The bench runs its twelve runs on either configuration, with the
  widest rows, rows beyond each limit, each reset alone and the first
  access after each reset ([verification notes](doc/verification.rst)).
- The specification states what the base does with a WIDTH above 7,680:
  up to 8,128 the frame is processed, from 8,160 the pyramid stops and
  only a core reset recovers the block (listed below).
- The plan's part "4K derivative" and its review (R72 to R86).
- The 4K outline (`flow/outlines/4k.tcl`, `make OUTLINE=4k`): runs 39 and 40
  (first arrangements), run 41 (1.5:1 die, AXI4 pins over the write
  buffer) and run 42 (SIGNOFF PASS with the locked limits).
- The fwd_clk spine's stage count is derived on each layout from fwd_clk's
  mean arrival at its registers; the compact outline keeps its released
  four, where the rule would give three.
- Base and compact rebuild with byte-identical synthesized netlists and
  final DEFs to run 37's at its thread counts (runs 40 and 41), and pass
  the release run 43.
- Mutant 110 is caught on the 4K draw and explained on the base; mutant 102
  is shown unreachable.
- CI runs the 4K configuration's bench and coverage and takes the 4K outline
  through placement.
- The README keeps the current release; older ones are in
  [doc/releases.rst](doc/releases.rst).

### Open in release 3.0

- SRAM timing and power rest on typical-only views and the assumed 1.5 mW a
  macro, so SRAM slacks, power_mw and the IR drop are estimates. The logic
  power is the figure that the gates decide.
- Mutants: the bars pass on both configurations. The base keeps four
  survivors: 1 (matcher_feed filling, timing only), 17 (the prediction
  table's slot loads on every edge; not analysed again), 102 (the pyramid's
  pipeline_empty, unreachable) and 110 (row_clamped, whose old equivalence
  proof no longer closes on this RTL, so it stays a survivor with its
  reason). The 4K draw keeps 1, 17 and 102.
- A base WIDTH from 8,160 to 8,191 stops the pyramid with the write port
  held until a core reset (interface specification). Software must keep
  WIDTH at or below 7,680; the RTL is not changed in this release.
- In both configurations the line buffer writer cannot read LB2 while a
  half beat for LB2 waits on it, so a write stall longer than the write
  buffer covers aborts the frame even when it ends before the FIFO would
  overflow (R76). The 4K keeps the base's behaviour.
- CI runs the 4K mutants only in the whole sign-off, not on every landing
  (R81). CI passed from a clean checkout of 93f3df0 with reduced job counts
  at low priority beside the release run (45 min there); its time at full
  job counts on an idle machine, against the aim of 20 minutes, was not
  measured.
- 4K: the SAD-density rule of the floorplan check, whose area was corrected
  in run 41, has not been seen to fail on a 4K bad case; its clk_core pin
  band is its own (25 to 35%). It starts at 64.8% utilization, not the
  requirements' 52%, which no die of 28,000 um2 can give this netlist.
  The trajectory unit's power rose by 0.21 mW against the compact, not
  traced.
- "Function unchanged" in release 2.3 rests on the locked bench, the mutants
  and coverage, and on random old-against-new runs of traj_table and
  result_arb. No formal proof of the old RTL against the new was run (R66).
- The rtl check proves 13,593 of 14,016 registers' next states on the base.
  423 compare points rest on its random runs, as in release 2.2.
- Left ungated and recorded as the next candidates: the AXI4 read data input
  register (128 bits, enable only from the rvalid pin), the fetch context
  words and AXI4 tags (arrays written at a run-time index), the AHB base
  registers on hclk.
- The base's clk_core insertion is 334 ps and the compact's integrator has
  +16.0 ps at SS. The hold buffers grew by about 760 on the base, because
  scan chains now join gated and ungated flops.
- Compact: the placer raises the target density to 0.81 because the free
  area is small, so the outline's 0.75 is a floor. It starts at 65.9%
  utilization, not the requirements' 52%, which no die of 31,000 um2 can
  give this netlist (R54). The base keeps its outline of RTL freeze.
- Synchronizer MTBF at 833 ps is not computed, because the kit gives no
  metastability figures (R45).
- The hold-off has no cycle to spare at 833 ps, and only the unit bench,
  outside the sign-off, sees it one cycle short (R52). A warp engine timed
  from the link must allow 2 cycles of crossing jitter (R53).
- The bench's clk_core runs at 0.834 ns for +period_ns=0.833, because its
  time precision of 1 ps rounds the half period up.
- Cell count: 54,400 placed and 64,027 final on the base, 54,284 placed and
  64,383 final on the compact outline, 62,907 final on the 4K outline,
  against 48,000 planned.
  The sign-off's size limit passes.
- The revision 2 test runs inside the registers bench run, because the
  design description allows 12 runs.
- Only four spare groups stand within 30 um of the AHB read data registers
  (R40).
- SAD_COLUMNS = 3 was never routed.

## Hand-off

The committed views are release 2.3's, from run 37's layouts, in `views/`
and `views/compact/`, and the 4K's, from run 41's layout, in `views/4k/`.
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
flow takes about 3 minutes from synthesis to GDS on 10 threads for the base
or compact outline, and under 4 minutes on 7 threads for the 4K outline.

To rebuild a release, check out its commit in a clean folder next to the
locked limits and run `make signoff SIGNOFF_ARGS=--release` there: release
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
- `tools/`: everything that names a tool
- `models/`: behavioural models of the SRAM macros
- `scripts/`: the project's own checks, the GDS merge and small utilities
- `signoff/`: each outline's configuration and limits, and their common part
- `doc/`: specification, plan, review, integration and verification notes,
  [release history](doc/releases.rst), pictures in `doc/img/`
- `runs/`: the table of runs, run records and recorded sign-off figures
- `views/`: the committed hand-off views (`make views-update`, `make lanes`)
