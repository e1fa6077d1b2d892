29 Release 2.2: one row of tall macros
======================================

Run 29 is a series of layouts of the compact outline taken to the global
route on 7 threads, each changing one thing that the overflow map of the one
before pointed to. It starts from the arrangement that replaced run 28's:
all seven tall macros in one row along the north edge, the logic in one band
below, LB0 at the west edge of the core (the link's pins and capture column
lie in the band, so no west strip is needed), a 24.26 um gap between LB2 and
RW0, and the windows, current blocks and their channels as in the base.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Overflow, first / repaired (tracks)
     - Where
     - Setup after repair (ps)
   * - a
     - line buffers flipped (R180), rings under RW0 and RW1
     - 24 / 20
     - read pockets at the top of the line buffer channels
     - +14.9
   * - b
     - line buffers in MY, read pins toward the band
     - 8 / 5
     - north margin over RW0 and RW1 (AXI4 pins), LB1 channel
     - +17.9
   * - c
     - row 1.08 um below the core edge, line buffer channels fully blocked,
       a spare group for each stranded sparse tile
     - 6 / 1
     - RG1's edges
     - +10.6
   * - d
     - rings facing east
     - 22 / 3
     - RG0's edges
     - +13.8
   * - e
     - rings at the west end of the band
     - 4 / 1
     - mouth of the LB1 channel
     - +25.8
   * - f
     - partial blockages of 50% below the channel mouths
     - 1 / 0
     - none after repair
     - +13.9
   * - g
     - partial blockage of 55% over the SAD region
     - 0 / 0
     - none
     - +9.3

In step a the flipped line buffers put their read data at the top of the
macros, and the readers crowded into the pockets there, which the base's
channel rule leaves open beside the read pins. In MY the read data open into
the band and the read buses run in the band, not over the macros. The
clock corner then stands at the north edge; the SRAM groups carry it (run
30). Step b's overflow at the north edge came from AXI4 pins over RW0 and
RW1 jogging along the 1.08 um margin to the gap and the SAD region::

    Horiz cap 22 use 23 at 115.7100 143.0700 net:axi_rdata[16] net:axi_rdata[17] ...

The strip in step c gives those jogs room. The same step stopped at the
spare stage on a pyramid flop at the top of a line buffer channel::

    FLOW ERROR: a flop stands 50.1 um from the nearest spare group, more than 36.0 um

and a tile whose flops lie beyond every group now gets one of its own. The
rings under RW0 and RW1 then took 62% of the band's height across 33 um,
and the band's east-west traffic crossed them on M6 wherever they faced
(steps c and d). At the west end (step e) only the link's few nets pass
them. The last track was at the mouth of the LB1 channel, where all 266 pin
nets of LB1 enter the band among its readers::

    [INFO GRT-9011] Tightest area (41.0, 53.6) (43.3, 55.9) um: 111% of what detailed routing can fill

Half density there (step f) left no overflow after repair, and the repaired
route is the one that detailed routing starts from, so the check reads that
one. The routed layout of step f then failed the floorplan check on the SAD
region::

    SAD region 40.0 um wide, 65.4% cell density
    fail: the SAD region is 65% full, over 60%

The band runs through the region's south part and the placer filled it at
its raised target of 0.81. A partial blockage of 55% over the region (step g)
brought it to 43.0% and left no overflow in either route. Partial blockages
guide global placement only, and are removed before detailed placement,
which takes them as hard with taps beneath.

Not run in this series: detailed routing before step f, the early sign-off.
