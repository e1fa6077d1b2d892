Bayonne-ME releases
===================

Bayonne-ME has been released in two outlines and three clock grades.
Releases 1.0 to 1.2 ran clk_core at 1.0 GHz and release 2.0 at 1.1 GHz
(909 ps).
Releases 2.1 and 2.2 run it at 1.2 GHz (833 ps): release 2.1 in the base
outline (245.6 x 164.4 um) and release 2.2, its compact derivative, in
215.5 x 143.6 um. Release 2.3 is the low-power revision of both, with the
same function, period, outlines and pins and a logic power under 13.0 mW on
each. Release 3.0 adds the 4K configuration in an outline of its own.
Release 3.1 repairs nine faults of the RTL in all three, release 3.2
completes three of those repairs, release 3.3 repairs four more and
release 3.4 one more. The current release, and how to rebuild any of these
from its commit, is in the README.

The figures of each release below stand as they were recorded with it. The
limits of the targets are the following. Where a limit changed between
releases, its entry says so.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Limit
   * - Core clock period (period_ns)
     - 833 ps for the 1.2 GHz grade, 909 ps for 2.0, 1,000 ps before
   * - Power, typical corner, workload (power_mw)
     - at most 42.0 mW
   * - Logic power, power_mw less macro_power_mw
     - at most 13.0 mW (16.27 mW up to release 2.2)
   * - Synthesized cells (synth_cells)
     - at most 54,000
   * - Sustained cycles per block (bench_block_cycles)
     - at most 1,000
   * - Prediction latency (bench_max_prediction_latency)
     - at most 18 core cycles
   * - Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV
     - no negative slack
   * - Link window (``link_`` lanes against fwd_clk, 900/300 ps)
     - met
   * - AXI4 ports (450 ps budgets)
     - met
   * - Results port (400 ps budgets)
     - met
   * - AHB-Lite (1,250 ps budgets)
     - met
   * - Scan ports in shift (4,000 ps budgets)
     - met
   * - Rotation integrator, 32-bit add and saturate
     - met in one cycle
   * - Insertion delay, SRAM clock pins included, SS / FF
     - 350 ps (fwd_clk 275)
   * - Skew of clk_core and hclk, SS / FF
     - 80 ps
   * - fwd_clk spread across each lane's capture flops, SS / FF
     - 15 ps
   * - Pin-to-D spread in each lane, SS / FF
     - 25 ps
   * - Clock gate enables, setup at SS; registers behind gates, hold at FF
     - met
   * - SRAM pin groups, extra setup slack at SS
     - 80 ps
   * - SLVT share
     - at most 35% of cells
   * - Static IR drop
     - 3% per rail
   * - Routing layers
     - M1 to M7, every third M7 track free
   * - DRC, LVS
     - clean
   * - Outline (die_area_um2) and pins
     - at most 40,400 um2 and the pins of release 1.2; compact: at most 31,000 um2, each edge in the base order
   * - Cells
     - planned 48,000, within the sign-off size check
   * - Scan shift through every chain, four-state reset
     - all chains, no unknown control output

In the tables of releases 1.0 to 1.2, a clock figure that names no clock
lists clk_core, hclk and fwd_clk in that order, and a port figure gives
setup, then hold.

Release 3.3
-----------

Release 3.3 repairs four faults that simulation of release 3.2 at the
ports found (review rows R96 to R100): dropped table entries, the block rows
after them, WBUF_OVERFLOW at the end of a write stall, a FRAME_START inside
a short axi_aresetn pulse, and a ROW_START 0 in the frame start cycle. It
rebuilds the three layouts on it (run 48). Outlines, pins, macros and the
locked limits are release 3.0's. The base and the 4K were signed off with
``--record`` in run 49 (``runs/49-release-3.3-record.rst``); the compact
passed the physical and logic checks of one partial run and the gate-level
runs of another, and was not run whole. No release run was made.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Target
     - Limit
     - Base (run 49 at 238abce)
     - Compact (run 49, partial runs, at 238abce)
     - 4K (run 49 at 238abce)
   * - Core clock period (period_ns)
     - 833 ps
     - 833 ps
     - 833 ps
     - 833 ps
   * - Sustained cycles per block (bench_block_cycles)
     - at most 1,000
     - 526
     - 526 (base run, same RTL and bench)
     - 526
   * - Prediction latency (bench_max_prediction_latency)
     - at most 18 core cycles
     - 16
     - 16 (base run, same RTL and bench)
     - 16
   * - Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV
     - no negative slack
     - +19.1, +8.8 ps
     - +29.3, +7.4 ps
     - +16.8, +7.3 ps
   * - Link window (``link_`` lanes against fwd_clk, 900/300 ps), func
     - met
     - setup +367.0, hold +175.8 ps (SS)
     - setup +394.8, hold +143.5 ps (SS)
     - setup +376.5, hold +165.3 ps (SS)
   * - AXI4 ports (450 ps budgets), func
     - met
     - setup +48.8 ps (SS), hold +16.9 ps (FF)
     - setup +42.0 ps (SS), hold +19.0 ps (FF)
     - setup +14.3 ps (SS), hold +16.5 ps (FF)
   * - Results port (400 ps budgets), func
     - met
     - setup +48.0 ps (SS), hold +23.7 ps (FF)
     - setup +69.1 ps (SS), hold +25.1 ps (FF)
     - setup +52.7 ps (SS), hold +25.9 ps (FF)
   * - AHB-Lite (1,250 ps budgets), func
     - met
     - setup +748.1 ps (SS), hold +11.6 ps (FF)
     - setup +809.2 ps (SS), hold +13.0 ps (FF)
     - setup +783.5 ps (SS), hold +11.5 ps (FF)
   * - Scan ports in shift (4,000 ps budgets)
     - met
     - setup +5,336 ps (SS), hold +15.0 ps (FF)
     - setup +5,367 ps (SS), hold +10.0 ps (FF)
     - setup +5,359 ps (SS), hold +24.9 ps (FF)
   * - Rotation integrator, 32-bit add and saturate
     - met in one cycle
     - +15.1 ps at SS
     - +56.3 ps at SS
     - +30.0 ps at SS
   * - SRAM pin groups, extra setup slack at SS
     - 80 ps
     - 33 of 33 kept, worst +86.3 ps (estimate)
     - 33 of 33 kept, worst +96.9 ps (estimate)
     - 33 of 33 kept, worst +93.9 ps (estimate)
   * - Power, typical corner, workload (power_mw)
     - at most 42.0 mW
     - 31.67 mW
     - 31.66 mW
     - 31.75 mW
   * - Logic power, power_mw less macro_power_mw
     - at most 13.0 mW
     - 12.51 mW
     - 12.49 mW
     - 12.24 mW
   * - Static IR drop
     - 3% per rail
     - 0.56% (3.93 mV, VDD)
     - 0.37% (2.61 mV, VSS)
     - 1.06% (7.40 mV, VSS)
   * - Insertion delay, SRAM clock pins included, SS / FF
     - 350 ps (fwd_clk 275)
     - clk_core 321 / 188, hclk 239 / 142, fwd_clk 141 / 80 ps
     - clk_core 323 / 187, hclk 206 / 118, fwd_clk 170 / 84 ps
     - clk_core 297 / 175, hclk 202 / 113, fwd_clk 151 / 83 ps
   * - Skew of clk_core and hclk, SS / FF
     - 80 ps
     - clk_core 36 / 23, hclk 18 / 11 ps
     - clk_core 48 / 36, hclk 21 / 17 ps
     - clk_core 39 / 31, hclk 17 / 12 ps
   * - fwd_clk spread across each lane's capture flops, SS / FF
     - 15 ps
     - 0.64 / 0.67 ps at worst
     - 0.68 / 0.69 ps at worst
     - 0.69 / 0.72 ps at worst
   * - Pin-to-D spread in each lane, SS / FF
     - 25 ps
     - 4.27 / 0.72 ps at worst
     - 5.30 / 1.27 ps at worst
     - 4.71 / 0.95 ps at worst
   * - SLVT share
     - at most 35% of cells
     - 11.5%
     - 12.0%
     - 10.7%
   * - Cells
     - synth_cells at most 54,000; planned 48,000
     - 51,550 synthesized, 64,057 final
     - 51,550 synthesized, 64,427 final
     - 51,489 synthesized, 64,181 final
   * - Outline (die_area_um2) and pins
     - base at most 40,400 um2; compact 31,000; 4K 28,000
     - 40,383 um2, 615 of 615 pins kept, LEF unchanged
     - 30,949 um2, 615 pins on their base edges in the base order, LEF unchanged
     - 27,998 um2 (204.93 x 136.62 um), 615 pins on their base edges in the base order, LEF unchanged
   * - Routing layers
     - M1 to M7, every third M7 track free
     - M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0
     - the same as the base
     - the same as the base
   * - DRC, LVS
     - clean
     - 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes
     - the same as the base
     - the same as the base
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - not signed off as one run: 22 checks of a partial run and gatesim of another pass; function checks as the base (same RTL and bench)
     - SIGNOFF PASS, 29 checks

