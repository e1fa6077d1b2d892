41 Release 3.0: the 4K outline at 1.5:1, AXI4 pins over the gap
================================================================

Run 41 answers R82 to R84 on the 4K outline in one layout. It changes the
outline's rows, sites and stacked strip (``flow/outlines/4k.tcl``) and the
AXI4 group's span (``flow/pin_groups.tcl``), and rebuilds ``make OUTLINE=4k
THREADS=7 layout`` from the floorplan on run 40's synthesized netlist. The
layout was judged at placement and global route, then routed, and ``signoff
run signoff/bayonne_me_4k.toml --only
slack,electrical,placement,macros,clocks`` ran on the result. It is adopted
in place of run 40.

Cause
-----

Run 40's die was 204.228 x 136.890 um, 1.492:1. The plan's 1.4998:1 was the
core's (R83). The height came from the column of RW2 over CB0, 134.0 um of
macros and channel under a 0.54 um strip, which only 499 rows hold. That
strip carried pins only because the AXI4 group kept its base places, 73.7 to
171.9 um, which put 85 read data pins over RW2 and the handshake inputs over
RW0, 53 um of wire from the write buffer's out pointer in the gap (R82)::

    PATHS func SS port axi       input  setup slack 9.9 met external_delay 450.0 start axi_wready end u_axi_master.out_ptr[1]$_DFFE_PP_

In run 40 the write buffer's cells had a median x of 60 um, 21 um west of
the write data pins' mean (81.1 um), and the burst queue 75 um.

Fix
---

The AXI4 group's span on this outline runs from the east edge of LB0 and
LB1 to the west edge of RW2, and the group rule centres the group in it.
That moves every AXI4 pin 20.35 um west, in the base order, to 53.3 to
151.5 um. The write data pins then stand over the write buffer (53.3 to
70.8 um), axi_wready at 71.0 um over the out pointer, and the read data
over RW0, RW1 and the SAD region. No pin stands over a stacked column, and
41 stand over RW0 (163 in run 40). The 14 um that R82 proposed would have
left the write data pins 7 um east of the buffer and the handshake inputs
at RW0's edge.

With no pin above them, the stacked columns need no strip for escapes, so
they take the one row that 498 rows leave over their 134.0 um. Taking
0.08 um from the channel between RW2 and CB0 instead would break the 8 um
that the floorplan check holds between macros. 3,755 sites then give a die
of 204.93 x 136.62 um, 27,997.5 um2 at 1.500:1. The gap widens by 0.70 um.
The stacked columns keep their places, and the other macros on the north
edge move 0.27 um south with the core's top edge::

    FLOORPLAN cells 7981.3 um2, macros 9690.9 um2, core 202.77 x 134.46 um (498 rows of 3755 sites), starting utilization 64.8%
    FLOORPLAN pins axi      409 on the north edge, 53.340 to 151.548 um, moved -20.352 um

The floorplan check divided the SAD region's cell area by 40 x 134.73 um,
which held CB1 and the blocked channel between the current blocks (R84). It
now leaves macros and soft-blocked channels inside the region out of the
area, so run 40's 29.8% becomes 39.7% of 4,045 um2. The base and compact
figures do not change (39.4% and 43.2% on run 37's placed DEFs, before and
after), and both still pass. Run 41 gives::

    SAD region 40.0 um wide, 39.4% cell density over its 4,034 um2 free of macros and channels

Placement and global route
--------------------------

Placed timing with ideal clocks met every class, clk_core at +17.8 ps
(run 40: +7.7). The global route had no overflow before or after repair,
and its busiest layer was M4 at 30.6%. Four spine stages put the capture
flops 2.1 ps after fwd_clk's mean, so the flow kept four, where run 40 took
three. The capture flops arrived 11 ps earlier without the stages than in
run 40, which we have not traced::

    CTS fwd_clk at SS: mean of the registers 137.9 ps, capture flops 140.0 ps with 4 stages (33.1 ps without them)
    CTS fwd_clk spine: 4 stages, capture flops +2.1 ps from the mean (band 15 ps)

