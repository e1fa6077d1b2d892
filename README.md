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

The picture is the routed layout of release 1.0 (runs 12 and 13), drawn by
`scripts/layout_picture.tcl`.

## Status: release 1.0

Release 1.0 is **signed off**: the whole sign-off with the release bars
(`make signoff SIGNOFF_ARGS=--release`, every check, both modes, with the
locked limits and nothing left open) ended in SIGNOFF PASS, 30 checks, on a
layout built from a clean checkout (run 13). The RTL is frozen; its one change
since the freeze is the R23 fix.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained cycles per block (bench_block_cycles) | at most 1,000 | 518 (SAD_COLUMNS = 1) | 13, bench workload run |
| Prediction latency (bench_max_prediction_latency) | at most 18 core cycles | 16 | 13, every bench run |
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | setup +37.9 ps, hold +8.4 ps | 13, sign-off `slack` |
| Link window (link_ lanes against fwd_clk, 900/300 ps) | met | setup +293.2 ps, hold +261.8 ps (SS) | 12, `make paths` |
| AXI4 ports (450 ps budgets) | met | setup +130.0 ps (inputs, SS), hold +26.3 ps (inputs, FF) | 12, `make paths` |
| Results port (400 ps budgets) | met | setup +151.2 ps (inputs, SS), hold +29.9 ps (inputs, FF) | 12, `make paths` |
| AHB-Lite (1,250 ps budgets) | met | setup +788.4 ps (outputs, SS), hold +13.7 ps (inputs, FF) | 12, `make paths` |
| Scan ports in shift (4,000 ps budgets) | met | setup +5,280 ps (SS), hold +28.1 ps (FF) | 12, `make paths` |
| Rotation integrator, 32-bit add and saturate | met at 1 GHz | +111.3 ps at SS | 12, `make paths` |
| Insertion delay, SRAM clock pins included, SS / FF | 350 ps (fwd_clk 275) | clk_core 291 / 174, hclk 160 / 96, fwd_clk 101 / 58 ps | 13, `make measure` |
| Skew of clk_core and hclk, SS / FF | 80 ps | clk_core 30 / 22, hclk 21 / 10 ps | 13, `make measure` |
| fwd_clk spread across each lane's capture flops, SS / FF | 15 ps | 0.64 / 0.67 ps at worst | 13, `make lanes` |
| Pin-to-D spread in each lane, SS / FF | 25 ps | 3.99 / 0.69 ps at worst | 13, `make lanes` |
| SLVT share | at most 35% of cells | 5.7% | 13, `make measure` |
| Static IR drop | 3% per rail | 0.81% (5.7 mV, VSS), 0.75% on VDD | 13, sign-off `ir` |
| Power, typical corner, workload | recorded | 67.9 mW (11 SRAMs at 1.5 mW each assumed) | 13, sign-off `power` |
| Routing layers | M1 to M7, every third M7 track free | M2 to M7 signal, 1,280 reserved M7 tracks free in the LEF, 0 router faults | 13, sign-off `routing`, `make views` |
| DRC, LVS | clean | 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes | 13, sign-off `drc`, `lvs` |
| Outline (die_area_um2) | at most 40,400 um2 | die 245.592 x 164.430 um (40,383 um2), core 243.432 x 162.270 um | 13, sign-off `goals` |
| Cells | planned 48,000, within the sign-off size check | 60,227 synthesized, 64,247 placed, 67,592 final | 13 |
| Scan shift through every chain, four-state reset | all chains, no unknown control output | 8 chains pass, 0 unknown outputs | 13, `make gate-sims` |

Figures are from commit 0ad85b9 and run 13 (`runs/13-release.rst`, verdict
lines in `runs/signoff-13.txt`); the layout is that of run 12
(`runs/12-clean-checkout.rst`), built from a clean checkout and compared
with `runs/signoff.csv`. Port, integrator and SRAM figures come from the
flow's own extraction in `make paths`, which reads up to 9 ps less setup
slack than the sign-off's.

### Closed

- Every sign-off check on the release layout, with the locked limits and the
  release bars: lock, design, bench, coverage, mutants, gate-level
  simulation, equivalence, RTL match, structure, crossings, placement,
  macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics,
  slack, clocks, electrical, sdc, constrained, exceptions, rebuilt views,
  goals and record.
- R23 (a table read that overtook its write): the matcher now waits for the
  write response of every table entry it reads, the interface specification
  states the rule, and the backpressure run holds table responses across a
  frame start. It failed on the frozen RTL and passes now.
- R24: the register files' x place is computed from the pin shapes, the
  M4 to M5 via and the M5 track grid (`flow/macros.tcl`, run 11), and the
  detailed route closes with 0 faults there.
- R16: every SRAM pin group of the 11 macros keeps more than the plan's
  80 ps of extra setup slack (worst +154.8 ps, an address group), as
  estimates on typical-only views (run 12).
- Review findings R1 to R24 (`doc/design_review.rst`).
- The project's own checks, each seen to fail on its case in `tests/cases`:
  `make measure`, `make lanes`, `make gate-sims`, `make check-scan-enable`,
  `make check-floorplan`, the GDS merge and the views checks.
- Hand-off views (below), committed in `views/` and compared with each build.
- CI (`make ci`, through `.ci/run` with an empty HOME) passed from a clean
  checkout of commit 8f969ca in 830 s: the mutants took 826 s at 10 jobs,
  and the flow through placement with its checks ran beside them.

### Open

- Cell count: 64,247 placed and 67,592 final, against 48,000 planned. The
  plan is corrected to the size as built (`doc/plan.rst`), and the sign-off's
  size limit passes. The trajectory unit, matcher control and the AXI4 master
  are over their estimates.
- Mutants 103 (pyramid pipeline_empty) and 1 (matcher_feed filling) survive.
  The equivalence checker gave no answer on 103, and 1 changes only timing
  (522 against 518 cycles a block), which no bound of the specification
  catches. Mutant 111 is proved equivalent by the project's own induction
  (run 10), because the equivalence checker gave no answer on it either. The
  sign-off's mutant bars pass with 29 of 30 and 18 of 20 caught.
- SRAM timing and power rest on typical-only views and the assumed 1.5 mW a
  macro, so SRAM slacks, power and IR drop are estimates.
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
