05 Whole placement flow from a clean build
==========================================

Every stage was run again from empty stamps, as CI runs it, and the placed
DEF was held to the sign-off checks that need no routing.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Synthesis
     - 65,000 cells, clock met by the estimate
     - 19 s
   * - Floorplan, scan swap, taps, grid, capture column
     - 15,379 scan flops, 3 reset-response flops left out
     - 5 s
   * - Placement, scan stitching, repair
     - 69,431 cells, 8 chains (404, 606 and 6 of 2,394 or 2,395)
     - 33 s
   * - Placed timing at SS
     - clk_core +13.6 ps, fwd_clk +247.4 ps, hclk +849.3 ps
     - 5 s
   * - Floorplan check
     - ``FLOORPLAN CHECK PASS: 2119 items``
     - 8 s
   * - Equivalence, placed netlist against the RTL
     - equal
     - 34 s
   * - Early sign-off (lock, taps, sdc, constrained, exceptions)
     - ``SIGNOFF PARTIAL``, all five pass
     - 6 min
   * - Sign-off placement, structure, grid, macros on the placed DEF
     - all pass
     - 1 min 16 s
   * - Sign-off crossings on the placed DEF
     - 12 of 15 at first, 16 of 16 after the entries were updated
     - 3 min

The link FIFO's reset had changed to a handshake between the two clocks
(``u_link_fifo.reset_held`` to fwd_clk, ``u_link_fifo.restart_flag`` to
clk_core), so fwd_rst_n no longer reached the core side. The crossing list now
names the two new synchronized levels and drops the fwd_rst_n entries that
matched nothing.

SLVT cells are 2,832 of the 76,734 placed instances, taps included (3.7%),
against the 35% bound.
