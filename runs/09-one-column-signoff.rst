09 One column to GDS, and the whole sign-off
============================================

The RTL of commit f4dc7d6 (SAD_COLUMNS = 1, the shortened one-column search
of run 07) went through every stage to GDS with the flow of commit c4cc535,
and the whole sign-off ran on it in both modes. It passed::

    SIGNOFF PASS bayonne_me: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.027895 hold_slack_ns=0.002535 power_mw=67.823 ...

``runs/signoff-09.txt`` holds the verdict lines, and ``runs/signoff.csv`` the
figures that run recorded.

The first detailed route of this netlist left 321 faults at both register
files, which now stood 0.040 um past a multiple of 0.576 um against the
vertical tracks::

    Violations left: 122 Metal Spacing on M4, 93 Lef58SpacingEndOfLine on M4, 64 Short on M4, ...

Both rings were moved to 0.382 um past it, the place where both had routed
clean in run 08, and the route then closed with no fault. This placement of
the rings is found by trial, not derived, and is the first thing to look at
if the floorplan changes.

A first whole sign-off of this layout failed ``constrained``::

    fail port_hold: 209 ports are timed against a clock for setup, with hold cut

The shift-mode exception at scan flops' D pins also cut the hold check of
ports that reach a D pin. It now starts only from registers; no port path to
a D pin misses hold in shift on this layout, and the layout did not change
(the final DEF and netlist are byte for byte the same). The run was stopped,
and the whole sign-off was run again on the corrected constraints, which is
the run above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08 (N = 2)
     - Run 09 (N = 1)
   * - Cells: synthesized, placed, final
     - 65,106, others not recorded
     - 59,883, 63,973, 67,148
   * - Setup slack, worst mode and corner (ps)
     - +33.1
     - +27.9
   * - Hold slack, worst mode and corner (ps)
     - -106.2 (shift, SS)
     - +2.5 (shift, FF)
   * - Detailed-route faults left
     - 0
     - 0
   * - Power, typical corner, workload (mW)
     - 68.5
     - 67.8
   * - Static IR drop
     - passed
     - 0.81% (5.7 mV)
   * - DRC
     - passed
     - 0 faults beyond the stock markers
   * - clk_core insertion and skew at SS (ps)
     - 296, 34
     - 282, 32
   * - Worst lane clock spread and pin-to-D spread (ps)
     - 0.67, 3.99
     - 0.66, 2.89
   * - SLVT share
     - 3.7%
     - 4.0%

The own checks all passed on this layout: ``make measure`` (96 items at SS
and FF), ``make gate-sims`` (eight chains of 407, 606 and six of 2,161 or
2,162 flops; 4,420 clock edges with no unknown control output), ``make
check-scan-enable`` (13,983 scan flops on scan_en) and ``make
check-floorplan`` (2,118 items). The hand-off views were built by ``make
views``.

What was not checked here: the sign-off's mutants item ran on the bench
before commit 82f18bc, whose new steps were run on the same RTL by
``signoff run --only mutants`` (29 of 30 and 18 of 20 caught). SAD_COLUMNS =
3 was not routed, so the SAD region's overflow at N = 3 is unknown. The SRAM
timing rests on typical-only views, so SRAM path slacks are estimates.

Mutants that survive the bench of commit 82f18bc: 111 (``matcher_ctrl``
row_clamped case match stuck at 1) changes no output, because no input of
``row_clamped`` changes between PLAN_CHECK and the row's last store; 103
(``pyramid`` pipeline_empty without quarter_valid) cannot be reached, since
the writer stops only after its last quarter beat is written; and 1
(``matcher_feed`` filling cleared for the other row) only delays the first
read of the next odd window row by up to two cycles. All three rest on
reading the RTL, not on a proof.
