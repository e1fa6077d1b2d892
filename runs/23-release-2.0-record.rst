23 Release 2.0: whole sign-off at 909 ps
========================================

Run 23 is the whole sign-off with ``--record`` on the 1.1 GHz grade at
commit ce484dd's sources: revision 2 in the RTL, clk_core at 909 ps,
crossings bounded by the shorter period, one feed net a SRAM clock gate,
pins from release 1.2's table, and the two result port fixes below. The
layout was built anew from synthesis with ``make layout views
views-update`` on 12 threads in about 4 minutes, and the sign-off ran on 12
cores in 34 minutes::

    PASS  slack        45 of 45 items passed, 190 s
    PASS  clocks       16 of 16 items passed, 977 s
    PASS  gatesim      24 of 24 items passed, 1930 s
    PASS  ir           2 of 2 items passed, 1983 s
    PASS  mutants      2 of 2 items passed, 2036 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... synth_cells=49972 ... power_mw=32.714 period_ns=0.909 setup_slack_ns=0.028878 hold_slack_ns=0.00958 ... logic_power_mw=13.542
    SIGNOFF PASS bayonne_me: 29 passed; not applicable: frozen, antenna, levels, faults, record

``runs/signoff-23.txt`` holds every verdict line. The goal on period_ns
reads clk_core's period (period_clk_core_ns 0.909).

Gate-level bench at 909 ps
--------------------------

The first recorded run on the same flow, with the RTL of commit a041ecf,
failed gatesim only::

    fail synth/test=core_reset: fails from seed2, seed3: BENCH FAIL, after: ERROR 54674.010 ns: frame 4 block (3, 1): record b000000000000000, model 8c0c05bcc42f247b
    fail synth/test=backpressure: fails from seed2: BENCH FAIL, after: ERROR 71933.980 ns: results: held port released onto block record 880c044023ef2686, not a prediction

Both also failed on the RTL with those seeds at 909 ps and passed at
1.0 GHz, so they came from the period, not from synthesis.

- backpressure: the bench's warp engine lowers res_ready 19 to 20 core
  cycles ahead of a row marker at 909 ps (16 to 17 at 1.0 GHz), because the
  link side of the marker's path is timed by fwd_clk. A block record taken
  19 cycles ahead stood on res_data through the hold, and the prediction
  came 20 cycles after its marker. The hold-off is now 24 cycles.
- core_reset: the bench requests the core reset about 20 cycles after the
  matcher finishes the frame before, and that frame's last block record was
  waiting behind a row record's hold-off, so the reset dropped it. A block
  record that is complete in the cycle the reset is requested is now taken
  past the hold-off, and the port and its skid entry keep their records
  through the reset.

With both, every bench run passes at 909 ps with seeds 1 to 3 and random
start states, and core_reset and backpressure with seeds 4 to 13, on the
RTL. Mutants and coverage ran on the changed RTL and pass their bars.

Before and after
----------------

