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
layouts, so their figures are release 2.3's. Their sign-off in release 3.0
and that of the 4K outline are pending (`4K?`). Older releases are in the
[release history](doc/releases.rst).

| Target | Limit | Base (run 37 at 7234c08, release run 38 at 985b1bb) | Compact (run 37 at 7234c08, release run 38 at 985b1bb) | 4K (`4K?`) |
|---|---|---|---|---|
| Core clock period (period_ns) | 833 ps | 833 ps | 833 ps | `4K?` |
| Sustained cycles per block (bench_block_cycles) | at most 1,000 | 526 | 526 | `4K?` |
| Prediction latency (bench_max_prediction_latency) | at most 18 core cycles | 16 | 16 | `4K?` |
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | +17.7, +11.6 ps | +23.6, +7.4 ps | `4K?` |
| Link window (link_ lanes against fwd_clk, 900/300 ps), func | met | setup +375.9, hold +164.8 ps (SS) | setup +388.6, hold +149.7 ps (SS) | `4K?` |
| AXI4 ports (450 ps budgets), func | met | setup +28.6 ps (SS), hold +18.3 ps (FF) | setup +33.6 ps (SS), hold +16.1 ps (FF) | `4K?` |
| Results port (400 ps budgets), func | met | setup +84.4 ps (SS), hold +33.6 ps (FF) | setup +41.2 ps (SS), hold +37.4 ps (FF) | `4K?` |
| AHB-Lite (1,250 ps budgets), func | met | setup +737.6 ps (SS), hold +14.4 ps (FF) | setup +799.3 ps (SS), hold +9.2 ps (FF) | `4K?` |
| Scan ports in shift (4,000 ps budgets) | met | setup +5,376 ps (SS), hold +25.8 ps (FF) | setup +5,347 ps (SS), hold +25.1 ps (FF) | `4K?` |
| Rotation integrator, 32-bit add and saturate | met in one cycle | +32.6 ps at SS | +16.0 ps at SS | `4K?` |
| SRAM pin groups, extra setup slack at SS | 80 ps | 33 of 33 kept, worst +85.5 ps (estimate) | 33 of 33 kept, worst +87.8 ps (estimate) | `4K?` |
| Power, typical corner, workload (power_mw) | at most 42.0 mW | 31.08 mW | 31.11 mW | `4K?` |
| Logic power, power_mw less macro_power_mw | at most 13.0 mW | 11.91 mW | 11.94 mW | `4K?` |
| Static IR drop | 3% per rail | 0.51% (3.55 mV, VSS) | 0.39% (2.71 mV) | `4K?` |
| Insertion delay, SRAM clock pins included, SS / FF | 350 ps (fwd_clk 275) | clk_core 334 / 201, hclk 217 / 129, fwd_clk 157 / 92 ps | clk_core 322 / 185, hclk 205 / 120, fwd_clk 164 / 82 ps | `4K?` |
| Skew of clk_core and hclk, SS / FF | 80 ps | clk_core 52 / 39, hclk 25 / 18 ps | clk_core 48 / 36, hclk 22 / 16 ps | `4K?` |
| fwd_clk spread across each lane's capture flops, SS / FF | 15 ps | 0.64 / 0.66 ps at worst | 1.23 / 1.27 ps at worst | `4K?` |
| Pin-to-D spread in each lane, SS / FF | 25 ps | 4.27 / 0.72 ps at worst | 4.83 / 1.02 ps at worst | `4K?` |
| SLVT share | at most 35% of cells | 10.4% | 8.6% | `4K?` |
| Cells | synth_cells at most 54,000; planned 48,000, within the sign-off size check | 50,632 synthesized, 54,400 placed (1,239 spares), 64,027 final | 50,632 synthesized, 54,284 placed (1,218 spares), 64,383 final | `4K?` |
| Outline (die_area_um2) and pins | base at most 40,400 um2 with the pins of release 1.2; compact at most 31,000 um2, each edge in the base order; 4K at most 28,000 um2 | 40,383 um2, 615 of 615 pins kept, LEF unchanged | 30,949 um2, 615 pins on their base edges in the base order, LEF unchanged | `4K?` |
| Starting utilization | 52% | the outline of RTL freeze, sized at 52% | 65.9% (R54) | `4K?` |
| Routing layers | M1 to M7, every third M7 track free | M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0 | the same as the base | `4K?` |
| DRC, LVS | clean | 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes | the same as the base | `4K?` |
| Scan shift through every chain, four-state reset | all chains, no unknown control output | 8 chains pass; 0 unknown outputs | 8 chains pass; 0 unknown outputs | `4K?` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 30 checks (run 38) | SIGNOFF PASS, 30 checks (run 38) | `4K?` |
| Whole sign-off time | | 42 min on 10 threads (run 37) | 32 min on 12 threads (run 37) | `4K?` |