The port, integrator, SRAM and clock figures come from ``make paths`` and
``make measure`` on the layouts of run 48. Release 3.4 repairs one fault
that simulation of release 3.3 at the ports found (review row R101).


Release 3.2
-----------

Release 3.2 completes three of release 3.1's repairs (rows close behind the
header's search, a frame restarted right behind a row marker, and a block
record between two row records after a hold) in every configuration, and
rebuilds the three layouts on it (run 46). The clock trees aim at 75 ps of
clock slew at SS. Outlines, pins, macros and the locked limits are release
3.0's. All three, the compact included, were signed off with ``--record`` in
run 47 (``runs/47-release-3.2-record.rst``). No release run was made.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Target
     - Limit
     - Base (run 47 at 7dd00f8)
     - Compact (run 47 at 7dd00f8)
     - 4K (run 47 at 7dd00f8)
   * - Core clock period (period_ns)
     - 833 ps
     - 833 ps
     - 833 ps
     - 833 ps
   * - Sustained cycles per block (bench_block_cycles)
     - at most 1,000
     - 526
     - 526
     - 526
   * - Prediction latency (bench_max_prediction_latency)
     - at most 18 core cycles
     - 16
     - 16
     - 16
   * - Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV
     - no negative slack
     - +11.3, +8.6 ps
     - +24.1, +6.7 ps
     - +17.7, +6.8 ps
   * - Link window (``link_`` lanes against fwd_clk, 900/300 ps), func
     - met
     - setup +378.5, hold +161.9 ps (SS)
     - setup +380.8, hold +158.7 ps (SS)
     - setup +377.9, hold +164.0 ps (SS)
   * - AXI4 ports (450 ps budgets), func
     - met
     - setup +43.0 ps (SS), hold +22.5 ps (FF)
     - setup +37.4 ps (SS), hold +12.9 ps (FF)
     - setup +22.9 ps (SS), hold +18.4 ps (FF)
   * - Results port (400 ps budgets), func
     - met
     - setup +11.8 ps (SS), hold +39.9 ps (FF)
     - setup +68.5 ps (SS), hold +29.0 ps (FF)
     - setup +50.3 ps (SS), hold +20.4 ps (FF)
   * - AHB-Lite (1,250 ps budgets), func
     - met
     - setup +724.7 ps (SS), hold +17.3 ps (FF)
     - setup +858.3 ps (SS), hold +8.5 ps (FF)
     - setup +781.3 ps (SS), hold +6.5 ps (FF)
   * - Scan ports in shift (4,000 ps budgets)
     - met
     - setup +5,341 ps (SS), hold +24.7 ps (FF)
     - setup +5,344 ps (SS), hold +24.2 ps (FF)
     - setup +5,382 ps (SS), hold +15.4 ps (FF)
   * - Rotation integrator, 32-bit add and saturate
     - met in one cycle
     - +50.9 ps at SS
     - +20.1 ps at SS
     - +45.4 ps at SS
   * - SRAM pin groups, extra setup slack at SS
     - 80 ps
     - 33 of 33 kept, worst +86.1 ps (estimate)
     - 32 of 33 kept, worst +78.9 ps (estimate)
     - 33 of 33 kept, worst +85.9 ps (estimate)
   * - Power, typical corner, workload (power_mw)
     - at most 42.0 mW
     - 31.22 mW
     - 30.89 mW
     - 31.03 mW
   * - Logic power, power_mw less macro_power_mw
     - at most 13.0 mW
     - 12.05 mW
     - 11.71 mW
     - 11.52 mW
   * - Static IR drop
     - 3% per rail
     - 0.70% (4.92 mV, VSS)
     - 0.66% (4.64 mV, VDD)
     - 0.53% (3.72 mV, VSS)
   * - Insertion delay, SRAM clock pins included, SS / FF
     - 350 ps (fwd_clk 275)
     - clk_core 329 / 201, hclk 251 / 154, fwd_clk 162 / 93 ps
     - clk_core 305 / 178, hclk 215 / 125, fwd_clk 155 / 79 ps
     - clk_core 302 / 175, hclk 205 / 115, fwd_clk 154 / 85 ps
   * - Skew of clk_core and hclk, SS / FF
     - 80 ps
     - clk_core 33 / 33, hclk 29 / 21 ps
     - clk_core 40 / 31, hclk 16 / 18 ps
     - clk_core 41 / 27, hclk 18 / 11 ps
   * - fwd_clk spread across each lane's capture flops, SS / FF
     - 15 ps
     - 0.64 / 0.67 ps at worst
     - 0.81 / 0.84 ps at worst
     - 0.82 / 0.86 ps at worst
   * - Pin-to-D spread in each lane, SS / FF
     - 25 ps
     - 4.27 / 0.72 ps at worst
     - 4.78 / 1.00 ps at worst
     - 4.65 / 0.93 ps at worst
   * - SLVT share
     - at most 35% of cells
     - 11.2%
     - 11.2%
     - 8.2%
   * - Cells
     - synth_cells at most 54,000; planned 48,000
     - 49,537 synthesized, 62,340 final
     - 49,537 synthesized, 62,967 final
     - 49,380 synthesized, 61,703 final
   * - Outline (die_area_um2) and pins
     - base at most 40,400 um2; compact 31,000; 4K 28,000
     - 40,383 um2, 615 of 615 pins kept, LEF unchanged
     - 30,949 um2, 615 pins on their base edges in the base order, LEF unchanged
     - 27,998 um2 (204.93 x 136.62 um), 615 pins on their base edges in the base order, LEF unchanged
   * - Routing layers
     - M1 to M7, every third M7 track free
     - M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0
     - the same as the base
     - the same as the base
   * - DRC, LVS
     - clean
     - 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes
     - the same as the base
     - the same as the base
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

The port, integrator, SRAM and clock figures come from ``make paths`` and
``make measure`` on the layouts of run 46. Release 3.3 repairs four faults
that simulation of release 3.2 at the ports found (review rows R96 to
R100).

Release 3.1
-----------

