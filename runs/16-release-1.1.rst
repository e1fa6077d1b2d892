16 Release 1.1
==============

Release 1.1 is the layout of trial a5 (run 14): the SRAM clocks gated in
their wrappers, the AXI write buffer entries and burst queue slots gated in
the AXI master, and the register banks gated by synthesis, in the outline of
release 1.0. The frozen RTL changed for this alone.

Run 16 is the whole sign-off with ``--record`` on that layout in the working
copy (commit 8bc0978), which wrote the new figures into ``runs/signoff.csv``.
It passed every check but record, which it wrote instead of comparing::

    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=49522 ... cell_area_um2=10134 wire_length_um=4.4414e+05 power_mw=31.256 period_ns=1 setup_slack_ns=0.038372 hold_slack_ns=0.011167 ... logic_power_mw=12.094
    SIGNOFF PASS bayonne_me: 29 passed; not applicable: frozen, antenna, levels, faults, record

Run 17 is the release run: a clean checkout of commit 3025b4d, next to the
locked limits, with its build folder linked to an empty folder, ran ``make
signoff SIGNOFF_ARGS=--release`` on 6 threads. The layout was built anew from
synthesis and came out the same as run 16's, down to the views' slacks. The
sign-off then judged every check with the release bars, which leave nothing
open and compare the figures with ``runs/signoff.csv``::

    PASS  rebuilt      9 of 9 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 659 s
    PASS  slack        45 of 45 items passed, 833 s
    PASS  power        5 of 5 items passed, 1083 s
    PASS  mutants      2 of 2 items passed, 2655 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=49522 ... power_mw=31.256 period_ns=1 setup_slack_ns=0.038372 hold_slack_ns=0.011167 ... logic_power_mw=12.094
    SIGNOFF PASS bayonne_me: 30 passed; not applicable: frozen, antenna, levels, faults

The run took 48 minutes, beside a CI run on the machine. The six goals are
the three of release 1.0 (block cycles, prediction latency, die area) and the
three of release 1.1 (power 31.256 against 42.0, logic power 12.094 against
16.27, synthesized cells 49,522 against 54,000).

``runs/signoff-16.txt`` and ``runs/signoff-17.txt`` hold every verdict line.

Before and after
----------------

Power is the sign-off's, at the typical corner on the workload run. The
macro figures rest on the kit's abstract SRAM models, which charge a full
access on every clock edge, so power, macro power and IR drop are estimates.
The logic figure, power less macro power, is the one that the models do not
decide.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 13)
     - Release 1.1 (runs 16, 17)
   * - Power (mW)
     - 67.85
     - 31.26
   * - Macro power, 16.5 mW assumed for the 11 SRAMs included (mW)
     - 47.51
     - 19.16
   * - Logic power (mW)
     - 20.34
     - 12.09
   * - Clock, sequential, combinational power (mW)
     - 5.36, 13.15, 1.83
     - 4.90, 5.39, 1.81
   * - Internal, switching, leakage power (mW)
     - 44.54, 5.34, 1.47
     - 8.97, 4.32, 1.47
   * - Synthesized cells
     - 60,227
     - 49,522
   * - Placed cells (no taps, no macros)
     - 64,247
     - 52,818
   * - Final cells
     - 67,592
     - 61,518
   * - Cell area, macros out (um2)
     - 10,454
     - 10,134
   * - Utilization, macros out and in (%)
     - 38.5, 56.9
     - 37.3, 56.1
   * - Setup, hold, worst of modes and corners (ps)
     - +37.9, +8.4
     - +38.4, +11.2
   * - Clock gates
     - 4
     - 1,141 (1,104 inferred, 20 on AXI arrays, 13 at SRAMs, 4 units)
   * - Flops behind a gate
     - 6,734 of 13,994 (48%)
     - 11,681 of 13,994 (83%)
   * - clk_core insertion and skew, SS / FF (ps)
     - 291 / 174, 30 / 22
     - 331 / 196, 53 / 33
   * - hclk insertion and skew, SS / FF (ps)
     - 160 / 96, 21 / 10
     - 190 / 112, 19 / 12
   * - fwd_clk insertion, SS / FF (ps)
     - 101 / 58
     - 105 / 61
   * - IR drop, worst rail
     - 0.81% (5.7 mV)
     - 0.50% (3.5 mV)
   * - SLVT share
     - 5.7%
     - 4.3%
   * - Wire length (um)
     - 472,639
     - 444,136

The insertion, skew, gate and flop figures come from ``make measure`` and
``make paths`` on the same layouts. Release 1.0's flops behind a gate are
those of its four unit gates, counted by ``make gate-banks`` on its final
netlist.

Clock gates
-----------

``make paths`` on the release layout::

    PATHS func SS gates 1141 clock gates, 13 at SRAMs
    PATHS func SS gate_enable setup 1 slack 81.8 met unit u_pyramid start u_pyramid.s1_col[2]$_DFFE_PP_/QN end u_pyramid.u_lb2.u_clock_gate.u_icg/ENA
    PATHS func FF gated_registers 11681
    PATHS func FF gated_hold hold 1 slack 11.7 met unit u_trajectory start u_trajectory.projected_x[8]$_DFFE_PP_/QN end u_trajectory.projected_y[14]$_DFFE_PP_/SI
    PATHS shift FF gated_hold hold 1 slack 11.7 met ...
    PATHS func SS sram_short 0 of 33 groups under 80 ps

The worst gate enable is an SRAM gate's, whose ce comes from the pyramid's
column count. ``make gate-banks`` on the final netlist and the workload
activity of run 16 gives 1,124 bank gates on 8,188 flops with a mean load of
0.035, and the SRAM gates' enables high 0.04% to 5.7% of the time. All 1,141
gates take SE from scan_en (``make check-scan-enable``), and every chain
shifts (``make gate-sims``).

What stays open or unchecked
----------------------------

- power_mw meets its goal only through the SRAM models' charge for idle
  clock edges (28.4 mW of the 36.6 mW saved).
- Mutants 104 and 1 survive (run 15).
- The SRAM views are typical only, so SRAM slacks are estimates.
- The 1,417 buffers behind the inferred gates stay (trial a3b).