The sign-off figures come from [run 37](runs/37-release-2.3-record.rst),
equal in the release [run 38](runs/38-release-2.3.rst) (both outlines from a
clean checkout of 985b1bb, 76 minutes on 12 threads). The port, integrator,
SRAM and clock figures come from `make paths` and `make measure` on the same
layouts at commit 7234c08.

### Closed in release 3.0

- The 4K configuration in the RTL under BAYONNE_4K, with the row class in
  ID[7:4] and WIDTH held to 3,840 (interface specification, "The 4K
  configuration"). Bench runs: `4K?`
- The plan's 4K part and its review: `4K?`
- The 4K outline (`flow/outlines/`, `make OUTLINE=4k`), its layout and its
  sign-off with the locked limits: `4K?`
- Base and compact signed off again, unchanged: `4K?`
- The release run of all three outlines from a clean checkout: `4K?`
- CI with the 4K outline: `4K?`

### Open in release 3.0

- SRAM timing and power rest on typical-only views and the assumed 1.5 mW a
  macro, so SRAM slacks, power_mw and the IR drop are estimates. The logic
  power is the figure that the gates decide.
- `4K?` Mutants: the bars pass on both outlines, with four survivors:
  1 (matcher_feed filling, timing only), 102 (the pyramid's pipeline_empty,
  104 in release 2.2), 17 (the prediction table's slot loads on every edge,
  which no output shows, since the slot is read only while slot_valid) and
  110 (row_clamped loads in every planning state, not analysed further).
  The bench is locked, so no test was added (`4K?`).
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
  64,383 final on the compact outline (4K: `4K?`), against 48,000 planned.
  The sign-off's size limit passes.
- The revision 2 test runs inside the registers bench run, because the
  design description allows 12 runs.
- Only four spare groups stand within 30 um of the AHB read data registers
  (R40).
- SAD_COLUMNS = 3 was never routed.

## Hand-off

The committed views are release 2.3's, from run 37's layouts, in `views/`
and `views/compact/`, and the 4K's go in `views/4k/` (`4K?`). The
[integration notes](doc/integration.rst) end with the compact's differences.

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

    make ci                        # the test command: source checks beside both outlines through placement
    make                           # the base layout to GDS, measurements, reports and gate-level runs
    make OUTLINE=compact           # the same for the compact outline, in build/bayonne_me_compact
    make OUTLINE=4k                # the same for the 4K configuration, in build/bayonne_me_4k
    make views views-update        # the hand-off views, copied into views/ (views/compact/, views/4k/)
    make picture                   # doc/img/routed.png (compact: doc/img/routed_compact.png)
    make signoff                   # the whole sign-off of every outline (SIGNOFF_ARGS=--record or --release)
    make signoff SIGNOFF_ARGS=--release  # the release run, against the record and the committed views
    make OUTLINE=compact signoff-outline  # the whole sign-off of one outline
    make gate-banks                # clock gates by unit, from the last sign-off run's activity
    make power-breakdown           # logic power by group, unit and clock level, from the last sign-off run
    make ir-report                 # worst static drop of each rail and what feeds it, from the last sign-off run
    scripts/run_bench.sh workload  # one bench run

`build/` holds every result and is made anew from the committed files. The
flow takes about 3 minutes from synthesis to GDS on 10 threads for the base
or compact outline (4K: `4K?`).

To rebuild a release, check out its commit in a clean folder next to the
locked limits and run `make signoff SIGNOFF_ARGS=--release` there: release
3.0 (all three outlines) at `4K?`, release 2.3 (both outlines) at 985b1bb,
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