Release 1.2 is run 18 (the base; revision 2's ECO, run 19, differs by 88
spare cells rewired). Slacks, power, IR drop and DRC are the sign-off's;
insertion, skew, cells, utilization and SLVT come from ``make measure``.
Power by group sums the sign-off's power of each instance at TT on the
workload, with clock gates and clock buffers as clock, flops as sequential
and every other cell as combinational, as in run 18.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 base, 1.0 GHz (run 18)
     - Release 2.0, 909 ps (run 23)
   * - Synthesized cells
     - 49,522
     - 49,972
   * - Placed cells, taps and macros aside
     - 54,015 (1,197 spares)
     - 54,695 (1,197 spares)
   * - Final cells
     - 61,789
     - 63,320
   * - Cell area (um2, sign-off)
     - 10,189
     - 10,325
   * - Utilization, macros out and in (%)
     - 37.5, 56.2
     - 38.0, 56.5
   * - Setup at SS, TT, FF, func (ps)
     - +40.5 at SS
     - +28.9, +191.1, +247.3
   * - Hold at SS, TT, FF, func (ps)
     - +9.2 at worst
     - +23.5, +14.1, +9.6
   * - Setup at SS, hold at FF, shift (ps)
     - not read
     - +4,957, +9.6
   * - TNS, every mode and corner (ps)
     - 0
     - 0
   * - clk_core insertion and skew, SS / FF (ps)
     - 336 / 196, 53 / 33
     - 330 / 194, 45 / 31
   * - hclk insertion and skew, SS / FF (ps)
     - 192 / 118, 26 / 20
     - 197 / 113, 31 / 17
   * - fwd_clk insertion, SS / FF (ps)
     - 102 / 60
     - 106 / 59
   * - SLVT share
     - 4.0%
     - 6.1%
   * - Power, logic power (mW)
     - 31.81, 12.65
     - 32.71, 13.54
   * - Clock, sequential, combinational power (mW)
     - 5.33, 5.54, 1.78
     - 5.85, 5.87, 1.82
   * - IR drop, worst rail
     - 0.59% (4.1 mV, VDD)
     - 0.68% (4.8 mV, VDD)
   * - Wire length (um)
     - 443,212
     - 447,993
   * - Global route overflow, router faults, DRC
     - 0, 0, clean
     - 24 tracks (no gcell edge short), 0, clean

Logic power rose by 7% for 10% more clock. Placed timing at SS with ideal
clocks was +14.5 ps.

Worst paths
-----------

From ``make paths`` on the same layout (the flow's own extraction, about
8 ps more pessimistic than the sign-off at SS):

========================  ==========================================  ==========================================
Slack                     Start                                       End
========================  ==========================================  ==========================================
+21.0 ps setup, SS        u_trajectory.row_stage[1]                   u_trajectory.lane_part0[1][25]
+24.5 ps setup, SS        u_trajectory.row_stage[3]                   u_trajectory.lane_part1[0][21]
+27.5 ps setup, SS        u_trajectory.row_stage[1]                   u_trajectory.lane_part0[1][21]
+28.6 ps setup, SS        u_trajectory.row_stage[1]                   u_trajectory.lane_part0[1][23]
+29.6 ps setup, SS        u_trajectory.row_stage[1]                   u_trajectory.lane_part0[1][20]
+9.9 ps hold, FF          u_trajectory.next_time[21]                  u_trajectory.next_time[20] (SI)
+10.1 ps hold, FF         u_axi_master.araddr[2]                      u_matcher_fetch.rq_addr[2] (SI)
+10.2 ps hold, FF         u_trajectory.next_time[13]                  u_trajectory.next_time[14] (SI)
+10.6 ps hold, FF         u_sad_column.band[5][3][1]                  u_sad_column.band[5][11][2] (SI)
+10.7 ps hold, FF         u_axi_master.araddr[35]                     u_axi_master.araddr[34] (SI)
+49.6 ps setup, SS        u_trajectory.angle[1][2] (integrator)       u_trajectory.angle[1][25]
+86.6 ps setup, SS        u_best_select.h2_key[1] (gate enable)       clockgate$_244/ENA
========================  ==========================================  ==========================================

The SRAM pin groups keep their 80 ps at SS (worst +100.3 ps, an estimate),
and the port budgets hold: AXI4 inputs +69.7 ps, AXI4 outputs +155.1 ps,
results outputs +138.6 ps at SS, and the worst port hold +9.0 ps at FF
(AHB-Lite hwdata).

What failed or went unchecked
-----------------------------

- The release run from a clean checkout followed as run 24.
- power_mw rests on the SRAM models, and SRAM slacks on typical-only views,
  so both are estimates.
- Synchronizer MTBF is not computed, because the kit gives no
  metastability figures.
- The surviving mutants 1 and 104 remain as in release 1.2; the sign-off's
  mutant bars pass.
