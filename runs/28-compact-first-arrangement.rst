28 Release 2.2: the first compact arrangement
=============================================

Run 28 is the first layout of the compact outline (215.46 x 143.64 um,
30,948.7 um2), with release 2.1's RTL and synthesis, in the arrangement that
the plan first gave: the line buffers on the south edge, the windows on the
north, RW0 turned to MX to share LB2's channel, RW0 and RW1 back to back,
and the base's 22 um west strip and 40 um SAD region. It was taken to the
global route on 7 threads and stopped there.

Placement
---------

The cells filled 61% of the free area, so the placer raised the base's
target density of 0.60 to a uniform spread::

    [INFO GPL-0019] Utilization:                    61.129 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density 0.6200.

Placed timing with ideal clocks was 12.8 ps short on one trajectory path
(within 5% of the period). The picture of the placement by unit showed the
trajectory unit and part of the pyramid in the west strip, 60 to 100 um from
the rings and line buffers they read, and the matcher spread into the band
above the line buffers. The two logic bands of this arrangement touch only
where the columns of LB2 and RW0 overlap, under a soft blockage (R56), so
every net between them crosses a macro.

Global route
------------

The new overflow check stopped the stage::

    OVERFLOW first global route: 46 tracks over capacity
    OVERFLOW repaired global route: 11 tracks over capacity
    violation type: Horizontal congestion
        bbox = (22.2300, 0.0000) - (22.8000, 0.5700) on Layer -
    M6              551710        196321           35.58%             1 /  0 / 40

The overflow lay on M6 at the west edges of LB0 and LB1 near the south edge,
where the rings' read data ran to trajectory cells in the west strip and the
line buffers' read data to the readers in the LB0 and LB1 channel, and at
RW0's west edge under the north edge, where the matcher's nets crossed the
windows. A target density of 0.75 let the units gather (the spare stage then
put a spare flop into the hard escape strip beside RG0, and it now leaves
hard blockages out of the free sites), but the line buffers' read buses
still crossed LB1::

    OVERFLOW first global route: 36 tracks over capacity
    OVERFLOW repaired global route: 4 tracks over capacity
    TIMING 5_repaired clk_core  setup at SS      1.2 ps, hold at FF      6.8 ps

The pyramid reads all three line buffers into one multiplexer, so two read
buses cross a line buffer wherever the readers stand, and with the gap east
of LB2 gone nothing else joins the bands. The arrangement was dropped for
one row of tall macros (run 29).

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.60
     - Density 0.75
   * - Placed setup at SS, ideal clocks
     - -12.8 ps
     - not run
   * - Global route overflow, first / repaired
     - 46 / 11 tracks
     - 36 / 4 tracks
   * - Setup, hold at global route after repair
     - +4.2, +6.6 ps
     - +1.2, +6.8 ps

Not run: detailed routing, which the overflow check barred, and the
floorplan check.
