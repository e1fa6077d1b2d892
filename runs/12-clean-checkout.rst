12 R23 fix, frozen outline, and the whole sign-off from a clean checkout
=========================================================================

The RTL now waits for the write response of every prediction-table entry
that the matcher reads (R23), the outline is fixed at its frozen size, and
the register files stand at the computed track phase of run 11. A clean
checkout of commit b52239e was built from an empty build folder, next to the
locked limits, with ``make signoff SIGNOFF_ARGS=--record`` (6 threads). It
passed 28 checks and failed one::

    FAIL  design       13 of 14 items passed, 110 s
            fail bench/runs: 13 runs (at most 12)
    figures: ... synth_cells=60227 die_area_um2=40383 ... power_mw=67.851 period_ns=1 setup_slack_ns=0.037855 hold_slack_ns=0.008396 ...
    SIGNOFF FAIL bayonne_me (not signed off): 28 passed; failed: design; ...

The directed table-hold run had been added as a thirteenth bench run. Commit
fa7fa37 makes its three frames the opening of the backpressure run, which
fails on the frozen RTL on the same read and passes with the fix. The layout
checks do not read the bench, so this run's layout figures stand; the release
run (run 13) repeats every check on the corrected bench. ``runs/signoff-12.txt``
holds the verdict lines, and ``runs/signoff.csv`` the recorded figures.

Causes and fixes on the way
---------------------------

- The first rebuild failed the sign-off's electrical check on a fixed-RTL
  layout: ``port_buffers: 1 ports meet logic with no buffer or pad between:
  hrst_n``. Setup repair after the clock trees had removed the input buffer
  of hrst_n. The port nets are now dont-touch from the moment the port
  buffers are placed (commit fffbce9), and the check passes.
- ``make check-scan-enable`` failed on 64 SE pins of the AXI4 write buffer,
  driven through a CKINVDCx20 that the repair had put into the scan_en tree.
  The cell is an inverter (function !A); the check now counts clock inverters
  as inverters (commit 6484457), and its bad case still fails on all three
  items.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 (frozen RTL)
     - Run 12 (R23 fix)
   * - Cells: synthesized, placed, final
     - 59,883, 63,973, 67,148
     - 60,227 (sign-off count), 64,247, 67,592
   * - Starting utilization (floorplan check)
     - 52.0%
     - 52.1%
   * - Setup slack, worst mode and corner (ps)
     - +27.9
     - +37.9
   * - Hold slack, worst mode and corner (ps)
     - +2.5 (shift, FF)
     - +8.4
   * - Power, typical corner, workload (mW)
     - 67.8
     - 67.9
   * - Detailed-route faults left
     - 0
     - 0
   * - clk_core insertion and skew at SS (ps)
     - 282, 32
     - 291, 30
   * - clk_core insertion and skew at FF (ps)
     - not recorded
     - 174, 22
   * - hclk insertion and skew at SS, FF (ps)
     - 164, 12 at SS
     - 160, 21 at SS; 96, 10 at FF
   * - fwd_clk insertion at SS, FF (ps)
     - 100 at SS
     - 101 at SS, 58 at FF
   * - Worst lane clock spread, pin-to-D spread at SS (ps)
     - 0.66, 2.89
     - 0.64, 3.99
   * - Same at FF (ps)
     - 0.68, 0.48
     - 0.67, 0.69
   * - SLVT share
     - 4.0%
     - 5.7%
   * - Register file x places (um)
     - 121.918, 138.622 (trial)
     - 121.644, 138.012 (computed)

Insertion, skew, lanes and SLVT come from ``make measure`` (which also fails
above its limits); the flow's synthesis log counts 60,238 cells where the
sign-off counts 60,227.

Worst paths
-----------

From ``make paths``, on the flow's own extraction with one corner loaded a
session; sign-off's extraction gives setup +37.9 ps where this gives +29.0 ps.

Five worst setup paths in func at SS:

.. list-table::
   :header-rows: 1

   * - Clock
     - Start
     - End
     - Unit
     - Slack (ps)
   * - clk_core
     - sad_column stage_a[17][1]
     - sad_column stage_b[2][10]
     - matcher control
     - +29.0
   * - clk_core
     - sad_column stage_a[17][1]
     - sad_column stage_b[2][9]
     - matcher control
     - +34.6
   * - clk_core
     - sad_column cur[0][2][0]
     - sad_column stage_a[1][8]
     - matcher control
     - +41.9
   * - clk_core
     - sad_column stage_a[17][1]
     - sad_column stage_b[2][11]
     - matcher control
     - +47.9
   * - clk_core
     - sad_column band[2][2][0]
     - sad_column stage_a[9][8]
     - matcher control
     - +55.8
   * - fwd_clk
     - link_lane1[0], link_lane0[10], link_lane1[1], link_lane0[9], link_lane1[2]
     - the capture flops of the same bits
     - link capture
     - +293.2 to +293.5
   * - hclk
     - read_wait, htrans[1], hrdata[31], htrans[1], hwdata[2]
     - ahb_hreadyout, word[3], ahb_hrdata[31], word[0], base0[2]
     - AHB-Lite registers
     - +788.4 to +820.0

