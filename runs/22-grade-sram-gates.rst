22 Release 2.0: one feed net a SRAM gate
========================================

Run 22 is run 21 with the SRAM gate step changed to take one feed net a gate
(commit 80af248), rebuilt with ``make layout`` from the clock tree on. The
gates now hang on nine clk_core nets and two hclk nets::

    CTS u_matcher_ctrl.u_cb0.u_macro/clk gated by u_matcher_ctrl.u_cb0.u_clock_gate.u_icg, fed from clknet_7_0__f_clk_core
    CTS u_matcher_ctrl.u_cb1.u_macro/clk gated by u_matcher_ctrl.u_cb1.u_clock_gate.u_icg, fed from clknet_leaf_206_clk_core
    SS  clk_core  insertion delay                 324.16  limit 350
    SS  clk_core  skew                             42.17  limit 80
    MEASURE CHECK PASS: 96 items

A sign-off run of slack, clocks, electrical, sdc, constrained and
exceptions alone passed on this layout, with setup +55.2 ps and hold
+10.7 ps (``--only``, not recorded; its goals check had no bench or power
figures to read and failed for that reason).

The LEF of this layout showed the second problem of the grade: 486 of the
615 signal pins stood elsewhere than in release 1.2. The pin placer picks
places within each edge's span from the netlist's connections, so a new
netlist moves them. The floorplan now places every pin from a table written
from release 1.2's LEF, and ``make views`` checks the built LEF against it
(run 23).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
   * - clk_core insertion, skew at SS
     - 365.7, 81.6 ps
     - 324.2, 42.2 ps
   * - clk_core insertion, skew at FF
     - 221.3, 60.6 ps
     - 190.1, 30.9 ps
   * - Setup, hold after routing (flow)
     - +21.6, +9.9 ps
     - +47.1, +11.0 ps
   * - Worst SRAM pin group at SS
     - 80 ps clear
     - +119.0 ps (estimate)
   * - SLVT share
     - 6.4%
     - 9.1%
   * - Final cells
     - not read
     - 62,614
   * - Pins where release 1.2 put them
     - not checked
     - 129 of 615
