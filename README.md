# Bayonne-ME

Bayonne-ME is the gyro-assisted residual motion estimator of a phone ISP,
one flat block in ASAP7 at 1.0 GHz. It captures two 11-bit pixel lanes on
their forwarded 800 MHz clock, writes half and quarter resolution copies of
every frame to system memory through a 128-bit AXI4 master, predicts each
row's displacement from gyro and lens-shift samples written over AHB-Lite,
and searches every 16x16 half-resolution block around that prediction. Row
predictions and block vectors leave on a 64-bit valid/ready results port.
It has three asynchronous clocks (clk_core, fwd_clk, hclk), the modes func
and shift, and 11 SRAMs.

![Routed layout](doc/img/routed.png)

The picture is the routed layout of release 1.1 (runs 16 and 17), drawn by
`scripts/layout_picture.tcl` and scaled to 640 pixels.

## Status: release 1.1

Release 1.1 is **signed off**: the whole sign-off with the release bars
(`make signoff SIGNOFF_ARGS=--release`, every check, both modes, with the
locked limits and nothing left open) ended in SIGNOFF PASS, 30 checks, on a
layout built from a clean checkout of commit 3025b4d (run 17). Release 1.1
gates the clocks of the 11 SRAMs and of the register banks, in the outline
of release 1.0 and with the same behaviour at every port and register. The
frozen RTL changed for this alone (`runs/14-clock-gating.rst`).

| Target | Limit | Release 1.1 (run 16, 17) | Release 1.0 (run 13) |
|---|---|---|---|
| Power, typical corner, workload (power_mw) | at most 42.0 mW | 31.3 mW, an estimate on the SRAM models | 67.9 mW |
| Logic power, power_mw less macro_power_mw | at most 16.27 mW | 12.09 mW | 20.34 mW |
| Synthesized cells (synth_cells) | at most 54,000 | 49,522 | 60,227 |
| Sustained cycles per block (bench_block_cycles) | at most 1,000 | 518 (SAD_COLUMNS = 1) | 518 |
| Prediction latency (bench_max_prediction_latency) | at most 18 core cycles | 16 | 16 |
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | setup +38.4 ps, hold +11.2 ps | +37.9 ps, +8.4 ps |
| Link window (link_ lanes against fwd_clk, 900/300 ps) | met | setup +304.8 ps, hold +249.4 ps (SS) | +293.2, +261.8 ps |
| AXI4 ports (450 ps budgets) | met | setup +122.1 ps (inputs, SS), hold +19.2 ps (inputs, FF) | +130.0, +26.3 ps |
| Results port (400 ps budgets) | met | setup +149.2 ps (inputs, SS), hold +42.2 ps (inputs, FF) | +151.2, +29.9 ps |
| AHB-Lite (1,250 ps budgets) | met | setup +785.3 ps (outputs, SS), hold +12.3 ps (inputs, FF) | +788.4, +13.7 ps |
| Scan ports in shift (4,000 ps budgets) | met | setup +5,274 ps (SS), hold +15.9 ps (FF) | +5,280, +28.1 ps |
| Rotation integrator, 32-bit add and saturate | met at 1 GHz | +131.2 ps at SS | +111.3 ps |
| Insertion delay, SRAM clock pins included, SS / FF | 350 ps (fwd_clk 275) | clk_core 331 / 196, hclk 190 / 112, fwd_clk 105 / 61 ps | 291 / 174, 160 / 96, 101 / 58 ps |
| Skew of clk_core and hclk, SS / FF | 80 ps | clk_core 53 / 33, hclk 19 / 12 ps | 30 / 22, 21 / 10 ps |
| fwd_clk spread across each lane's capture flops, SS / FF | 15 ps | 0.65 / 0.67 ps at worst | 0.64 / 0.67 ps |
| Pin-to-D spread in each lane, SS / FF | 25 ps | 2.04 / 0.27 ps at worst | 3.99 / 0.69 ps |
| Clock gate enables, setup at SS; registers behind gates, hold at FF | met | +81.8 ps (an SRAM gate), +11.7 ps | no such gates |
| SRAM pin groups, extra setup slack at SS | 80 ps | 33 of 33 kept, worst +94.2 ps (estimate) | worst +154.8 ps |
| SLVT share | at most 35% of cells | 4.3% | 5.7% |
| Static IR drop | 3% per rail | 0.50% (3.5 mV) | 0.81% (5.7 mV) |
| Routing layers | M1 to M7, every third M7 track free | M2 to M7 signal, 1,280 reserved M7 tracks free, 0 router faults | the same |
| DRC, LVS | clean | 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes | the same |
| Outline (die_area_um2) | at most 40,400 um2 | die 245.592 x 164.430 um (40,383 um2) | the same |
| Cells | planned 48,000, within the sign-off size check | 49,522 synthesized, 52,818 placed, 61,518 final | 60,227, 64,247, 67,592 |
| Scan shift through every chain, four-state reset | all chains, no unknown control output | 8 chains pass, 0 unknown outputs | the same |

Release 1.1 figures are from commit 3025b4d: the sign-off figures from
runs 16 (the record run, `runs/signoff-16.txt`) and 17 (the release run,
`runs/signoff-17.txt`), both recorded in `runs/16-release-1.1.rst`, the
port, integrator, gate and SRAM figures from
the flow's own extraction in `make paths`, which reads up to 9 ps less setup
slack than the sign-off's, and the clock figures from `make measure`.
Release 1.0's figures are those of commit 0ad85b9 and run 13
(`runs/13-release.rst`).

