18 Release 1.2 base: spare cells
================================

Run 18 is the whole sign-off with ``--record`` on the release 1.2 base: the
release 1.1 RTL and flow with the spare stage between placement and the
clock tree (``doc/plan.rst``, "Spare cells"). The base flow is that of
commit b9534b5, and the layout was built anew from synthesis with
``make layout`` on 10 threads in 2.5 minutes. The sign-off ran on 10 cores
in 23 minutes and wrote the base's figures into ``runs/signoff.csv``::

    PASS  slack        45 of 45 items passed, 148 s
    PASS  clocks       16 of 16 items passed, 754 s
    PASS  drc          3 of 3 items passed, 1236 s
    PASS  mutants      2 of 2 items passed, 1366 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=49522 ... cell_area_um2=10189 wire_length_um=4.4321e+05 power_mw=31.807 period_ns=1 setup_slack_ns=0.040518 hold_slack_ns=0.009162 ... logic_power_mw=12.645
    SIGNOFF PASS bayonne_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff-18.txt`` holds every verdict line. The hand-off views are
no longer compared in the base's configuration, because the committed views
are revision 2's (run 19).

Spares
------

The spare stage placed 57 groups of 21 cells on free sites, 1,197 cells and
137.1 um2, and no base cell moved::

    PLACE spares: 57 groups, 1197 cells, 137.1 um2 (1.46% of 9386.8 um2 of cells), farthest flop 33.8 um from a group

The spare flops are ordinary sinks of the clk_core tree. The first trials
hooked them to chosen leaves after the tree and failed insertion, skew or
the clock slew at TT (trials s1 to s6 in the plan). As ordinary sinks the
clock pins' worst slew at TT is 34.7 ps against 60, and clk_core's insertion
is 336.3 ps at SS against 331 ps in release 1.1.

The floorplan check now reads the spare stage's DEF and passes with the
114 spare flops off the chains and their SI tied low::

    FLOORPLAN CHECK PASS: 2232 items

Before and after
----------------

Release 1.1 is run 16. The insertion, skew, cell and utilization figures
come from ``make measure``, the slacks, power, IR drop and DRC from the
sign-off. Power by group sums the sign-off's power of each instance at TT
on the workload run, with clock gates and clock tree buffers as clock,
flops as sequential and every other cell as combinational; release 1.1's
groups came from run 16's own grouping and are not strictly comparable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 16)
     - Release 1.2 base (run 18)
   * - Synthesized cells
     - 49,522
     - 49,522
   * - Placed cells, taps and macros aside
     - 52,818
     - 54,015 (1,197 spares)
   * - Final cells
     - 61,518
     - 61,789
   * - Cell area (um2, sign-off)
     - 10,134
     - 10,189
   * - Utilization, macros out and in (%)
     - 37.3, 56.1
     - 37.5, 56.2
   * - Setup, hold, worst of modes and corners (ps)
     - +38.4, +11.2
     - +40.5, +9.2
   * - clk_core insertion and skew, SS / FF (ps)
     - 331 / 196, 53 / 33
     - 336 / 196, 53 / 33
   * - hclk insertion and skew, SS / FF (ps)
     - 190 / 112, 19 / 12
     - 192 / 118, 26 / 20
   * - Power, logic power (mW)
     - 31.26, 12.09
     - 31.81, 12.65
   * - Clock, sequential, combinational power (mW)
     - 4.90, 5.39, 1.81
     - 5.33, 5.54, 1.78
   * - Power of the spare cells (mW)
     - none
     - 0.14
   * - IR drop, worst rail
     - 0.50% (3.5 mV)
     - 0.59% (4.1 mV, VDD)
   * - SLVT share
     - 4.3%
     - 4.0%
   * - Wire length (um)
     - 444,136
     - 443,212
   * - DRC, LVS
     - clean
     - clean

The spares cost 0.55 mW of logic power, 0.14 mW in the spare cells
themselves and the rest in the 114 more clock sinks, and 5 ps of clk_core
insertion.

What stays open or unchecked
----------------------------

- The 114 spare flops are in no scan chain, so their faults are not reached
  by scan. This holds for the 8 that revision 2 uses (run 19).
- The sign-off does not trace the scan chains. The project's scan shift
  simulation on the base netlist passed all 8 chains.
