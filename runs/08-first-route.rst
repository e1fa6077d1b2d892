08 First routed layout and first whole sign-off
===============================================

The first pass through the new stages (clock trees, routing, the timing ECO,
extraction and GDS) ran on the SAD_COLUMNS = 2 netlist of commit 7c374cb,
with the RTL as it stood before run 07. Three things stopped it on the way.

Detailed routing first failed at pin access::

    [ERROR DRT-0073] No access point for u_matcher_ctrl.u_rw0.u_macro/rd_out[0] (fakeram_256x128).
    1068 pins have none ... 1068 pins of blocks lie on no track of their layer

The four north-edge windows are flipped (R180 and MX), and a flipped macro
measures its pins from its top edge. With the macro's y on the 48 nm M4 pitch
the pins then fell half a pitch off the tracks. The macro script now snaps y
so that the centre of a signal pin lies on a track in either orientation.

The route then closed everywhere but at RG0, with 318 faults left after four
rounds, all on the register file's west pin edge::

    Violations left: 164 Metal Spacing on M4, 78 Short on M4, 51 Lef58EolKeepOut on M4, ...
      25 at ( 126.86 13.00 ) - ( 126.97 14.33 ): an obstruction takes the tracks

The register file has a signal pin on every third M4 track, and its M4
supply stripes start 24 nm inside the macro, on the same tracks as some of
the pins. RG1, 16.36 um further east, routed clean. A 3 um cell-free strip
west of RG0 changed nothing. Moving RG0 to the same place as RG1 against the
vertical tracks (0.094 um past a multiple of 0.144 um) closed the route with
no fault left. Run 09 found that a third place (0.040 um) fails too, so both
rings now stand at the place that worked.

The extraction of the first closed route was not read back into the timer,
so the final stage reported setup and hold on no wires at all (+71.6 and
-17.4 ps). Reading the SPEF back gave the true figures, and the ECO's hold
repair, which had found nothing to do, then worked on the routed wires.

The whole sign-off on that layout passed placement, design, size,
structure, grid, crossings, equiv, lvs, parasitics, electrical, corners,
routing, bench, coverage, power, macros and ir. It failed slack in shift::

    fail hold/shift/SS: -0.10624 ns, u_link_fifo.restart_flag$_DFF_P_/QN to u_link_fifo.u_reset_sync.meta$_DFF_P_/D; 164 of 32106 endpoints miss
    fail removal/shift/FF: -0.005413 ns, axi_aresetn to u_axi_rst_sync.stages[1]$_DFF_PN1_/SETN
    fail output_hold/shift/FF: -0.002556 ns, u_ahb_regs.hresp$_DFF_P_/QN to ahb_hresp

In shift one test clock drives all three trees, so paths that cross domains
in func meet a hold check between trees of different insertion (clk_core
about 300 ps, hclk 170, fwd_clk 100). A first shift-mode hold ECO put 1,250
buffers on 186 endpoints, ten of them on the D pin of the link FIFO's head
register, and pushed clk_core setup from +22.8 to -10.6 ps. A scan flop
loads SI while SE is 1, and its next state in the library does not depend on
D, so shift.sdc now drops the hold check at the D pins of scan flops. Six
endpoints were left (reset pins and AHB outputs), which the shift ECO mends
without touching clk_core setup (+22.8 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - clk_core setup SS (ps)
     - Hold FF (ps)
     - Route faults
   * - Global route, repaired
     - +14.9
     - +8.5
     - 
   * - Detailed route, RG0 at its first place
     - 
     - 
     - 318
   * - Detailed route, RG0 moved
     - +22.8
     - +9.7
     - 0
   * - After both ECOs, with the D-pin exception
     - +22.8
     - +12.0
     - 0

The own measurements on that layout passed at SS and FF: lane clock spread
0.64 ps, pin-to-D spread 3.99 ps, clk_core insertion 296 ps and skew 34 ps,
hclk 170 ps and 19 ps, fwd_clk 100 ps, SLVT 3.7%. The mutants item stayed
open there, since the RTL predates the pyramid fix of commit 5468f25.
