30 Release 2.2: the compact layout
==================================

Run 30 is the compact outline of run 29 (step g) taken through detailed
routing, the scripted ECOs, extraction, the GDS, the flow's own
measurements, the gate-level runs and the hand-off views, with ``make
OUTLINE=compact layout timing views-update picture`` on 10 threads. From the
global route on it took 1 min 41 s.

Placed timing with scan flops, clock gates and ideal clocks was 2.3 ps short
on three trajectory endpoints, within 5% of the period::

    clock        WNS (ps)     TNS (ps)  failing limit (ps)
    clk_core         -2.3         -5.1        3      -41.7

The tree, the repair on global routes and the ECO on the routed layout closed
them. The detailed router ended with no fault, on 412,352 um of wire. The
flow's own figures on the extracted layout::

    TIMING 6_final clk_core  setup at SS     12.8 ps, hold at FF      5.8 ps
    PATHS func SS sram_short 0 of 33 groups under 80 ps
    PATHS func SS integrator any_to_angle       setup slack 58.8 met
    SS  clk_core  insertion delay                 331.44  limit 350
    SS  clk_core  skew                             64.31  limit 80
    LANES SS lane0 flops 11 clock_spread 0.660 pin_to_d_spread 4.823 pass

The five worst setup paths at SS (func) and hold paths at FF (func), by the
flow's extraction:

==  ==========================================================  =========  =========================================================  ========
#   Setup at SS, endpoint                                       Slack      Hold at FF, endpoint                                       Slack
==  ==========================================================  =========  =========================================================  ========
1   u_trajectory.inc_part1[0][23]                               +12.8 ps   u_axi_master.wdata[116] (SI)                               +5.8 ps
2   u_trajectory.inc_part1[0][24]                               +12.9 ps   u_axi_master.wdata[35] (SI)                                +7.3 ps
3   u_trajectory.inc_part1[0][22]                               +14.3 ps   u_axi_master.wdata[67] (SI)                                +7.5 ps
4   g_column[0].u_sad_column.stage_b[3][10]                     +16.2 ps   u_axi_master.g_buffer[10].word[77] (SI)                    +9.3 ps
5   u_trajectory.inc_part1[0][21]                               +16.4 ps   u_trajectory.u_gyro.frac[8] (SI)                           +9.3 ps
==  ==========================================================  =========  =========================================================  ========

The worst clock gate enable has +64.7 ps (clockgate$_679, from
u_trajectory.u_gyro.gap_base), the worst SRAM gate enable +84.4 ps (LB2),
and every SRAM pin group keeps its 80 ps margin, the worst at +87.2 ps
(LB2's address, an estimate on the typical SRAM views), against +85.4 ps at
worst in release 2.1, so the line buffers' clock corners at the north edge
cost no group its margin.

The floorplan check passed (2,235 items: 65.9% at the start, SAD region
43.0%), and so did the pin order check on the DEF and on the LEF, all 615
signal pins on their base edge in the base order. Scan shift passed through
all 8 chains on the final netlist and the four-state reset run saw no
unknown control output. Equivalence of the placed netlist against the RTL
(``make OUTLINE=compact equiv``) passed in 17 s. The hand-off SDC of each
mode times the layout as the constraints do.

Not run here: the sign-off (run 32).