Routing and sign-off
--------------------

The detailed router, the functional ECO and the shift ECO each ended with
no fault, on 386,727 um of wire. The five checks passed::

    PASS  placement    4 of 4 items passed, 22 s
    PASS  macros       15 of 15 items passed, 78 s
    PASS  electrical   13 of 13 items passed, 175 s
    PASS  slack        45 of 45 items passed, 176 s
    PASS  clocks       16 of 16 items passed, 637 s
    port_skew/func/SS/fwd_clk: 0.0016688 ns (at most 0.0625), u_link_fifo.entries[173]$_DFF_P_/CLK at 0.1396, mean 0.138

The sign-off's worst setup at SS is the axi_wready path at +28.8 ps,
followed by the trajectory unit's row time products at +31.8 ps. The OIS
reciprocal, run 40's worst at +14.0 ps, has +36.5 ps. Hold is worst at FF on
the scan path from u_axi_master.wdata[12] to wdata[35]/SI, at +8.3 ps.

==================================  ==================  ==================
Figure                              Run 40              Run 41
==================================  ==================  ==================
die                                 204.228 x 136.890   204.93 x 136.62
die area, ratio                     27,956.8 um2,       27,997.5 um2,
                                    1.492:1             1.500:1
starting utilization                64.9%               64.8%
SAD region density, checked area    29.8% of 5,389 um2  39.4% of 4,034 um2
placed setup at SS, ideal clocks    +7.7 ps             +17.8 ps
global route overflow, first /      1 / 0 tracks        0 / 0 tracks
repaired
setup, sign-off worst               +14.0 ps            +28.8 ps
hold, sign-off worst                +7.7 ps             +8.3 ps
AXI4 input setup at SS (flow)       +9.9 ps             +22.7 ps
clk_core insertion, skew SS         306.1, 35.7 ps      322.9, 40.9 ps
clk_core insertion, skew FF         185.1, 32.4 ps      188.1, 29.4 ps
fwd_clk spine stages                3                   4
lane clock spread SS, worst         0.67 ps             0.66 ps
pin-to-D spread SS / FF, worst      4.76 / 0.99 ps      4.53 / 0.86 ps
SRAM pin groups at SS               33 of 33, worst     33 of 33, worst
                                    +89.9 ps (LB0)      +85.7 ps (LB0)
cells, final                        62,350              62,907
SLVT share                          9.17%               8.67%
spare groups, farthest flop         51 (1,071 cells),   53 (1,113 cells),
                                    35.1 um             29.0 um
wire length                         393,474 um          386,727 um
==================================  ==================  ==================

clk_core's insertion rose by 17 ps at SS to about the compact outline's
322 ps, still 27 ps under the limit. We have not traced it to one branch.
The worst SRAM group is now LB0's address at +85.7 ps, which still keeps
the 80 ps of R79.

The floorplan check (2,217 items) and the pin order check (615 pins on
their base edges in the base order) passed, and so did the three bad cases.
Scan shift through all 8 chains (407, 614 and 6 x 2,162 flops), the
four-state reset run and the scan enable check passed on the final
netlist. Equivalence of the placed netlist to the RTL passed, and so did
the early sign-off on the placed DEF (lock, placement, exceptions,
constrained, sdc).

The span is set only where the current blocks stand at the SAD region, so
the compact outline keeps the whole north edge, and the base places its
pins from the table. Rebuilt in folders of their own (base on 10 threads,
compact on 12), both gave a synthesized netlist, placed DEF and final DEF
byte-identical to run 37's.

Not run here: the whole sign-off, so power, the static IR drop, DRC, LVS,
routing, crossings and the bench on the 4K netlists are not measured. The
bad case of the floorplan check has no reference windows, so the SAD
density rule with its new area has not been seen to fail on a bad input.
