25 Release 2.1: the first layout at 833 ps
==========================================

Run 25 is the first layout of the 1.2 GHz grade, built with ``make layout``
on 10 threads after the period change (commit 1acee23). Synthesis at 833 ps
gave 51,088 cells, and placed timing met with ideal clocks::

    Note: [FLOW-040] 51088 cells, 14002 of them registers, area 19648.5; the clock of 833 ps is met with 4 ps to spare
    clock        WNS (ps)     TNS (ps)  failing limit (ps)
    clk_core          7.4          0.0        0      -41.7
    TIMING 4_cts clk_core  setup at SS     21.9 ps, hold at FF      6.2 ps

No class was short at placement, so the RTL stayed as it was. Two layout
faults were found on the way to the routed layout, and both were mended in
the flow.

Global route overflow
---------------------

The global route, now a stage of its own (commit 9801cd3), ended with 12
gcell edges over the adjusted capacity, one track each, all on M6 in the
gcell column just west of LB0 (x 22.2 to 23.4 um, y 0 to 15 um)::

    [INFO GRT-9010] 12 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.
    M6              632316        164416           26.00%             1 /  0 / 15
    bbox = (22.2300, 0.0000) - (22.8000, 0.5700) on Layer -

The channels between the line buffers were under soft blockages, so the
cells that read the line buffers (the 3:1 row selects and the even_hold
registers, about 410 cells) were placed west of LB0, and 305 nets crossed
LB0 at its foot. M1 to M4 are blocked over the macro, so every such net
crosses on M6, and the crossings met at the macro's west edge.

The blockages between the line buffers now start 1 um above the read data
pins, so the readers stand in the channels beside the pins (commit
77369cd). That alone left 7 edges, now at LB1's two edges, because two of
the three inputs of each row select must cross a line buffer wherever the
select stands. M6, which has no cell pins, now keeps 15% of its tracks in
reserve instead of 25%, and the macro blockages reach one gcell beyond the
macros instead of two, so M2 to M4 are free beside the edges where the
wires come down. With all three changes both the first and the repaired
global route end with no overflow::

    OVERFLOW first global route: 0 gcell edges over the adjusted capacity
    OVERFLOW repaired global route: 0 gcell edges over the adjusted capacity

The M6 reserve or the macro extension alone left 4 to 15 edges, and a
routability-driven placement changed nothing, since the placer's own
estimate stayed under its target (0.83).

SRAM margin after the shift ECO
-------------------------------

The first routed layout met every class but one SRAM pin group, LB1's write
data, at 77.7 ps against the 80 ps margin. The functional ECO had repaired
it, and the shift-mode hold ECO that follows had put a hold buffer on its
net (hold13340, 64.7 ps)::

    PATHS func SS sram u_pyramid.u_lb1.u_macro      write_data_enable setup estimate short slack 77.7
      hold13340/Y (BUFx2_ASAP7_75t_R)   64.7   953.1 v

The SRAM input nets are now left out of the shift ECO (commit bff6174),
where the SRAM pins meet hold without it (worst +20.5 ps at FF in shift).
The group then came out at 79.9 ps, because the functional repair stops at
-0.005 ps of its aim where further steps gain little, so it now aims 5 ps
past the margin. All 33 groups keep 80 ps, the worst at 85.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23, 909 ps
     - Run 25, first routed layout
     - Run 25, final
   * - Global route overflow
     - 24 tracks
     - 0 (12 gcell edges before the channel and M6 changes, not routed)
     - 0
   * - Setup, hold after routing (flow)
     - +28.9, +9.6 ps
     - +23.2, +8.5 ps
     - +23.2, +7.8 ps
   * - Worst SRAM pin group at SS (estimate)
     - +100.3 ps
     - +77.7 ps, 1 of 33 short
     - +85.4 ps, 0 of 33 short
   * - clk_core insertion, skew at SS
     - 330, 45 ps
     - 330.7, 42.1 ps
     - 330.7, 42.1 ps
   * - SLVT share
     - 6.1%
     - 9.0%
     - 9.0%
   * - Synthesized cells
     - 49,972
     - 51,088
     - 51,088

Each layout took about 2.5 minutes with ``make layout`` on 10 threads, from
the floorplan to the gate-level runs.

The per-class figures of the final layout are in the plan's "1.2 GHz
grade". The whole sign-off on this layout is run 26.
