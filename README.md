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

The picture is the routed design of run 09 (`runs/09-one-column-signoff.rst`),
drawn by `scripts/layout_picture.tcl`.

## Status

The design is **signed off**: the whole sign-off (`signoff run
signoff/bayonne_me.toml`, every check, both modes) ended in SIGNOFF PASS on
the routed layout of run 09. The RTL is frozen.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained cycles per block (bench_block_cycles) | at most 1,000 | 518 (SAD_COLUMNS = 1) | bench, workload run |
| Prediction latency (bench_max_prediction_latency) | at most 18 core cycles | 16 | bench, every run |
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | setup +27.9 ps (func, SS), hold +2.5 ps (shift, FF) | sign-off `slack` |
| Cells, placed and final | planned 48,000, ceiling 96,000 | 63,973 placed, 67,148 final (59,894 synthesized) | run 09 |
| Insertion delay at SS, SRAM clock pins included | 350 ps (fwd_clk 275) | clk_core 282, hclk 164, fwd_clk 100 ps | `make measure`, run 09 |
| Skew of clk_core and hclk at SS, SRAM clock pins included | 80 ps | 32 and 12 ps | `make measure`, run 09 |
| fwd_clk spread across each lane's capture flops, SS and FF | 15 ps | 0.66 ps at worst | `make measure`, run 09 |
| Pin-to-D spread in each lane, SS and FF | 25 ps | 2.9 ps at worst | `make measure`, run 09 |
| SLVT share | at most 35% of cells | 4.0% | `make measure`, run 09 |
| Static IR drop | 3% per rail | 0.81% (5.7 mV), 67.8 mW at the typical corner | sign-off `ir` |
| Routing, DRC, LVS | clean | 0 router faults, 0 DRC faults beyond the stock markers, LVS passes with the SRAMs as black boxes | sign-off `routing`, `drc`, `lvs` |
| Scan shift through every chain, four-state reset | all chains, no unknown control output | 8 chains pass, 0 unknown outputs | `make gate-sims`, run 09 |

Figures are from commit c4cc535 (RTL of f4dc7d6) and run 09, the whole sign-off on the
routed layout of that RTL (`runs/09-one-column-signoff.rst`, excerpts in
`runs/signoff-09.txt`), and `runs/signoff.csv` holds its recorded figures.

### RTL freeze

The RTL is frozen at commit f4dc7d6. From there on an RTL change needs a
reason from a report, a review or a failing test. The frozen design gives:

- die 245.59 x 164.43 um (40,383 um2), core 243.43 x 162.27 um (39,502 um2),
  from the 52% starting utilization at 1.5:1;
- 63,973 cells placed at SAD_COLUMNS = 1, 67,148 after clock trees, hold
  repair and the ECOs, with 13,983 scan flops in eight chains.

### Closed

- Every sign-off check on the routed layout (run 09): bench, coverage,
  mutants, gate-level simulation, equivalence, RTL match, structure,
  crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS,
  corners, parasitics, slack, clocks, electrical, sdc, constrained,
  exceptions and goals.
- The project's own measurements (`make measure`), the scan shift and
  four-state reset runs (`make gate-sims`) and the scan-enable check, each
  seen to fail on its case in `tests/cases`.
- Review findings R1 to R22 (`doc/design_review.rst`), R12 to R16 by runs 08
  and 09.
- Hand-off views: GDS, LEF with the reserved M7 tracks clear, Liberty for
  each mode at SS, TT and FF, netlist, SPEF and SDC (`make gds views`).

### Open

- Cell count: 63,973 placed and 67,148 final at SAD_COLUMNS = 1, against
  48,000 planned. One column is the nearest of the three settings, and the
  sign-off's size limit (1.5 times the plan on the synthesized netlist)
  passes with 59,883. Area is over plan in the trajectory unit, matcher
  control and the AXI4 master.
- R23: when write responses for the prediction table are held across a
  frame start, the matcher can read a table entry before its write is
  acknowledged. The specification does not bound this yet, and the frozen
  RTL does not wait; the bench holds reads over that window.
- Three mutants survive: two reasoned equivalent or unreachable (111, 103)
  and one that changes only timing (1), listed in run 09's notes.
- The register files route clean only at a place against the vertical tracks
  found by trial (runs 08 and 09).
- SRAM timing rests on typical-only views, so SRAM slacks are estimates.
  SAD_COLUMNS = 3 was never routed.
- The sign-off's lock check compares the project with the locked limits only
  where the locked copy is present, which CI provides.

## Using it

Tools the project needs: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), synthesis, place and route, the
simulator and the equivalence checker named in `tools/README.rst`, KLayout
for the GDS merge, OpenROAD for pictures, and Verilator for the bench.

    make ci                        # the test command: source checks, then the flow through placement
    make                           # the whole layout to GDS, measurements and gate-level runs
    make views                     # hand-off views: LEF, Liberty per mode and corner, netlist, SPEF, SDC
    make signoff                   # the whole sign-off on the built layout
    scripts/run_bench.sh workload  # one bench run

`build/` holds every result and is made anew from the committed files. The
flow takes about 15 minutes from synthesis to GDS on 6 threads, and the whole
sign-off about 50 minutes.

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
