39 Release 3.0: the first 4K arrangement
========================================

Run 39 is the first layout of the 4K outline (204.228 x 136.890 um,
27,956.8 um2), with the 4K RTL (``BAYONNE_4K``) synthesized at 833 ps:
49,754 cells, 7,981.3 um2 of cells and 9,690.9 um2 of macros, 64.9% of the
core at the start. It was taken to the global route with ``make OUTLINE=4k
THREADS=7 global-route`` and stopped there.

The arrangement was the first one that fitted the height. The line buffers
stood in two columns at the north-west corner (LB2 alone, LB0 over LB1),
the windows in the compact's north row, CB0 and CB1 under RW0 and RW1 in MY,
the rings under RW2 and RW3, and the strip above the north row was 0.54 um
everywhere, the most that leaves a current block its 8 um channel under a
window. The AHB pins stood between CB1 and RG0 (122.75 to 160.67 um) and
clk_core at 64.09 um (31%).

Placement and tree
------------------

Placed timing with ideal clocks met every class (clk_core +12.4 ps). The
spine stage found the capture flops 25 ps after fwd_clk's mean with the
released four stages and took one off::

    CTS fwd_clk at SS: mean of the registers 123.2 ps, capture flops 148.2 ps with 4 stages (38.5 ps before them)
    CTS fwd_clk at SS: mean of the registers 121.9 ps, capture flops 123.7 ps with 3 stages
    CTS fwd_clk spine: 3 stages, capture flops +1.8 ps from the mean (band 15 ps)

Global route
------------

The overflow check stopped the stage::

    OVERFLOW first global route: 12 tracks over capacity
    OVERFLOW repaired global route: 7 tracks over capacity
    M6              501323        156980           31.31%             1 /  0 /  3

Four of the seven tracks lay in the strip above RW0, at its west and east
edges, on AXI4 address and write data nets (``axi_awaddr``, ``axi_wdata``)
that jog along the strip from the 163 pins over RW0. The compact outline
had needed a strip of 1.08 um for the 95 pins over its RW0. The other three lay at
the south-east corner of CB1 in the band and the die margin below it, on the
rings' read data::

    _014016_: u_rg1.u_macro/rdata_out[11](178,1) _079345_/B1(58,3) u_trajectory.u_ois.hi[11]$_DFFE_PP_/D(58,1)

The placer had put the trajectory unit at the band's west end, beside the
AHB read multiplexer, and the two current blocks stood between it and the
rings as a wall 41 um wide from the south edge to 8 um below the windows.
Every ring read and every AHB read data net crossed that wall.

The current blocks were moved to the SAD region's south end (CB0 under RW2,
CB1 a channel inside the region), which leaves the band below RW0 and RW1
open, and the rings to the band's west end under LB1. Only the stacked
columns keep the 0.54 um strip, and RW0, RW1, RW3 and LB2 have the 1.08 um
of the compact outline (run 40).

==========================================  ================  ================
Figure                                      First (run 39)    Used (run 40)
==========================================  ================  ================
Placed setup at SS, ideal clocks            +12.4 ps          +7.7 ps
Global route overflow, first / repaired     12 / 7 tracks     1 / 0 tracks
Setup, hold at global route after repair    +11.1, +6.1 ps    +8.9, +5.8 ps
clk_core pin                                64.09 um (31%)    68.12 um (33%)
fwd_clk spine stages                        3                 3
==========================================  ================  ================

Not run: detailed routing, which the overflow check barred, and the
floorplan check.
