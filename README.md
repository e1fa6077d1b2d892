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

The routed base layout (245.6 x 164.4 um) of run 46, drawn by `make
picture`, with its 59 spare cell groups boxed in yellow.

## Release 3.2

Release 3.2 completes the repairs of release 3.1 and signs off all three
layouts on it: the base, its compact derivative (215.5 x 143.6 um) and the
4K configuration (rows of at most 3,840 pixels, `design_4k.json`, `make
OUTLINE=4k`). Release 3.1 repaired nine faults of release 3.0 (review rows
R87 to R95). Three of those repairs fell short, and release 3.2 mends each
at its cause, in RTL shared by all configurations:

- A row marker in the three cycles after a header's search of the sample
  rings took zeros with its flags, and one during the search a sample of
  the last frame's bracket (R89). The search now loads the sample that it
  finds, and a row marker waits for the search, so a row close behind the
  header takes that sample, flagged.
- A frame restarted right behind a row marker gave two row markers a few
  cycles apart, and the second replaced the first row's context, so the
  aborted frame's last row record came out as row 0 (R89). A marker now
  waits while an earlier row is in its first eight cycles.
- After res_ready had been held over several row markers, a block record
  could go ahead of the last of their row records (R92). The results port
  now counts the markers whose row records are pending.

The interface specification and the integration notes state what rows
close behind a header take, that a frame end inside an hclk reset is not
counted, and the B latency under which slow responses lose nothing. The
clock trees now aim at 75 ps of clock slew at SS (the sign-off's limit is
60 ps at typical), which took the base's clk_core insertion on this RTL
from 357.0 to 328.5 ps (run 46). Outlines, pins, macros and the locked
limits are release 3.0's, and the LEFs are unchanged. The layouts take no
ECO or metal change of an earlier release; the timing ECO stages
(`flow/eco.tcl`, `flow/eco_shift.tcl`) are part of every layout. The
patches and scripts of release 1.2's revision 2 ECO, which no later layout
needs, stand in `eco/release-1.2-revision-2/`, outside the build and CI;
they run at commit f3c91ef. Older releases are in the
[release history](doc/releases.rst).

| Target | Limit | Base (run 47) | Compact (run 47) | 4K (run 47) |
|---|---|---|---|---|
| Core clock period (period_ns) | 833 ps | 833 ps | 833 ps | 833 ps |
| Sustained cycles per block (bench_block_cycles) | at most 1,000 | 526 | 526 | 526 |
| Prediction latency (bench_max_prediction_latency) | at most 18 core cycles | 16 | 16 | 16 |
| Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV | no negative slack | +11.3, +8.6 ps | +24.1, +6.7 ps | +17.7, +6.8 ps |
| Link window (link_ lanes against fwd_clk, 900/300 ps), func | met | setup +378.5, hold +161.9 ps (SS) | setup +380.8, hold +158.7 ps (SS) | setup +377.9, hold +164.0 ps (SS) |
| AXI4 ports (450 ps budgets), func | met | setup +43.0 ps (SS), hold +22.5 ps (FF) | setup +37.4 ps (SS), hold +12.9 ps (FF) | setup +22.9 ps (SS), hold +18.4 ps (FF) |
| Results port (400 ps budgets), func | met | setup +11.8 ps (SS), hold +39.9 ps (FF) | setup +68.5 ps (SS), hold +29.0 ps (FF) | setup +50.3 ps (SS), hold +20.4 ps (FF) |
| AHB-Lite (1,250 ps budgets), func | met | setup +724.7 ps (SS), hold +17.3 ps (FF) | setup +858.3 ps (SS), hold +8.5 ps (FF) | setup +781.3 ps (SS), hold +6.5 ps (FF) |
| Scan ports in shift (4,000 ps budgets) | met | setup +5,341 ps (SS), hold +24.7 ps (FF) | setup +5,344 ps (SS), hold +24.2 ps (FF) | setup +5,382 ps (SS), hold +15.4 ps (FF) |
| Rotation integrator, 32-bit add and saturate | met in one cycle | +50.9 ps at SS | +20.1 ps at SS | +45.4 ps at SS |
| SRAM pin groups, extra setup slack at SS | 80 ps | 33 of 33 kept, worst +86.1 ps (estimate) | 32 of 33 kept, worst +78.9 ps (estimate) | 33 of 33 kept, worst +85.9 ps (estimate) |
| Power, typical corner, workload (power_mw) | at most 42.0 mW | 31.22 mW | 30.89 mW | 31.03 mW |
| Logic power, power_mw less macro_power_mw | at most 13.0 mW | 12.05 mW | 11.71 mW | 11.52 mW |
| Static IR drop | 3% per rail | 0.70% (4.92 mV, VSS) | 0.66% (4.64 mV, VDD) | 0.53% (3.72 mV, VSS) |
| Insertion delay, SRAM clock pins included, SS / FF | 350 ps (fwd_clk 275) | clk_core 329 / 201, hclk 251 / 154, fwd_clk 162 / 93 ps | clk_core 305 / 178, hclk 215 / 125, fwd_clk 155 / 79 ps | clk_core 302 / 175, hclk 205 / 115, fwd_clk 154 / 85 ps |
| Skew of clk_core and hclk, SS / FF | 80 ps | clk_core 33 / 33, hclk 29 / 21 ps | clk_core 40 / 31, hclk 16 / 18 ps | clk_core 41 / 27, hclk 18 / 11 ps |
| fwd_clk spread across each lane's capture flops, SS / FF | 15 ps | 0.64 / 0.67 ps at worst | 0.81 / 0.84 ps at worst | 0.82 / 0.86 ps at worst |
| Pin-to-D spread in each lane, SS / FF | 25 ps | 4.27 / 0.72 ps at worst | 4.78 / 1.00 ps at worst | 4.65 / 0.93 ps at worst |
| SLVT share | at most 35% of cells | 11.2% | 11.2% | 8.2% |
| Cells | synth_cells at most 54,000; planned 48,000 | 49,537 synthesized, 62,340 final | 49,537 synthesized, 62,967 final | 49,380 synthesized, 61,703 final |
| Outline (die_area_um2) and pins | base at most 40,400 um2; compact 31,000; 4K 28,000 | 40,383 um2, 615 of 615 pins kept, LEF unchanged | 30,949 um2, 615 pins on their base edges in the base order, LEF unchanged | 27,998 um2 (204.93 x 136.62 um), 615 pins on their base edges in the base order, LEF unchanged |
| Routing layers | M1 to M7, every third M7 track free | M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0 | the same as the base | the same as the base |
| DRC, LVS | clean | 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes | the same as the base | the same as the base |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |

