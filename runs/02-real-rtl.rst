02 RTL through placement, SAD_COLUMNS 1 to 3
============================================

Once the RTL elaborated in full, each change of it was taken through the flow
again by the content stamps. The figures below are from one version of it,
with the package's SAD_COLUMNS = 2 and with 1 and 3 in scratch copies of the
package.

.. list-table::
   :header-rows: 1

   * - Figure
     - SAD_COLUMNS = 1
     - SAD_COLUMNS = 2
     - SAD_COLUMNS = 3
   * - Cells at synthesis
     - 59,318
     - 65,140
     - 71,043
   * - Registers
     - 13,963
     - 15,390
     - 16,737
   * - Placed cells, taps and macros aside
     - 63,167
     - 69,431
     - 75,330
   * - Design area after placement
     - 21,993 um2
     - 23,071 um2
     - 24,116 um2
   * - clk_core WNS at SS, placed
     - +19.8 ps
     - +13.6 ps
     - +3.5 ps
   * - fwd_clk, hclk WNS
     - +251.3, +783.7 ps
     - +247.4, +849.3 ps
     - +247.5, +803.6 ps
   * - SAD region density
     - 
     - 42.5%
     - 43.4%

Every size is well above the plan's 48,000 placed cells, and one SAD column
costs about 6,000 placed cells. A synthesis that kept the hierarchy (65,922
cells) shows where the count goes, against the plan's estimate for each unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at synthesis
     - Planned
   * - trajectory (with its trackers, table and reciprocals)
     - 16,400
     - 8,000
   * - matcher_ctrl with matcher_fetch and matcher_feed
     - 11,390
     - 3,000
   * - axi_master
     - 9,921
     - 5,500
   * - sad_column, each of 2
     - 7,320
     - 7,500
   * - pyramid with pyramid_writer
     - 6,144
     - 4,000
   * - ahb_regs
     - 1,549
     - 2,500
   * - link_fifo
     - 1,454
     - 1,300
   * - best_select
     - 1,377
     - 800
   * - cfg_handshake, event_sync and the synchronizers
     - 1,130
     - 800
   * - stream_ctrl
     - 895
     - 900
   * - result_arb
     - 768
     - 600
   * - link_capture
     - 142
     - 500

The trajectory unit, the matcher's control and the AXI4 master hold most of
the excess. SAD_COLUMNS = 1 comes nearest, at 63,167 before the tree and hold
repair; 420/1 + 15 = 435 cycles a block is still inside the 1,021-cycle
budget. Hold repair adds to this. A trial in a scratch copy of the placed
database, at FF alone, with a plain clock tree (682 buffers, clk_core skew
10.7 ps) and hold repair, found 3,904 ends that missed hold by up to 194 ps
and added 4,057 buffers. That puts SAD_COLUMNS = 2 at about 74,200 cells and
SAD_COLUMNS = 1 at about 67,800. The trial is an estimate only: the real tree,
its SRAM leaf buffers and the two-corner repair come with the next stage.

Placed timing meets the 5% bound on every clock. The worst ends by unit, from
``reports/3_timing.rpt``::

    unit               clock     worst (ps)  failing     near  worst endpoint
    u_matcher_ctrl     clk_core        13.6        0      236  u_matcher_ctrl.row_search$_DFFE_PP_/D
    u_pyramid          clk_core        51.2        0        4  u_pyramid.s2_top_sum[6]$_DFF_P_/D
    u_result_arb       clk_core        17.4        0        1  u_result_arb.window$_DFF_P_/D
    u_trajectory       clk_core        36.9        0      118  u_trajectory.inc_part1[1][24]$_DFF_P_/D

The matcher's control and SAD columns and the trajectory unit's increment and
projection stages hold nearly all the ends within 100 ps of the clock. The
trajectory and matcher paths are the ones to shorten if the tree or routing
takes more than the 50 ps the bound leaves.

The SAD region between RW1 and RW2 is 40.0 um wide, and 42.5% and 43.4% full
at SAD_COLUMNS = 2 and 3, under the plan's 60%. SRAM paths keep 329 ps into
the macros and 149 ps out of them at SS, both estimates on typical-only views
and above the 80 ps the plan keeps.

Not yet checked: timing with a built clock tree, hold at FF, routing and its
overflow.