Release 3.1 repairs nine faults of the RTL that simulation at the ports and
a reading of the reset crossings found in release 3.0, in every
configuration, and rebuilds the three layouts on it (run 44). Outlines,
pins, macros and the locked limits are release 3.0's. Back-to-back frames
no longer wait for B responses, a res_ready hold loses row records only past
a stated rule and then sets STATUS bit 7 (ROW_LOST), and the resets may end
in any order; the review rows R87 to R95 give each fault, its repair and its
test. Base and 4K were signed off with ``--record`` in run 45
(``runs/45-release-3.1-record.rst``). The compact was not: its run left out
the bench, and ended in SIGNOFF FAIL on goals alone. No release run was
made.

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Target
     - Limit
     - Base (run 45 at 78f56a5)
     - Compact (run 45 at 78f56a5, layout checks)
     - 4K (run 45 at 78f56a5)
   * - Core clock period (period_ns)
     - 833 ps
     - 833 ps
     - 833 ps
     - 833 ps
   * - Sustained cycles per block (bench_block_cycles)
     - at most 1,000
     - 526
     - 526 (base run, same RTL and bench)
     - 526
   * - Prediction latency (bench_max_prediction_latency)
     - at most 18 core cycles
     - 16
     - 16 (base run, same RTL and bench)
     - 16
   * - Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV
     - no negative slack
     - +23.6, +9.7 ps
     - +15.5, +7.2 ps
     - +22.0, +7.5 ps
   * - Link window (``link_`` lanes against fwd_clk, 900/300 ps), func
     - met
     - setup +377.4, hold +163.1 ps (SS)
     - setup +381.3, hold +158.3 ps (SS)
     - setup +380.8, hold +159.6 ps (SS)
   * - AXI4 ports (450 ps budgets), func
     - met
     - setup +38.8 ps (SS), hold +19.2 ps (FF)
     - setup +12.3 ps (SS), hold +15.9 ps (FF)
     - setup +17.5 ps (SS), hold +25.2 ps (FF)
   * - Results port (400 ps budgets), func
     - met
     - setup +47.0 ps (SS), hold +23.5 ps (FF)
     - setup +72.4 ps (SS), hold +30.4 ps (FF)
     - setup +92.9 ps (SS), hold +31.8 ps (FF)
   * - AHB-Lite (1,250 ps budgets), func
     - met
     - setup +761.2 ps (SS), hold +12.9 ps (FF)
     - setup +779.4 ps (SS), hold +8.0 ps (FF)
     - setup +831.9 ps (SS), hold +6.4 ps (FF)
   * - Scan ports in shift (4,000 ps budgets)
     - met
     - setup +5,364 ps (SS), hold +19.2 ps (FF)
     - setup +5,366 ps (SS), hold +21.3 ps (FF)
     - setup +5,394 ps (SS), hold +23.4 ps (FF)
   * - Rotation integrator, 32-bit add and saturate
     - met in one cycle
     - +33.1 ps at SS
     - +32.3 ps at SS
     - +39.4 ps at SS
   * - SRAM pin groups, extra setup slack at SS
     - 80 ps
     - 33 of 33 kept, worst +85.7 ps (estimate)
     - 33 of 33 kept, worst +85.0 ps (estimate)
     - 33 of 33 kept, worst +93.1 ps (estimate)
   * - Power, typical corner, workload (power_mw)
     - at most 42.0 mW
     - 31.32 mW
     - 31.08 mW
     - 31.08 mW
   * - Logic power, power_mw less macro_power_mw
     - at most 13.0 mW
     - 12.15 mW
     - 11.90 mW
     - 11.58 mW
   * - Static IR drop
     - 3% per rail
     - 0.42% (2.93 mV, VDD)
     - 0.46% (3.23 mV, VSS)
     - 0.36% (2.54 mV, VDD)
   * - Insertion delay, SRAM clock pins included, SS / FF
     - 350 ps (fwd_clk 275)
     - clk_core 345 / 209, hclk 247 / 147, fwd_clk 159 / 94 ps
     - clk_core 327 / 189, hclk 228 / 129, fwd_clk 155 / 79 ps
     - clk_core 314 / 180, hclk 221 / 125, fwd_clk 159 / 92 ps
   * - Skew of clk_core and hclk, SS / FF
     - 80 ps
     - clk_core 46 / 37, hclk 25 / 19 ps
     - clk_core 57 / 38, hclk 25 / 18 ps
     - clk_core 40 / 27, hclk 20 / 15 ps
   * - fwd_clk spread across each lane's capture flops, SS / FF
     - 15 ps
     - 0.64 / 0.67 ps at worst
     - 0.67 / 0.69 ps at worst
     - 0.66 / 0.68 ps at worst
   * - Pin-to-D spread in each lane, SS / FF
     - 25 ps
     - 4.27 / 0.72 ps at worst
     - 4.72 / 0.96 ps at worst
     - 4.22 / 0.81 ps at worst
   * - SLVT share
     - at most 35% of cells
     - 8.7%
     - 9.6%
     - 8.5%
   * - Cells
     - synth_cells at most 54,000; planned 48,000
     - 49,038 synthesized, 64,102 final
     - 49,038 synthesized, 62,952 final
     - 49,056 synthesized, 62,390 final
   * - Outline (die_area_um2) and pins
     - base at most 40,400 um2; compact 31,000; 4K 28,000
     - 40,383 um2, 615 of 615 pins kept, LEF unchanged
     - 30,949 um2, 615 pins on their base edges in the base order, LEF unchanged
     - 27,998 um2 (204.93 x 136.62 um), 615 pins on their base edges in the base order, LEF unchanged
   * - Routing layers
     - M1 to M7, every third M7 track free
     - M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0
     - the same as the base
     - the same as the base
   * - DRC, LVS
     - clean
     - 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes
     - the same as the base
     - the same as the base
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
     - not signed off: 24 checks of a run without the bench pass; goals could not judge the bench figures (base: 526, 16)
     - SIGNOFF PASS, 29 checks

The port, integrator, SRAM and clock figures come from ``make paths`` and
``make measure`` on the layouts of run 44. Release 3.2 repairs what release
3.1 left of three of the nine faults (row 0 behind the header's search, rows
a few cycles apart after a restart, and a block record between two row
records after a hold).

Release 3.0
-----------