The figures come from the whole sign-off runs with `--record` of run 47 on
the layouts of run 46 (commit 9e1ddae); the port, integrator, SRAM and
clock figures come from `make paths` and `make measure` on the same
layouts.

### Closed in release 3.2

- Rows close behind a header take the sample that the header's search
  finds, flagged, never zeros or a sample of the last frame's bracket (R89,
  samples: 37 frames with 4 to 40 IDLE words after ROW_TIME). The test
  fails on the release 3.1 RTL (40 errors) and passes on release 3.2's.
- A frame restarted right behind a row marker keeps both rows' records
  (R89, link_errors, with the rings empty and with samples). On the
  release 3.1 RTL row 5's record came out as row 0.
- After a hold over several markers, no block record goes between their
  row records (R92, backpressure: a covered hold released after the next
  marker). On the release 3.1 RTL a block record came 2 cycles ahead of
  row 45's record.
- The bench now checks rows within 64 words of ROW_TIME against the
  specification: each flagged ring at the sample of the header's search,
  where it accepted any of the 32 newest samples before. It also checks
  every row for a block record offered between its marker and its record.
- h_reset lowers hrst_n inside a taken frame too, released inside it and
  after it: the frame finishes with its held configuration, and the next
  frame is not taken (R94).
- All three outlines are signed off with `--record` (run 47), the compact
  among them, and the mutant check ran with the test for release 3.1's
  survivor 104.
- The base's clk_core insertion is 328.5 ps at SS, 21.5 ps under the limit,
  where release 3.1 had 344.8 ps.

### Open in release 3.2

- The release run (`make signoff SIGNOFF_ARGS=--release` from a clean
  checkout) was not run for release 3.2, so no figure was compared with the
  record and no netlist or DEF with a rebuild.
