34 Release 2.3: where the logic power of release 2.2 goes
=========================================================

Run 34 breaks down the logic power of both outlines as signed off in release
2.2 (run 33 figures, the layouts of runs 26 and 32), so that the measures of
release 2.3 can be derived before any layout. ``make power-breakdown`` (and
``make OUTLINE=compact power-breakdown``) reads the final DEF with the
typical Liberty, the typical parasitics and the workload activity that the
last sign-off run left in the build, and takes each leaf cell's power as the
power analysis does. It then holds every register's data pins and takes the
registers' power again, which leaves the power drawn by the clock pin alone.
Each clock net's switching power, which the analysis charges to its driver,
is split by the share of wire and of each sink pin in the net's capacitance.
Clock cells are the cells that a walk from the clock ports reaches before a
register or macro. They are "above" until the walk passes a clock gate and
"below" after it. The netlist is flat, so a gate belongs to the unit of the
first register that it reaches.

The totals agree with the sign-off's power check to within 0.01 mW::

    base     POWER logic  14.263 mW (sign-off 14.270)
    compact  POWER logic  14.400 mW (sign-off 14.408)

Leakage of the logic is only 0.09 mW of both outlines' 1.51 mW. The rest
is the SRAM models' leakage, which the logic figure leaves out, so a
threshold swap can recover at most about 0.09 mW.

By group and unit
-----------------

The base's groups by unit, with the compact's total beside them:

=================  ======  ======  ======  ======  =======
Unit (mW)          Clock   Seq.    Comb.   Base    Compact
=================  ======  ======  ======  ======  =======
u_matcher_ctrl     0.682   2.911   1.383   4.976   5.030
tree above gates   3.013   0       0       3.013   2.969
u_trajectory       1.351   0.926   0.075   2.352   2.222
u_pyramid          0.851   0.411   0.213   1.475   1.813
u_axi_master       0.012   0.808   0.064   0.884   0.878
u_link_fifo        0.033   0.414   0.071   0.517   0.510
u_result_arb       0.155   0.133   0.010   0.298   0.262
u_stream_ctrl      0.089   0.082   0.030   0.201   0.172
spare flops, top   0       0.174   0.007   0.181   0.181
other units        0.019   0.333   0.012   0.364   0.363
all                6.205   6.193   1.865   14.263  14.400
=================  ======  ======  ======  ======  =======

The compact's pyramid draws 0.33 mW more in its clock cells (1.176 mW), and
the compact has 1,926 buffers below the gates against the base's 1,427. The
cause was not traced.

Clock network by level
----------------------

=====================================  ======  =======
Level (mW)                             Base    Compact
=====================================  ======  =======
tree above the gates (300, 313 bufs)   1.236   1.233
clock gates (1,143), with CLK pins     1.715   1.717
buffers below the gates                1.352   1.454
registers' clock pins                  6.172   6.174
SRAM clock pins                        0.006   0.006
clock wire                             0.858   0.817
all                                    11.339  11.401
=====================================  ======  =======

The registers' clock pins (internal energy and pin charge) are the largest
term, and their internal part splits by clock and path as follows. The two
outlines agree within 0.002 mW.

====================================  =========  ===========
Registers                             Count      Internal
                                                 (mW)
====================================  =========  ===========
clk_core, behind a gate               11,443     2.285
clk_core, on every edge               1,651      2.299
fwd_clk, on every edge                409        0.369
hclk, behind a gate                   248        0.000
hclk, on every edge                   371        0.180
====================================  =========  ===========

A tenth of the registers, those that take every clk_core edge, draw as much
clock pin power as all gated ones together. Most of them hold nearly all the
time. Ranked by clock rate times (1 - 2 x Q toggles a cycle), the largest are
the AXI W register (128 bits, 0.005 toggles a cycle), the matcher's returned
beat and its copy at the AXI4 read input (128 bits each, 0.022), the feed's
SRAM read word (128, 0.033), the matcher's and the arbiter's result records
(64 each, 0.0001 and 0.0009), and the AXI and fetch addresses (160). Behind
unit gates, the trajectory unit's record, held word and table slots (about
300 bits at 0.735 of the edges) hold too, and so do its multiplier stages
(lane_part, inc_part, proj_part, proj_angle and focal, 336 bits at 0.735 of
the edges, at most 0.0016 Q toggles a cycle, about 0.43 mW at stake), as do the link FIFO's 16 entries
(336 bits at fwd_clk, an array written at a run-time index, which synthesis
does not gate).

Among the clock cells, 885 BUFx16f in the base and 395 in the compact stand
below bank gates as the root buffers of the gates' small trees, and the
compact places 1,224 BUFx4 below gates against the base's 146. The 120 spare
flops are sinks of the clk_core tree and take every edge (0.17 mW).

Not measured here: the split of each register's power between its clock and
data pins rests on holding the data pins, which leaves the clock-to-output
energy of a changing register in the data part. Nothing was rerun in layout.