The base and its compact derivative (215.5 x 143.6 um) take rows of up to
7,680 pixels. Release 3.0 adds the 4K configuration, the same block with
256x64 line buffers (LB0 to LB2) for rows of at most 3,840 pixels, selected
by BAYONNE_4K in ``design_4k.json``. It has its own outline (``make
OUTLINE=4k``) and locked limits, those of the compact with a die of at most
28,000 um2. The interface specification's section "The 4K configuration"
gives what software sees of it. Base and compact keep release 2.3's RTL and
layouts byte for byte, so their figures are release 2.3's. All three are
signed off in release 3.0 (run 42 for the 4K, and the release run 43,
``runs/43-release-3.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 25 15 20 20 20

   * - Target
     - Limit
     - Base (run 37 at 7234c08, release runs 38 and 43)
     - Compact (run 37 at 7234c08, release runs 38 and 43)
     - 4K (run 42 at a0e2719, release run 43)
   * - Core clock period (period_ns)
     - 833 ps
     - 833 ps
     - 833 ps
     - 833 ps
   * - Sustained cycles per block (bench_block_cycles)
     - at most 1,000
     - 526
     - 526
     - 526
   * - Prediction latency (bench_max_prediction_latency)
     - at most 18 core cycles
     - 16
     - 16
     - 16
   * - Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV
     - no negative slack
     - +17.7, +11.6 ps
     - +23.6, +7.4 ps
     - +28.8, +8.3 ps
   * - Link window (``link_`` lanes against fwd_clk, 900/300 ps), func
     - met
     - setup +375.9, hold +164.8 ps (SS)
     - setup +388.6, hold +149.7 ps (SS)
     - setup +378.4, hold +161.9 ps (SS)
   * - AXI4 ports (450 ps budgets), func
     - met
     - setup +28.6 ps (SS), hold +18.3 ps (FF)
     - setup +33.6 ps (SS), hold +16.1 ps (FF)
     - setup +22.7 ps (SS), hold +20.1 ps (FF)
   * - Results port (400 ps budgets), func
     - met
     - setup +84.4 ps (SS), hold +33.6 ps (FF)
     - setup +41.2 ps (SS), hold +37.4 ps (FF)
     - setup +94.9 ps (SS), hold +26.5 ps (FF)
   * - AHB-Lite (1,250 ps budgets), func
     - met
     - setup +737.6 ps (SS), hold +14.4 ps (FF)
     - setup +799.3 ps (SS), hold +9.2 ps (FF)
     - setup +777.7 ps (SS), hold +12.7 ps (FF)
   * - Scan ports in shift (4,000 ps budgets)
     - met
     - setup +5,376 ps (SS), hold +25.8 ps (FF)
     - setup +5,347 ps (SS), hold +25.1 ps (FF)
     - setup +5,363 ps (SS), hold +20.1 ps (FF)
   * - Rotation integrator, 32-bit add and saturate
     - met in one cycle
     - +32.6 ps at SS
     - +16.0 ps at SS
     - +59.6 ps at SS
   * - SRAM pin groups, extra setup slack at SS
     - 80 ps
     - 33 of 33 kept, worst +85.5 ps (estimate)
     - 33 of 33 kept, worst +87.8 ps (estimate)
     - 33 of 33 kept, worst +85.7 ps (estimate)
   * - Power, typical corner, workload (power_mw)
     - at most 42.0 mW
     - 31.08 mW
     - 31.11 mW
     - 31.51 mW
   * - Logic power, power_mw less macro_power_mw
     - at most 13.0 mW
     - 11.91 mW
     - 11.94 mW
     - 12.01 mW
   * - Static IR drop
     - 3% per rail
     - 0.51% (3.55 mV, VSS)
     - 0.39% (2.71 mV)
     - 0.72% (5.04 mV, VSS)
   * - Insertion delay, SRAM clock pins included, SS / FF
     - 350 ps (fwd_clk 275)
     - clk_core 334 / 201, hclk 217 / 129, fwd_clk 157 / 92 ps
     - clk_core 322 / 185, hclk 205 / 120, fwd_clk 164 / 82 ps
     - clk_core 323 / 188, hclk 167 / 92, fwd_clk 155 / 89 ps
   * - Skew of clk_core and hclk, SS / FF
     - 80 ps
     - clk_core 52 / 39, hclk 25 / 18 ps
     - clk_core 48 / 36, hclk 22 / 16 ps
     - clk_core 41 / 29, hclk 15 / 9 ps
   * - fwd_clk spread across each lane's capture flops, SS / FF
     - 15 ps
     - 0.64 / 0.66 ps at worst
     - 1.23 / 1.27 ps at worst
     - 0.66 / 0.68 ps at worst
   * - Pin-to-D spread in each lane, SS / FF
     - 25 ps
     - 4.27 / 0.72 ps at worst
     - 4.83 / 1.02 ps at worst
     - 4.53 / 0.86 ps at worst
   * - SLVT share
     - at most 35% of cells
     - 10.4%
     - 8.6%
     - 8.7%
   * - Cells
     - synth_cells at most 54,000; planned 48,000, within the sign-off size check
     - 50,632 synthesized, 54,400 placed (1,239 spares), 64,027 final
     - 50,632 synthesized, 54,284 placed (1,218 spares), 64,383 final
     - 49,743 synthesized, 1,113 spares in 53 groups, 62,907 final
   * - Outline (die_area_um2) and pins
     - base at most 40,400 um2 with the pins of release 1.2; compact at most 31,000 um2, each edge in the base order; 4K at most 28,000 um2
     - 40,383 um2, 615 of 615 pins kept, LEF unchanged
     - 30,949 um2, 615 pins on their base edges in the base order, LEF unchanged
     - 27,998 um2 (204.93 x 136.62 um, 1.5:1), 615 pins on their base edges in the base order
   * - Starting utilization
     - 52%
     - the outline of RTL freeze, sized at 52%
     - 65.9% (R54)
     - 64.8% (plan, "4K derivative")
   * - Routing layers
     - M1 to M7, every third M7 track free
     - M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0
     - the same as the base
     - the same as the base
   * - DRC, LVS
     - clean
     - 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes
     - the same as the base
     - the same as the base
   * - Scan shift through every chain, four-state reset
     - all chains, no unknown control output
     - 8 chains pass; 0 unknown outputs
     - 8 chains pass; 0 unknown outputs
     - 8 chains pass; 0 unknown outputs
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks (runs 38 and 43)
     - SIGNOFF PASS, 30 checks (runs 38 and 43)
     - SIGNOFF PASS, 29 checks with the record (run 42), 30 at release (run 43)
   * - Whole sign-off time
     - 
     - 42 min on 10 threads (run 37)
     - 32 min on 12 threads (run 37)
     - 43 min on 10 threads (run 42), 37 min on 12 (run 43)

The base and compact sign-off figures come from run
37 (``runs/37-release-2.3-record.rst``), equal in the release run
38 (``runs/38-release-2.3.rst``); the port, integrator, SRAM and clock figures
come from ``make paths`` and ``make measure`` on the same layouts at commit
7234c08. The 4K figures come from run 42 (``runs/42-4k-record.rst``) on run
41's layout (commit a0e2719), with ``make OUTLINE=4k paths measure`` on it.
The release run 43 (``runs/43-release-3.0.rst``) built all three from a clean
checkout of 93f3df0 and ended in SIGNOFF PASS on each, 30 checks, in
2 h 19 min on 12 threads, with every figure within 2% of the record and the
netlists and final DEFs equal to those of runs 37 and 42.

Closed in release 3.0
~~~~~~~~~~~~~~~~~~~~~

- The 4K configuration in the RTL under BAYONNE_4K, with the row class in
  ID[7:4] and WIDTH held to 3,840 (interface specification, "The 4K
  configuration"). Without the define the preprocessed RTL is release
  2.3's. The bench runs its twelve runs on either configuration, with the
  widest rows, rows beyond each limit, each reset alone and the first
  access after each reset (verification notes).
- The specification states what the base does with a WIDTH above 7,680:
  up to 8,128 the frame is processed, from 8,160 the pyramid stops and
  only a core reset recovers the block (listed below).
- The plan's part "4K derivative" and its review (R72 to R86).
- The 4K outline (``flow/outlines/4k.tcl``, ``make OUTLINE=4k``): runs 39 and 40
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
  doc/releases.rst.

Open in release 3.0
~~~~~~~~~~~~~~~~~~~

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

Release 2.3
-----------

Release 2.3 gates the clocks of 1,711 register bits that took every edge
while holding, and takes the logic power (power_mw less macro_power_mw, TT,
on the workload) from 14.27 to 11.91 mW on the base and from 14.41 to
11.94 mW on the compact outline, against the goal of at most 13.0 mW.
Function, period, memories, outlines, pins and port budgets are unchanged.
It is signed off: a clean checkout of commit 985b1bb, next to the locked
limits, ran ``make signoff SIGNOFF_ARGS=--release``, which built and signed
off both outlines, and each ended in SIGNOFF PASS (30 checks,
logic_power_mw at most 13.0 among the goals), with every figure equal to run
37's record and the committed views equal to the ones built (run 38,
``runs/38-release-2.3.rst``). Nothing is listed as pending. The plan's part
"Power recovery" derives the measure and weighs the others, and R62 to R71
are its review. Run 34 breaks the power of release 2.2 down, and run 37
records both outlines' sign-off.

.. image:: img/routed_compact.png
   :width: 351px
   :alt: Compact outline, release 2.3

The routed compact layout of release 2.3, from run 37, drawn by ``make
OUTLINE=compact picture`` at the same scale as the base's picture in the
README. The yellow boxes are its 58 spare cell groups, kept for metal-only
changes.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Target
     - Base
     - Compact
   * - Core clock period (period_ns)
     - 833 ps
     - 833 ps
   * - Power, typical corner, workload (power_mw)
     - 31.08 mW
     - 31.11 mW
   * - Logic power, power_mw less macro_power_mw
     - 11.91 mW
     - 11.94 mW
   * - Synthesized cells (synth_cells)
     - 50,632
     - 50,632
   * - Sustained cycles per block (bench_block_cycles)
     - 526
     - 526
   * - Prediction latency (bench_max_prediction_latency)
     - 16
     - 16
   * - Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV
     - +17.7, +11.6 ps
     - +23.6, +7.4 ps
   * - Link window (``link_`` lanes against fwd_clk, 900/300 ps)
     - setup +375.9, hold +164.8 ps (SS)
     - setup +388.6, hold +149.7 ps (SS)
   * - AXI4 ports (450 ps budgets)
     - setup +28.6 ps (SS), hold +18.3 ps (FF)
     - setup +33.6 ps (SS), hold +16.1 ps (FF)
   * - Results port (400 ps budgets)
     - setup +84.4 ps (SS), hold +33.6 ps (FF)
     - setup +41.2 ps (SS), hold +37.4 ps (FF)
   * - AHB-Lite (1,250 ps budgets)
     - setup +737.6 ps (SS), hold +14.4 ps (FF)
     - setup +799.3 ps (SS), hold +9.2 ps (FF)
   * - Scan ports in shift (4,000 ps budgets)
     - setup +5,376 ps (SS), hold +25.8 ps (FF)
     - setup +5,347 ps (SS), hold +25.1 ps (FF)
   * - Rotation integrator, 32-bit add and saturate
     - +32.6 ps at SS, 833 ps
     - +16.0 ps at SS, 833 ps
   * - Insertion delay, SRAM clock pins included, SS / FF
     - clk_core 334 / 201, hclk 217 / 129, fwd_clk 157 / 92 ps
     - clk_core 322 / 185, hclk 205 / 120, fwd_clk 164 / 82 ps
   * - Skew of clk_core and hclk, SS / FF
     - clk_core 52 / 39, hclk 25 / 18 ps
     - clk_core 48 / 36, hclk 22 / 16 ps
   * - fwd_clk spread across each lane's capture flops, SS / FF
     - 0.64 / 0.66 ps at worst
     - 1.23 / 1.27 ps at worst
   * - Pin-to-D spread in each lane, SS / FF
     - 4.27 / 0.72 ps at worst
     - 4.83 / 1.02 ps at worst
   * - Clock gate enables, setup at SS; registers behind gates, hold at FF
     - +70.7 ps, +12.0 ps (1,273 gates)
     - +34.0 ps, +7.5 ps (1,273 gates)
   * - SRAM pin groups, extra setup slack at SS
     - 33 of 33 kept, worst +85.5 ps (estimate)
     - 33 of 33 kept, worst +87.8 ps (estimate)
   * - SLVT share
     - 10.4%
     - 8.6%
   * - Static IR drop
     - 0.51% (3.55 mV, VSS)
     - 0.39% (2.71 mV)
   * - Routing layers
     - M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0
     - M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0
   * - DRC, LVS
     - 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes
     - 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes
   * - Outline (die_area_um2) and pins
     - 40,383 um2, 615 of 615 pins kept, LEF unchanged
     - 30,949 um2, 615 pins on their base edges in the base order, LEF unchanged
   * - Cells
     - 50,632 synthesized, 54,400 placed (1,239 spares), 64,027 final
     - 50,632 synthesized, 54,284 placed (1,218 spares), 64,383 final
   * - Scan shift through every chain, four-state reset
     - 8 chains pass; 0 unknown outputs
     - 8 chains pass; 0 unknown outputs

Release 2.3's sign-off figures (power, logic power, cells, slack, IR drop,
DRC, LVS) come from run 37 (``runs/37-release-2.3-record.rst``), equal in
the release run 38, and its port, integrator, gate, SRAM and clock figures
from ``make paths`` and ``make measure`` on the same layouts at commit
7234c08.