The block has 1,141 clock gates: 1,104 that synthesis infers for register
banks, 20 on the AXI write buffer entries and burst queue slots, the 13 SRAM
gates and the 4 unit gates of release 1.0. 11,681 of its 13,994 flops stand
behind a gate, against 6,734 in release 1.0.

To rebuild release 1.0, check out commit 0ad85b9 in a clean folder next to
the locked limits and run `make signoff SIGNOFF_ARGS=--release` there.

### Closed

- Every sign-off check on the release 1.1 layout, with the locked limits and
  the release bars: lock, design, bench, coverage, mutants, gate-level
  simulation, equivalence, RTL match, structure, crossings, placement,
  macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics,
  slack, clocks, electrical, sdc, constrained, exceptions, rebuilt views,
  goals (the three of release 1.1 among them) and record.
- The clock gating plan (`doc/plan.rst`, "Clock gating") and its review,
  findings R25 to R32 (`doc/design_review.rst`), with a test or run for each.
- R16 on the gated layout: every SRAM pin group keeps more than 80 ps of
  extra setup slack, because the routed repair now holds that margin
  (run 14, trials a4 and a5).
- Review findings R1 to R24 of release 1.0 (`doc/design_review.rst`).
- The project's own checks, each seen to fail on its case in `tests/cases`:
  `make measure`, `make lanes`, `make gate-sims`, `make check-scan-enable`
  (scan flops and clock gates), `make gate-banks`, `make check-floorplan`,
  the GDS merge and the views checks.
- Hand-off views (below), rebuilt on the release 1.1 layout, committed in
  `views/` and compared with each build.
- CI (`make ci`, through `.ci/run` with an empty HOME) passed from a clean
  checkout of commit 5eb5893 in 9 min 11 s, beside the release run.

### Open

- Power: power_mw meets 42.0 only through the SRAM models, which charge a
  full access on every clock edge whatever the enable. 28.4 mW of the
  saving is that charge. Left out, release 1.1 would read about 59 mW, so
  power_mw and IR drop are estimates. The logic power, 12.09 mW, is the
  figure that the gates decide.
- Cell count: 52,818 placed and 61,518 final, against 48,000 planned. The
  sign-off's size limit passes.
- Clock tree: 1,417 buffers stand behind the inferred gates, which drive six
  flops at most (0.45 mW). Taking them out raised clk_core skew from 44 to
  70 ps (trial a3b), so they stay.
- Ungated banks: synthesis leaves 1,113 bits with a late or untimed enable,
  among them the link FIFO entries and the matcher's fetch context, which
  are arrays written at a run-time index.
- Mutants 104 (pyramid pipeline_empty, 103 in release 1.0) and 1
  (matcher_feed filling) survive (run 15). The equivalence checker gave no
  answer on 104, and 1 changes only timing (522 against 518 cycles a
  block), which no bound of the specification catches. The sign-off's
  mutant bars pass with 29 of 30 and 19 of 20 caught.
- SRAM timing and power rest on typical-only views and the assumed 1.5 mW a
  macro, so SRAM slacks are estimates.
- SAD_COLUMNS = 3 was never routed.

### Hand-off

| View | Make target | Where |
|---|---|---|
| GDS | `make gds` (`make views` copies it) | build/bayonne_me/views/bayonne_me.gds |
| LEF, reserved M7 tracks clear | `make views`, `make views-update` | views/bayonne_me.lef |
| Liberty, func and shift at SS, TT and FF | `make views`, `make views-update` | views/bayonne_me_{func,shift}_{SS,TT,FF}.lib |
| SDC for each mode, stand-alone | `make views`, `make views-update` | views/bayonne_me_func.sdc, views/bayonne_me_shift.sdc |
| Netlist and SPEF (SS, FF) | `make views` | build/bayonne_me/views/ |
| Per-lane skew report | `make lanes` | views/bayonne_me_lanes.rpt |
| Integration notes | | doc/integration.rst |

TT takes the SS parasitics, because the kit has one set of extraction rules.

## Using it

Tools the project needs: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), synthesis, place and route, the
simulator and the equivalence checker named in `tools/README.rst`, KLayout
for the GDS merge, OpenROAD for pictures, and Verilator for the bench.

    make ci                        # the test command: source checks beside the flow through placement
    make                           # the whole layout to GDS, measurements, reports and gate-level runs
    make views                     # hand-off views: LEF, Liberty per mode and corner, netlist, SPEF, SDC
    make views-update              # copy the built LEF, Liberty and SDCs into views/
    make signoff                   # the whole sign-off (SIGNOFF_ARGS=--record or --release)
    make gate-banks                # clock gates by unit, from the last sign-off run's activity
    scripts/run_bench.sh workload  # one bench run

`build/` holds every result and is made anew from the committed files. The
flow takes about 10 minutes from synthesis to GDS on 6 threads, and the whole
sign-off 60 to 75 minutes.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; `bayonne_pkg.sv` holds the sizes.
- `tb/`: the self-checking testbench, the reference model (`tb/model/`), and
  the gate-level scan and reset benches.
- `constraints/`: `func.sdc` and `shift.sdc`.
- `flow/`: the Tcl stages; `tools/`: everything that names a tool.
- `scripts/`: the project's own checks, the GDS merge and small utilities.
- `signoff/`: the sign-off configuration and the locked limits.
- `doc/`: the interface specification, plan, design review, integration notes
  and verification plan.
- `runs/`: the table of runs, a record of each run that decided something,
  and the recorded sign-off figures.
- `views/`: the committed hand-off views, generated by `make views-update`
  and `make lanes`.
