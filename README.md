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

![Placed layout](doc/img/placed.png)

The picture is the placed design of run 05 (`runs/05-rehearsal.rst`), drawn by
`scripts/layout_picture.tcl`.

## Status

The design is **not signed off**. The RTL, the testbench and the flow
through placement are complete at full size; the clock trees, routing, GDS
and the whole sign-off run are still to come, and the RTL is not frozen.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained cycles per block (bench_block_cycles) | at most 1,000 | 389 | bench, workload run |
| Prediction latency (bench_max_prediction_latency) | at most 18 core cycles | 16 | bench, every run |
| clk_core setup at SS, placed, 5% OCV | WNS at least -50 ps (5% of period) | +13.6 ps | run 05 |
| fwd_clk, hclk setup at SS, placed | -62 ps, -125 ps | +247.4 ps, +849.3 ps | run 05 |
| Cells placed | planned 48,000, ceiling 96,000 | 69,431 (SAD_COLUMNS = 2) | run 05 |
| SLVT share | at most 35% | 3.7% of placed instances | run 05 |
| SAD region density | under 60% | 42.5% | run 02 |
| Insertion delay, skew, per-lane link skew | 350 ps, 80 ps, 15 and 25 ps | not measured: no clock tree yet | |
| Static IR drop | 3% per rail | not measured: not routed | |
| Routing, DRC, LVS | clean | not run | |

Figures are from the commit that carries this README; the bench figures come
from `signoff run signoff/bayonne_me.toml --only lock,design,bench,mutants`
on it, the layout figures from the run records in `runs/`.

Closed:

- Every unit at full size, lint clean, and all twelve bench runs passing in
  the sign-off bench (`bench` 17 of 17 items).
- Placed timing within 5% of each period at SS in func (run 05).
- The placed netlist proved equal to the RTL (run 03), the floorplan and scan
  rules held by `make check-floorplan`, and the early sign-off checks passing
  on the placed DEF (run 05).

Open:

- `mutants`: with no mutant on, the workload run fails on the RTL as the
  mutation tool reads it, though it passes on the RTL itself
  (`signoff/pending`). Rewriting the pyramid's variable byte packing with
  constant selects changed the wrong byte but did not cure it; the SRAM
  model's read-before-write is the next suspect.
- Cell count: 69,431 placed at SAD_COLUMNS = 2, against 48,000 planned. One
  column would come nearest, but with SAD_COLUMNS = 1 nine bench runs lose
  records (the matcher stalls), so the package stays at 2 until that is found.
- Clock trees, routing, GDS, the full sign-off in both modes, coverage and the
  project's own skew, insertion, scan-shift and four-state reset scripts.

## Using it

Tools the project needs: the sign-off command `signoff` (the project's
sign-off; only SIGNOFF PASS is signed off), synthesis, place and route, the
simulator and the equivalence checker named in `tools/README.rst`, and
OpenROAD for pictures. Verilator runs the bench.

    make ci                        # the test command: source checks, then the flow through placement
    make timing                    # synthesis, floorplan, placement and placed timing
    scripts/run_bench.sh workload  # one bench run
    make early equiv check-floorplan

`build/` holds every result and is made anew from the committed files.

## Layout of the repository

- `rtl/`: SystemVerilog, one module per file; `bayonne_pkg.sv` holds the sizes.
- `tb/`: the self-checking testbench and the reference model (`tb/model/`).
- `constraints/`: `func.sdc` and `shift.sdc`.
- `flow/`: the Tcl stages; `tools/`: everything that names a tool.
- `signoff/`: the sign-off configuration, the locked limits and `pending`.
- `doc/`: the interface specification, plan, design review, integration notes
  and verification plan.
- `runs/`: the table of runs and a record of each run that decided something.