Closed in release 2.3
~~~~~~~~~~~~~~~~~~~~~

- Logic power at most 13.0 mW on both outlines: 11.91 mW on the base and
  11.94 mW on the compact outline (14.27 and 14.41 in release 2.2),
  every other limit of release 2.2 kept (run 37, release run 38).
- The breakdown of release 2.2's logic power by group, unit and clock level
  (``make power-breakdown``, run 34), which found that 1,651 clk_core
  registers taking every edge drew as much clock pin power as 11,443 gated
  ones, and that logic leakage is only 0.09 mW.
- Clock gates on 17 register groups, 1,711 bits, that held on most of their
  edges. Where the exact load condition carries a reset request from its
  pin, on which synthesis keeps the multiplexer, an explicit gate opens on
  flops only. The locked bench passes, and values differ from release 2.2
  only while their valid bits are low (plan, "Power recovery"; R62 to R71).
- fwd_clk's capture spine is fed through four buffers, because the gated
  FIFO entries moved the clock's mean arrival, from which the port budgets
  count, 100 ps past the capture flops.
- The shift hold ECO holds the buffer chains in front of the SRAM inputs,
  so that every SRAM pin group keeps its 80 ps.
- The RTL check passes on both outlines with no [[retimed]] entry. It pairs
  no register of an unpacked array by name, and the SAD column's arrays are
  now packed. Run 32's cause (repair rebuilt the logic) was wrong and is
  corrected there.
- The compact outline's static drop is explained (run 35, ``make
  ir-report``): the worst place is one clock buffer on a rail that starts at
  a macro's halo, and the plan's estimate is corrected (R60).
- CI (``make ci``, through ``.ci/run`` with an empty HOME) passed from a
  clean checkout of 7234c08 in 12 min 58 s and of 15f68c3 in 14 min 4 s
  (beside the release run), with the power breakdown's and the IR report's
  bad cases among its checks.

Release 2.2
-----------

