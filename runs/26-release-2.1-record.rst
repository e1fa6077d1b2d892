26 Release 2.1: the whole sign-off at 833 ps, recorded
======================================================

Run 26 is the whole sign-off of run 25's layout with the locked limits,
``make signoff SIGNOFF_ARGS=--record THREADS=12`` at commit eba06f3. It
passed every check and wrote its figures to runs/signoff.csv (the lines are
in runs/signoff-26.txt)::

    PASS  slack        45 of 45 items passed, 194 s
    PASS  bench        17 of 17 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bayonne_me: 29 passed; not applicable: frozen, antenna, levels, faults, record

A first whole run on the same layout, without --record, had passed every
check but record, which compared the figures with run 23's (period_ns
0.833 against 0.909, power, logic power and synthesized cells). It took 43
minutes on 12 threads, and run 26 took 36.

The goal of period_ns at most 0.833 passes, and report.json gives
period_ns as clk_core's (period_clk_core_ns 0.833). The bench, the
gate-level bench and the workload for power ran at +period_ns=0.833. The
bench's time precision is 1 ps, so its clk_core has a period of 0.834 ns
(the half period of 0.4165 ns rounds up), which the power check reports and
accepts.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, 909 ps (run 23)
     - Release 2.1, 833 ps (run 26)
   * - Synthesized cells (sign-off)
     - 49,972
     - 51,077
   * - Placed cells, taps and macros aside, spares
     - 54,695 with 1,197 spares
     - 54,400 and 1,260 spares
   * - Final cells
     - 63,320
     - 64,452
   * - Cell area (um2, sign-off)
     - 10,325
     - 10,529
   * - Utilization, macros out and in (%)
     - 38.0, 56.5
     - 38.8, 57.1
   * - Setup at SS, TT, FF, func (ps)
     - +28.9, +191.1, +247.3
     - +28.0, +135.8, +182.1
   * - Hold at SS, TT, FF, func (ps)
     - +23.5, +14.1, +9.6
     - +24.4, +14.8, +7.2
   * - Setup at SS, hold at FF, shift (ps)
     - +4,957, +9.6
     - +5,077, +7.2
   * - TNS, every mode and corner (ps)
     - 0
     - 0
   * - clk_core insertion and skew, SS / FF (ps)
     - 330 / 194, 45 / 31
     - 331 / 190, 42 / 25
   * - hclk insertion and skew, SS / FF (ps)
     - 197 / 113, 31 / 17
     - 201 / 119, 29 / 20
   * - fwd_clk insertion, SS / FF (ps)
     - 106 / 59
     - 101 / 59
   * - SLVT share
     - 6.1%
     - 9.0%
   * - Power, logic power (mW)
     - 32.71, 13.54
     - 33.44, 14.27
   * - Clock, sequential, combinational power (mW)
     - 5.85, 5.87, 1.82
     - 6.20, 6.19, 1.87
   * - Leakage (mW)
     - not read
     - 1.51
   * - IR drop, worst rail
     - 0.68% (4.8 mV, VDD)
     - 0.73% (5.1 mV, VSS)
   * - Wire length (um)
     - 447,993
     - 440,444
   * - Global route overflow, router faults, DRC
     - 24 tracks, 0, clean
     - 0, 0, clean (34,010 stock markers, as the kit's deck gives)
   * - Cycles a block, prediction latency
     - 518, 16
     - 526, 16

Logic power rose by 5.4% for 9.1% more clock. Leakage (1.51 mW) does not
follow the clock, and the workload waits longer on memory in core cycles
(526 a block against 518), with the clock gates closed. The SRAMs' share is
19.17 mW in both runs, as the sign-off's power check takes it from their
views.

Worst paths
-----------

From ``make paths`` on the same layout (the flow's own extraction, about
5 ps more pessimistic than the sign-off at SS). Setup at SS, func::

    1 slack 23.2  u_trajectory.rate[2][6]$_DFFE_PP_/QN   -> u_trajectory.inc_part1[0][21]$_DFF_P_/D
    2 slack 24.0  u_trajectory.rate[2][9]$_DFFE_PP_/QN   -> u_trajectory.inc_part2[0][21]$_DFF_P_/D
    3 slack 24.8  u_trajectory.rate[2][9]$_DFFE_PP_/QN   -> u_trajectory.inc_part2[0][22]$_DFF_P_/D
    4 slack 27.0  u_trajectory.rate[2][9]$_DFFE_PP_/QN   -> u_trajectory.inc_part2[0][19]$_DFF_P_/D
    5 slack 27.3  u_trajectory.u_ois.probe_stamp[7]$_DFFE_PP_/QN -> u_trajectory.u_ois.read_index[6]$_DFFE_PP_/D

Hold at FF, func (shift gives the same five)::

    1 slack 7.8   u_matcher_ctrl.u_matcher_fetch.beat_data[83]$_DFF_P_/QN -> ...beat_data[112]$_DFF_P_/SI
    2 slack 8.1   u_matcher_ctrl.u_matcher_fetch.beat_data[49]$_DFF_P_/QN -> u_axi_master.r_data_in[64]$_DFF_P_/SI
    3 slack 8.5   u_axi_master.araddr[3]$_DFFE_PP_/QN   -> u_axi_master.r_resp_in[0]$_DFF_P_/SI
    4 slack 9.0   u_axi_master.wdata[47]$_DFFE_PP_/QN   -> u_axi_master.wdata[93]$_DFFE_PP_/SI
    5 slack 9.1   u_axi_master.wdata[113]$_DFFE_PP_/QN  -> u_axi_master.wdata[57]$_DFFE_PP_/SI

The rotation integrator closes in one cycle with +41.6 ps (angle[0][4] to
angle[0][25], the loop through the adder and saturation), and +45.4 ps from
the increment. The worst clock gate enable is +64.3 ps (clockgate$_446 from
u_stream_ctrl.frame[19]), the worst SRAM gate enable +103.8 ps, and the
registers behind gates hold with +11.0 ps at FF. All 33 SRAM pin groups
keep their 80 ps (worst +85.4 ps, LB0's write data, an estimate on the
typical-only views).

=========  ====================  ====================  ====================  ====================
Port       Setup at SS (ps)      Hold at FF (ps)       Budget                Release 2.0 setup
=========  ====================  ====================  ====================  ====================
link       +291.6                +274.4                900/300 ps window     +295.5
AXI4 in    +51.7                 +19.4                 450 ps                +69.7
AXI4 out   +105.6                +23.9                 450 ps                +155.1
results    +92.9 (out), +94.3    +33.4                 400 ps                +125.2
AHB-Lite   +771.2                +14.4                 1,250 ps              +746.4
scan       +5,363.6 (shift)      +17.4 (shift)         4,000 ps              +5,326
=========  ====================  ====================  ====================  ====================

Failed or unchecked
-------------------

- Nothing failed in run 26. The run before it failed record only, as
  expected of a new grade.
- Power, logic power and IR drop rest on the SRAM models, and SRAM slacks
  on typical-only views, so they are estimates.
- Synchronizer MTBF is not computed (no metastability data in the kit).
  Settling slack at SS is at least 597.6 ps (plan, "1.2 GHz grade").
- Mutants 1 and 104 survive as before. The sign-off's mutant bars pass.
- The top-level bench cannot see a hold-off one cycle short (R52). The
  unit bench of result_arb covers it, outside the sign-off.