- Mutants: the bars pass on all three (28 of 30 and 18 of 20 on base and
  compact, 28 of 30 and 19 of 20 on the 4K). The survivors are 2
  (matcher_feed filling, timing only), 17 (the prediction table's slot
  counts, not analysed again), 101 (the pyramid's pipeline_empty, release
  3.1's 102, unreachable) and, on base and compact, 110 (row_clamped,
  release 3.1's 111 with its reason). Release 3.1's survivor 104, the
  stream controller's load of WIDTH at FRAME_START, is drawn again as 103
  and caught by link_errors.
- The sign-off crossings check traces only the hclk part of R95. For
  clk_core and fwd_clk the project's own `make reset-requests` stands in.
  It reads the RTL, not the netlist, and finds constants by folding, so it
  can flag a register that only a proof would clear, never pass one that
  breaks the rule.
- A header waits for the B responses of the frame ahead of the last one
  when the last frame started before they arrived (interface
  specification, "Link error count"). With B latencies longer than a frame
  (about 1.4 us at 64 x 32) the FIFO can overflow there with LINK_OVERFLOW
  alone; the integration notes bound the B latency by one frame. Seen by
  reading the RTL, not simulated.
- Under a write stall of several hundred cycles the prediction table's
  waiting entry can be replaced, so that entry is never written, and the
  matcher counts it as written, as in release 3.0. Its sequence check then
  finds it missing, unless memory there holds an entry from before a core
  reset with the same valid bit and sequence number. Seen by reading the
  RTL, not simulated.
- An AHB address phase whose edge falls inside the setup window of an
  asserting hrst_n can still get OKAY, its write then dropped, as for a
  transfer one cycle earlier.
- A base WIDTH from 8,160 to 8,191 stops the pyramid with the write port
  held until a core reset (interface specification). Software must keep
  WIDTH at or below 7,680.
- The line buffer writer cannot read LB2 while a half beat for LB2 waits on
  it, so a write stall longer than the write buffer covers aborts the frame
  even when it ends before the FIFO would overflow (R76).
- Compact: LB0's read data path keeps 78.9 ps at SS (estimate) of the
  80 ps that the plan asks of SRAM paths beyond sign-off, 1.1 ps short
  (`make paths`, run 46). The compact's other 32 groups and all 33 of base
  and 4K keep it, and the sign-off's slack check passes on all three.
- SRAM timing and power rest on typical-only views and the assumed 1.5 mW a
  macro, so SRAM slacks, power_mw and the IR drop are estimates.
- CI runs the 4K mutants only in the whole sign-off (R81). A CI run from a
  clean checkout of 1a46655, at low priority beside the sign-off, passed
  every job that finished: the flow, own checks, equivalence and early
  sign-off of all three outlines through placement, and the 4K's design,
  bench and coverage. The base's lock, design, bench, mutant and coverage
  job was stopped unfinished to free the machine; the whole sign-off runs
  of run 47 passed those checks on the same sources. CI's time at full job
  counts on an idle machine, against the aim of 20 minutes, was not
  measured.
- 4K: the SAD-density rule of the floorplan check has not been seen to fail
  on a 4K bad case. The 4K starts at 65.1% and the compact at 65.9%
  utilization, not the requirements' 52%, which no die of their size can
  give this netlist (R54); the base keeps its outline of RTL freeze (50.3%
  with this netlist).
- The rtl check proves 13,899 of 14,321 registers' next states on the base;
  422 compare points rest on its random runs.
- Left ungated: the AXI4 read data input register, the fetch context words
  and AXI4 tags, the AHB base registers.
- Synchronizer MTBF at 833 ps is not computed, because the kit gives no
  metastability figures (R45).
- The hold-off has no cycle to spare at 833 ps (R52), and a warp engine
  timed from the link must allow 2 cycles of crossing jitter (R53).
- The bench's clk_core runs at 0.834 ns for +period_ns=0.833, because its
  time precision of 1 ps rounds the half period up.
- Cell count: 62,340 final on the base, 62,967 on the compact and
  61,703 on the 4K outline, against 48,000 planned. The sign-off's size
  limit passes.
- The revision 2 test runs inside the registers bench run, because the
  design description allows 12 runs. Run 19 found only four spare groups
  within 30 um of the AHB read data registers (R40), which was not measured
  again on later layouts. SAD_COLUMNS = 3 was never routed.

## Hand-off

The committed views are release 3.2's, from run 46's layouts, in `views/`,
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
flow takes about 4 minutes from synthesis to GDS on 4 threads for each
outline (run 46), and a whole sign-off of one outline 60 to 97 minutes on
12 to 14 threads (run 47).

To rebuild a release, check out its commit in a clean folder next to the
locked limits and run `make signoff SIGNOFF_ARGS=--release` there:
release 3.1 (base and 4K signed off, no release run) at 10ca766, release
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