Release 2.2 is release 2.1's block, RTL and function (revision 2, ID
version 2) in a die of 30,949 um2 (goal at most 31,000, 23% under the
base's 40,383), with every interface on its base edge in the base order. It
is signed off: a clean checkout of commit 04a18c0, next to the locked
limits, ran ``make signoff SIGNOFF_ARGS=--release``, which built and signed
off both outlines, and each ended in SIGNOFF PASS (30 checks, die_area_um2
at most 31,000 and period_ns at most 0.833 among the compact's goals), with
every figure equal to its recorded run and the committed views of each equal
to the ones built (run 33, ``runs/33-release-2.2.rst``). The RTL is release
2.0's, and nothing is listed as pending. Release 2.1, the base outline, is
built unchanged by the same flow (run 31) and signed off in the same release
run. The steps of the compact outline are runs 28 to 33 and the plan's
"Compact derivative" section.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Compact
   * - Core clock period (period_ns)
     - 833 ps
   * - Power, typical corner, workload (power_mw)
     - 33.58 mW
   * - Logic power, power_mw less macro_power_mw
     - 14.41 mW
   * - Synthesized cells (synth_cells)
     - 51,077
   * - Sustained cycles per block (bench_block_cycles)
     - 526
   * - Prediction latency (bench_max_prediction_latency)
     - 16
   * - Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV
     - +21.1, +6.5 ps
   * - Link window (``link_`` lanes against fwd_clk, 900/300 ps)
     - setup +290.8, hold +263.8 ps (SS)
   * - AXI4 ports (450 ps budgets)
     - setup +42.5 ps (SS), hold +16.9 ps (FF)
   * - Results port (400 ps budgets)
     - setup +89.5 ps (SS), hold +29.3 ps (FF)
   * - AHB-Lite (1,250 ps budgets)
     - setup +818.0 ps (SS), hold +13.0 ps (FF)
   * - Scan ports in shift (4,000 ps budgets)
     - setup +5,379 ps (SS), hold +19.1 ps (FF)
   * - Rotation integrator, 32-bit add and saturate
     - +58.8 ps at SS, 833 ps
   * - Insertion delay, SRAM clock pins included, SS / FF
     - clk_core 331 / 187, hclk 188 / 111, fwd_clk 100 / 58 ps
   * - Skew of clk_core and hclk, SS / FF
     - clk_core 64 / 39, hclk 20 / 14 ps
   * - fwd_clk spread across each lane's capture flops, SS / FF
     - 0.66 / 0.68 ps at worst
   * - Pin-to-D spread in each lane, SS / FF
     - 4.82 / 1.01 ps at worst
   * - Clock gate enables, setup at SS; registers behind gates, hold at FF
     - +64.7 ps, +9.3 ps
   * - SRAM pin groups, extra setup slack at SS
     - 33 of 33 kept, worst +87.2 ps (estimate)
   * - SLVT share
     - 9.6%
   * - Static IR drop
     - 0.43% (3.0 mV)
   * - Routing layers
     - M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0
   * - DRC, LVS
     - 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes
   * - Outline (die_area_um2) and pins
     - 215.460 x 143.640 um (30,949 um2, goal at most 31,000), 615 pins on their base edges in the base order
   * - Cells
     - 51,077 synthesized, 55,544 placed (1,260 spares), 64,669 final
   * - Scan shift through every chain, four-state reset
     - 8 chains pass; 0 unknown outputs

Release 2.2's sign-off figures (power, logic power, cells, slack, IR drop,
DRC, LVS) come from run 32 (``runs/32-release-2.2-record.rst``), equal in
the release run 33, its port, integrator, gate and SRAM figures from the
flow's own extraction in ``make OUTLINE=compact paths``, and its clock
figures from ``make OUTLINE=compact measure``, on the same layout (run 30,
``runs/30-compact-layout.rst``).

The whole sign-off of the compact outline took 33 minutes on 12 threads (run
32), and ``make signoff`` from a clean checkout, with both layouts and both
sign-offs, 73 minutes on 12 threads (run 33).

Closed in release 2.2
~~~~~~~~~~~~~~~~~~~~~

- The compact outline: 215.46 x 143.64 um (30,948.7 um2), all seven tall
  SRAMs in one row along the north edge with the logic in one band below,
  the rings at the band's west end, a routing strip over the row, partial
  blockages at the line buffer channel mouths and over the SAD region
  (plan, "Compact derivative"; runs 28 to 30). Three arrangements were
  tried; the first one (line buffers south) failed at global route (run 28).
- Every check of the sign-off on the compact layout with its own locked
  limits (run 32) and the release run from a clean checkout (run 33).
- Both outlines from one flow: ``make OUTLINE=compact``, settings in
  ``flow/outlines/``, each outline with its own build, sign-off
  configuration, views and picture. The base builds release 2.1's final DEF,
  GDS and netlist unchanged at the same thread count (run 31).
- Pins placed by whole groups found by port name, each edge in the base
  order, checked on the placed DEF and the LEF (``make pins-test`` shows the
  order check failing).
- The global route stage reads the router's own overflow figures and fails
  when the repaired route has overflow or a report is missing or unread;
  before, a missing report file read as no overflow (``make overflow-test``,
  in CI). Both outlines start detailed routing with no overflow.
- The floorplan check holds each outline to its own die and band, with a
  compact bad case. A sparse tile whose flops lie beyond every spare group
  gets one of its own (the base has none).
- The plan's compact part and its review, findings R54 to R61, each with its
  fix or reason and its run.
- CI (``make ci``, through ``.ci/run`` with an empty HOME) places both
  outlines and passed from a clean checkout of 04a18c0 in 12 min 22 s.

Release 2.1
-----------

Release 2.1 (833 ps) was first signed off from a clean checkout of 7d14c34
(run 27). The steps of the grades are runs 21 to 27 and the plan's "Speed
grade" section.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Base
   * - Core clock period (period_ns)
     - 833 ps
   * - Power, typical corner, workload (power_mw)
     - 33.44 mW
   * - Logic power, power_mw less macro_power_mw
     - 14.27 mW
   * - Synthesized cells (synth_cells)
     - 51,077
   * - Sustained cycles per block (bench_block_cycles)
     - 526
   * - Prediction latency (bench_max_prediction_latency)
     - 16
   * - Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV
     - +28.0, +7.2 ps
   * - Link window (``link_`` lanes against fwd_clk, 900/300 ps)
     - setup +291.6, hold +263.5 ps (SS)
   * - AXI4 ports (450 ps budgets)
     - setup +51.7 ps (SS), hold +19.4 ps (FF)
   * - Results port (400 ps budgets)
     - setup +92.9 ps (SS), hold +33.4 ps (FF)
   * - AHB-Lite (1,250 ps budgets)
     - setup +771.2 ps (SS), hold +14.4 ps (FF)
   * - Scan ports in shift (4,000 ps budgets)
     - setup +5,364 ps (SS), hold +17.4 ps (FF)
   * - Rotation integrator, 32-bit add and saturate
     - +41.6 ps at SS, 833 ps
   * - Insertion delay, SRAM clock pins included, SS / FF
     - clk_core 331 / 190, hclk 201 / 119, fwd_clk 101 / 59 ps
   * - Skew of clk_core and hclk, SS / FF
     - clk_core 42 / 25, hclk 29 / 20 ps
   * - fwd_clk spread across each lane's capture flops, SS / FF
     - 0.65 / 0.67 ps at worst
   * - Pin-to-D spread in each lane, SS / FF
     - 4.27 / 0.72 ps at worst
   * - Clock gate enables, setup at SS; registers behind gates, hold at FF
     - +64.3 ps, +11.0 ps
   * - SRAM pin groups, extra setup slack at SS
     - 33 of 33 kept, worst +85.4 ps (estimate)
   * - SLVT share
     - 9.0%
   * - Static IR drop
     - 0.73% (5.1 mV, VSS)
   * - Routing layers
     - M2 to M7 signal, reserved M7 tracks free, 0 router faults, global route overflow 0
   * - DRC, LVS
     - 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes
   * - Outline (die_area_um2) and pins
     - 40,383 um2, 615 of 615 pins kept
   * - Cells
     - 51,077 synthesized, 55,660 placed (1,260 spares), 64,452 final
   * - Scan shift through every chain, four-state reset
     - 8 chains pass; 0 unknown outputs

Release 2.1's sign-off figures come from run 26
(``runs/26-release-2.1-record.rst``), its port, integrator, gate and SRAM
figures from ``make paths``, and its clock figures from ``make measure``, on
the same layout (run 25, ``runs/25-grade-833-layout.rst``).

The whole sign-off of the base took 36 minutes on 12 threads (run 26), and
the release run of release 2.1 alone 38 minutes (run 27).

Closed in release 2.1
~~~~~~~~~~~~~~~~~~~~~

- The whole sign-off at 833 ps with the locked limits (run 26) and the
  release run from a clean checkout (run 27), with the gate-level bench on
  both netlists for every seed and the workload at 833 ps.
- No RTL change: synthesis at 833 ps met every class at placement (+7.4 ps
  with ideal clocks), and every class met after routing. The 1.2 GHz part
  of the plan (``doc/plan.rst``, "Speed grade") and its review, findings R50
  to R53 (``doc/design_review.rst``), each with its fix or reason and its
  run.
- Detailed routing starts with no global route overflow: the line buffer
  readers are placed beside their read pins, M6 keeps a smaller reserve, and
  the macro blockages reach one gcell out (run 25). Routing is split into a
  global and a detailed stage, and the global stage reports the overflow.
- The SRAM input nets are left out of the shift hold ECO, which had taken
  LB1's write data under its 80 ps margin (run 25).
- The result port hold-off is derived for each grade (24 cycles, 20.0 ns at
  833 ps, no cycle to spare), and a unit bench of result_arb checks it and
  fails on 23 cycles (``make hold-off-test``, in CI).
- Backpressure and core_reset with seeds 1 to 13 and every other run with
  seeds 1 to 3 at 833 ps on the RTL before any layout.
- Pins, outline and LEF equal release 2.0's (615 of 615 pins where release
  1.2 put them).