Five worst hold paths at FF:

.. list-table::
   :header-rows: 1

   * - Mode, clock
     - Start
     - End
     - Unit
     - Slack (ps)
   * - func, clk_core
     - matcher_feed left_count[4]
     - left_count[0] (SI)
     - matcher control
     - +8.5
   * - func, clk_core
     - focal[0]
     - focal[7] (SI)
     - trajectory
     - +11.4
   * - func, clk_core
     - rate[1][9]
     - inc_part0[1][18] (SI)
     - trajectory
     - +11.8
   * - func, clk_core
     - u_ois frac_digits[3]
     - u_ois frac_multiplicand[22] (SI)
     - trajectory
     - +12.4
   * - func, clk_core
     - u_gyro frac_digits[3]
     - u_gyro frac_product[12] (SI)
     - trajectory
     - +12.4
   * - func, fwd_clk
     - link FIFO entries, lane1_q[9]
     - link FIFO entries (SI), wdata[9]
     - link FIFO and capture
     - +18.5 to +19.6
   * - func, hclk
     - ahb_haddr[3], ahb_haddr[2], gyro_wdata[16], take_toggle, ahb_haddr[11]
     - word[1], word[0], gyro_stage[15] (SI), irq_mask[3] (SI), word[9]
     - AHB-Lite registers
     - +13.7 to +15.9
   * - shift, scan_clk
     - the five clk_core paths above
     - the same SI pins
     - matcher control, trajectory
     - +8.5 to +12.4

The rotation integrator's 32-bit add and saturate at SS: +112.4 ps from the
increment, +111.3 ps from the angle itself (``angle[2][10]`` to
``angle[2][26]``).

Port interfaces, worst slack against the budget (external delay) at SS and
FF, setup and hold:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget (ps)
     - Setup SS / FF
     - Hold SS / FF
   * - Link window, inputs
     - 900 max, 300 min
     - +293.2 / +304.1
     - +261.8 / +273.8
   * - AXI4, inputs
     - 450
     - +130.0 / +298.1
     - +79.0 / +26.3
   * - AXI4, outputs
     - 450
     - +184.2 / +374.2
     - +90.3 / +45.3
   * - Results, inputs
     - 400
     - +151.2 / +334.2
     - +71.7 / +29.9
   * - Results, outputs
     - 400
     - +191.1 / +390.4
     - +139.6 / +61.2
   * - AHB-Lite, inputs
     - 1,250
     - +795.6 / +985.6
     - +47.5 / +13.7
   * - AHB-Lite, outputs
     - 1,250
     - +788.4 / +990.7
     - +215.3 / +102.7
   * - Scan (shift), inputs
     - 4,000
     - +5,369.1 / +5,539.0
     - +55.6 / +28.1
   * - Scan (shift), outputs
     - 4,000
     - +5,280.4 / +5,476.4
     - +127.1 / +39.5

SRAM pin groups (R16)
---------------------

Worst SS setup and FF hold slack at each pin group of the 11 macros, all
estimates because the SRAM views are typical only. No group falls short of
the plan's 80 ps of extra setup slack (``PATHS func SS sram_short 0 of 33
groups under 80 ps``).

.. list-table::
   :header-rows: 1

   * - Macros
     - Read data out, setup / hold
     - Address in, setup / hold
     - Write data and enables in, setup / hold
   * - Current-block buffers CB0, CB1
     - +411.3 / +197.8
     - +154.8 / +25.3
     - +242.4 / +27.2
   * - Window buffers RW0 to RW3
     - +486.2 / +194.7
     - +184.6 / +32.2
     - +211.9 / +20.3
   * - Line buffers LB0 to LB2
     - +238.6 / +186.9
     - +172.6 / +24.2
     - +193.0 / +17.5
   * - Sample rings RG0, RG1
     - +551.5 / +189.9
     - +569.4 / +17.6
     - +583.4 / +17.7

Each cell is the worst over the macros of its row.

Not checked here
----------------

- The design check failed on the bench count, so this run is not a sign-off;
  run 13 is.
- SRAM slacks are estimates on typical-only views, and SRAM power is the
  1.5 mW a macro that the plan assumes.
- The paths above are from the flow's extraction, not sign-off's.
