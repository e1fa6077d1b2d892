40 Release 3.0: the 4K layout
=============================

Run 40 takes the 4K outline in the arrangement of the plan (the line
buffers at the north-west corner, CB0 under RW2 and CB1 inside the SAD
region's south end, the rings under LB1) from synthesis through ``make
OUTLINE=4k THREADS=7 layout``, ``views``, ``picture`` and ``lanes``, and
runs ``signoff run signoff/bayonne_me_4k.toml --only
slack,electrical,placement,macros,clocks`` on the result. From synthesis to
the GDS the flow took under 4 minutes on 7 threads, the five sign-off checks
10 min 45 s.

Placed timing with ideal clocks met every class (clk_core +7.7 ps). The
spine stage took the released four stages to three::

    CTS fwd_clk at SS: mean of the registers 134.3 ps, capture flops 157.8 ps with 4 stages (43.9 ps without them)
    CTS fwd_clk at SS: mean of the registers 133.0 ps, capture flops 133.3 ps with 3 stages
    CTS fwd_clk spine: 3 stages, capture flops +0.3 ps from the mean (band 15 ps)

The global route ended with no overflow (1 track before repair), and the
detailed router, the functional ECO and the shift ECO each ended with no
fault, on 393,474 um of wire and 584,759 vias. The five checks passed::

    PASS  placement    4 of 4 items passed, 17 s
    PASS  macros       15 of 15 items passed, 68 s
    PASS  electrical   13 of 13 items passed, 185 s
    PASS  slack        45 of 45 items passed, 186 s
    PASS  clocks       16 of 16 items passed, 643 s
    port_skew/func/SS/fwd_clk: 0.0014742 ns (at most 0.0625), u_link_fifo.entries[162]$_DFF_P_/CLK at 0.1346, mean 0.1331

The worst paths of the sign-off's slack check:

- setup at SS (func): u_trajectory.u_ois.u_recip.remainder[4] to
  remainder[15], +14.0 ps
- hold at FF (func and shift): u_axi_master.awid[3] to wvalid/SI, +7.7 ps
- setup at SS (shift): core_rst_n to
  u_matcher_ctrl.u_matcher_fetch.outstanding[0][4], +5,111 ps
- hold at SS (func): ahb_hwdata[5] to u_ahb_regs.ois_wdata[37], +23.8 ps

The flow's own figures (``make measure``, ``make paths``) on the extracted
layout, beside the compact outline's signed-off layout of run 37:

=================================  ================  ================
Figure                             4K (run 40)       Compact (run 37)
=================================  ================  ================
die                                27,957 um2        30,949 um2
starting utilization               64.9%             65.9%
utilisation at sign-off            74.2%             74.3%
cells, synthesis / final           49,754 / 62,350   50,632 / 64,383
clk_core insertion, skew SS        306.1, 35.7 ps    321.8, 48.4 ps
clk_core insertion, skew FF        185.1, 32.4 ps    185.2, 36.4 ps
hclk insertion, skew SS            177.5, 23.3 ps    205.3, 21.8 ps
fwd_clk insertion SS / FF          151.0 / 82.1 ps   163.7 / 82.5 ps
lane clock spread SS, worst        0.67 ps           1.23 ps
pin-to-D spread SS / FF, worst     4.76 / 0.99 ps    4.83 / 1.02 ps
SLVT share                         9.17%             8.64%
setup, sign-off worst              +14.0 ps          +23.6 ps
hold, sign-off worst               +7.7 ps           +7.4 ps
AXI4 input setup at SS             +9.9 ps           +33.6 ps
integrator at SS                   +75.0 ps          +16.0 ps
SRAM pin groups at SS              33 of 33, worst   33 of 33, worst
                                   +89.9 ps (LB0)    +87.8 ps
wire length                        393,474 um        424,414 um
=================================  ================  ================

The 4K tree is 16 ps shorter than the compact's at SS, with 11 um less width
and 2,033 fewer cells. Its setup margin is 10 ps smaller: the worst path is
the OIS reciprocal's remainder, and the AXI4 input from axi_wready to the
write buffer's out pointer has +9.9 ps, against +33.6 ps on the compact
outline. The axi_wready pin enters over RW0 at x = 91.4 um, and the out
pointer stands in the gap at (72.1, 102.9) um, 53 um of wire away; on the
compact outline the same pin stood over the gap.

The floorplan check passed (2,213 items: 64.9% at the start, SAD region
29.8% with CB1 in it), and so did the pin order check on the DEF, all 615
signal pins on their base edge in the base order. Scan shift passed through
all 8 chains (407, 614 and 6 x 2,162 flops) on the final netlist, the
four-state reset run saw no unknown control output, and the scan enable
check passed. 51 spare groups (1,071 cells) stand within 35.1 um of every
flop.

Not run here: the whole sign-off, so power (and logic power against
13.0 mW), the static IR drop, DRC, LVS, routing, crossings and the bench
on the 4K netlists are not measured. The plan's IR figures are estimates.