- CI (``make ci``, through ``.ci/run`` with an empty HOME) passed from a
  clean checkout of 9419678 in 13 min 11 s, the hold-off unit bench and its
  short case among its checks.

Release 2.0
-----------

Release 2.0 (909 ps) was signed off from a clean checkout of d8f5b0f (run
24).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Base
   * - Core clock period (period_ns)
     - 909 ps
   * - Power, typical corner, workload (power_mw)
     - 32.71 mW
   * - Logic power, power_mw less macro_power_mw
     - 13.54 mW
   * - Synthesized cells (synth_cells)
     - 49,972
   * - Sustained cycles per block (bench_block_cycles)
     - 518
   * - Prediction latency (bench_max_prediction_latency)
     - 16
   * - Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV
     - +28.9, +9.6 ps
   * - Link window (``link_`` lanes against fwd_clk, 900/300 ps)
     - setup +295.5, hold +259.3 ps (SS)
   * - AXI4 ports (450 ps budgets)
     - setup +69.7 ps (SS), hold +27.7 ps (FF)
   * - Results port (400 ps budgets)
     - setup +125.2 ps (SS), hold +38.6 ps (FF)
   * - AHB-Lite (1,250 ps budgets)
     - setup +746.4 ps (SS), hold +9.0 ps (FF)
   * - Scan ports in shift (4,000 ps budgets)
     - setup +5,326 ps (SS), hold +19.7 ps (FF)
   * - Rotation integrator, 32-bit add and saturate
     - +49.6 ps at SS, 909 ps
   * - Insertion delay, SRAM clock pins included, SS / FF
     - clk_core 330 / 194, hclk 197 / 113, fwd_clk 106 / 59 ps
   * - Skew of clk_core and hclk, SS / FF
     - clk_core 45 / 31, hclk 31 / 17 ps
   * - fwd_clk spread across each lane's capture flops, SS / FF
     - 0.65 / 0.68 ps at worst
   * - Pin-to-D spread in each lane, SS / FF
     - 4.27 / 0.72 ps at worst
   * - Clock gate enables, setup at SS; registers behind gates, hold at FF
     - +86.6 ps, +9.0 ps
   * - SRAM pin groups, extra setup slack at SS
     - 33 of 33 kept, worst +100.3 ps (estimate)
   * - SLVT share
     - 6.1%
   * - Static IR drop
     - 0.68% (4.8 mV, VDD)
   * - Routing layers
     - M2 to M7 signal, reserved M7 tracks free, 0 router faults
   * - DRC, LVS
     - 0 DRC faults beyond the stock markers; LVS passes with the SRAMs as black boxes
   * - Outline (die_area_um2) and pins
     - die 245.592 x 164.430 um (40,383 um2), 615 of 615 pins where release 1.2 put them
   * - Cells
     - 49,972 synthesized, 54,695 placed (1,197 spares), 63,320 final
   * - Scan shift through every chain, four-state reset
     - 8 chains pass on the final netlist, the 8 LINK_ERRORS flops in them; 0 unknown outputs

Release 2.0's figures are those of runs 23 and 24 at commit d8f5b0f
(``runs/24-release-2.0.rst``). Its release run took 41 minutes (run 24).

Closed in release 2.0
~~~~~~~~~~~~~~~~~~~~~

- The whole sign-off at 909 ps with the locked limits (run 23) and the
  release run from a clean checkout (run 24), with the gate-level bench on
  both netlists for every seed.
- CI (``make ci``, through ``.ci/run`` with an empty HOME) passed from a
  clean checkout of d8f5b0f in 12 min 32 s.
- Revision 2 folded into the RTL and the testbench, which now equals the
  locked revision 2 bench; the 8 LINK_ERRORS flops are ordinary scan flops
  in the chains.
- The speed grade plan (``doc/plan.rst``, "Speed grade") and its review,
  findings R41 to R49 (``doc/design_review.rst``), each with its fix or
  reason and its run.
- No RTL change for timing: synthesis at 909 ps closed every class at
  placement. Two RTL changes from the gate-level bench at 909 ps: a 24-cycle
  hold-off of block records ahead of a row marker, and a block record that
  is complete when a core reset is requested is delivered.
- The clk_core tree: one feed net a SRAM clock gate (run 22).
- Pins kept where release 1.2 put them, placed from a table written from
  its LEF and checked on every ``make views`` (``make pins-test`` shows the
  check failing on a moved pin).

Release 1.2
-----------

Release 1.2, the base with spare cells and its revision 2 ECO, was signed
off from a clean checkout of f3c91ef (run 20).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Revision 2
   * - Core clock period (period_ns)
     - 1,000 ps
   * - Power, typical corner, workload (power_mw)
     - 31.81 mW
   * - Logic power, power_mw less macro_power_mw
     - 12.65 mW
   * - Synthesized cells (synth_cells)
     - 49,791 (patched RTL)
   * - Sustained cycles per block (bench_block_cycles)
     - 518
   * - Prediction latency (bench_max_prediction_latency)
     - 16
   * - Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV
     - +40.6, +10.6 ps
   * - Link window (``link_`` lanes against fwd_clk, 900/300 ps)
     - +305.0, +249.1 ps
   * - AXI4 ports (450 ps budgets)
     - +121.3, +22.3 ps
   * - Results port (400 ps budgets)
     - +160.2, +48.3 ps
   * - AHB-Lite (1,250 ps budgets)
     - +755.3, +11.0 ps
   * - Scan ports in shift (4,000 ps budgets)
     - +5,278, +15.1 ps
   * - Rotation integrator, 32-bit add and saturate
     - +84.4 ps at 1 GHz
   * - Insertion delay, SRAM clock pins included, SS / FF
     - 336 / 196, 198 / 120, 102 / 60 ps
   * - Skew of clk_core and hclk, SS / FF
     - 53 / 33, 31 / 22 ps
   * - fwd_clk spread across each lane's capture flops, SS / FF
     - 0.64 / 0.67 ps
   * - Pin-to-D spread in each lane, SS / FF
     - 2.04 / 0.27 ps
   * - Clock gate enables, setup at SS; registers behind gates, hold at FF
     - +86.0, +11.0 ps
   * - SRAM pin groups, extra setup slack at SS
     - 33 of 33, +80.5 ps
   * - SLVT share
     - 4.0%
   * - Static IR drop
     - 0.59% (4.1 mV, VDD)
   * - Routing layers
     - the same as release 2.0
   * - DRC, LVS
     - the same as release 2.0
   * - Outline (die_area_um2) and pins
     - 40,383 um2
   * - Cells
     - 49,791, 54,015, 61,789
   * - Scan shift through every chain, four-state reset
     - 8 chains pass, count flops in no chain

Release 1.2's figures are those of runs 19 and 20 at commit f3c91ef
(``runs/20-release-1.2.rst``).

Closed in release 1.2
~~~~~~~~~~~~~~~~~~~~~

- Every sign-off check on the base and on revision 2, with the locked
  limits: lock, design, bench, coverage, mutants, gate-level simulation,
  equivalence, RTL match, structure, crossings, placement, macros, grid,
  routing, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks,
  electrical, sdc, constrained, exceptions, goals and record; for revision 2
  also frozen (base layers, pins and outline kept) and the rebuilt views.
- Revision 2 as a metal-only ECO: 88 spare cells used from 12 groups (76
  patch gates, 8 flops and 4 clock buffers), 0 hold buffers, 132 nets
  routed again, no base cell added, removed, moved or resized, fillers kept.
- The spare plan (``doc/plan.rst``, "Spare cells" and "Revision 2 ECO") and
  its review, findings R33 to R40 (``doc/design_review.rst``), each with its
  test or run.
- The revision 2 bench (now in ``tb/``, with ``tb/link_error_count.svh``):
  every link error kind, the hold at 255, hrst_n alone in mid-traffic, a
  read in the first cycle after each reset, ID version 2. It fails on the
  revision 1 RTL. Mutants on the patched RTL pass both bars.
- The project's own checks, each seen to fail on its case in
  ``tests/cases`` or on a scratch run: ``make measure``, ``make lanes``,
  ``make gate-sims``, ``make check-scan-enable``, ``make gate-banks``,
  ``make check-floorplan`` (spare flops off the chains, SI tied), the
  revision 2 ECO's hold, slew and clock slew mending (at f3c91ef), the GDS
  merge and the views checks.
- Hand-off views of revision 2, committed in ``views/`` and compared with
  each build.
- CI (``make ci``, through ``.ci/run`` with an empty HOME) passed from a
  clean checkout of commit f3c91ef in 6 min 57 s, with revision 2's lock,
  design and bench beside the base's checks.

Release 1.1
-----------

Release 1.1's figures are those of commit 3025b4d and runs 16 and 17
(``runs/16-release-1.1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Base
   * - Core clock period (period_ns)
     - 1,000 ps
   * - Power, typical corner, workload (power_mw)
     - 31.26 mW
   * - Logic power, power_mw less macro_power_mw
     - 12.09 mW
   * - Synthesized cells (synth_cells)
     - 49,522
   * - Sustained cycles per block (bench_block_cycles)
     - 518
   * - Prediction latency (bench_max_prediction_latency)
     - 16
   * - Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV
     - +38.4, +11.2 ps
   * - Link window (``link_`` lanes against fwd_clk, 900/300 ps)
     - +304.8, +249.4 ps
   * - AXI4 ports (450 ps budgets)
     - +122.1, +19.2 ps
   * - Results port (400 ps budgets)
     - +149.2, +42.2 ps
   * - AHB-Lite (1,250 ps budgets)
     - +785.3, +12.3 ps
   * - Scan ports in shift (4,000 ps budgets)
     - +5,274, +15.9 ps
   * - Rotation integrator, 32-bit add and saturate
     - +131.2 ps
   * - Insertion delay, SRAM clock pins included, SS / FF
     - 331 / 196, 190 / 112, 105 / 61 ps
   * - Skew of clk_core and hclk, SS / FF
     - 53 / 33, 19 / 12 ps
   * - fwd_clk spread across each lane's capture flops, SS / FF
     - 0.65 / 0.67 ps
   * - Pin-to-D spread in each lane, SS / FF
     - 2.04 / 0.27 ps
   * - Clock gate enables, setup at SS; registers behind gates, hold at FF
     - +81.8, +11.7 ps
   * - SRAM pin groups, extra setup slack at SS
     - 33 of 33, +94.2 ps
   * - SLVT share
     - 4.3%
   * - Static IR drop
     - 0.50% (3.5 mV)
   * - Routing layers
     - the same as release 1.2
   * - DRC, LVS
     - the same as release 1.2
   * - Outline (die_area_um2) and pins
     - the same as release 1.2
   * - Cells
     - 49,522, 52,818, 61,518
   * - Scan shift through every chain, four-state reset
     - the same as release 1.2

Release 1.0
-----------

Release 1.0's figures are those of commit 0ad85b9 and run 13
(``runs/13-release.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Base
   * - Core clock period (period_ns)
     - 1,000 ps
   * - Power, typical corner, workload (power_mw)
     - 67.9 mW
   * - Logic power, power_mw less macro_power_mw
     - 20.34 mW
   * - Synthesized cells (synth_cells)
     - 60,227
   * - Sustained cycles per block (bench_block_cycles)
     - 518
   * - Prediction latency (bench_max_prediction_latency)
     - 16
   * - Setup and hold, func and shift, SS, TT and FF, extracted, 5% OCV
     - +37.9, +8.4 ps
   * - Link window (``link_`` lanes against fwd_clk, 900/300 ps)
     - +293.2, +261.8 ps
   * - AXI4 ports (450 ps budgets)
     - +130.0, +26.3 ps
   * - Results port (400 ps budgets)
     - +151.2, +29.9 ps
   * - AHB-Lite (1,250 ps budgets)
     - +788.4, +13.7 ps
   * - Scan ports in shift (4,000 ps budgets)
     - +5,280, +28.1 ps
   * - Rotation integrator, 32-bit add and saturate
     - +111.3 ps
   * - Insertion delay, SRAM clock pins included, SS / FF
     - 291 / 174, 160 / 96, 101 / 58 ps
   * - Skew of clk_core and hclk, SS / FF
     - 30 / 22, 21 / 10 ps
   * - fwd_clk spread across each lane's capture flops, SS / FF
     - 0.64 / 0.67 ps
   * - Pin-to-D spread in each lane, SS / FF
     - 3.99 / 0.69 ps
   * - Clock gate enables, setup at SS; registers behind gates, hold at FF
     - no such gates
   * - SRAM pin groups, extra setup slack at SS
     - +154.8 ps
   * - SLVT share
     - 5.7%
   * - Static IR drop
     - 0.81% (5.7 mV)
   * - Routing layers
     - the same as release 1.1
   * - DRC, LVS
     - the same as release 1.1
   * - Outline (die_area_um2) and pins
     - the same as release 1.1
   * - Cells
     - 60,227, 64,247, 67,592
   * - Scan shift through every chain, four-state reset
     - the same as release 1.1
