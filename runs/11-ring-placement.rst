11 Register files on a derived track phase
==========================================

Runs 08 and 09 placed the two register files (fakeregfile_128x64) at the one
x phase that had routed clean, 0.382 um past a multiple of 0.576 um, the
common period of the vertical tracks. RG0 at 0.150 um in run 08 and both
rings at 0.040 um in the first route of run 09 had left 318 and 321 faults,
all on M4 at the rings' west pin edge. This run replaces the trial value with
a place computed from the pin shapes, the M4 to M5 via and the M5 track grid,
and routes the block there.

Cause
-----

Each ring pin is a 24 x 24 nm M4 rectangle at the macro edge. The M4 supply
stripes start 24 nm further in and the M4 obstruction at 0.1 um, and M1 to M3
are obstructed over the whole macro. The block's faults lay between the
macro edge and the obstruction. On a small layout that reproduces them
(below), the router dropped V4 vias onto about half the pins, on the M5 track
that crossed them. The via's M4 enclosure reaches 23 nm either side of the
cut, so with the track 6 nm inside the pin it ends 5 nm past the pin's inner
end, in the end-of-line keep-out of the stripes. With the ring at 0.150 um, a
pin next to a VDD stripe was routed as::

    - n3 ( u_rg rdata_out[3] ) ( b3 A ) + USE SIGNAL
      NEW M5 ( 20316 1360 ) ( * 1596 )
      NEW M4 ( 20316 1596 ) VIA45

with the ring at x = 20.310 um, and the report held lines such as::

    violation type: Lef58EolKeepOut
        srcs: net:n3 net:VDD
        bbox = (20.3580, 1.5840) - (20.3770, 1.5840) on Layer M4

At 0.382 um the same pins were reached along their own M4 track from the
west, with the via on an M5 track outside the macro.

Fix
---

The pin is half an M5 pitch wide (24 of 48 nm). A via on an M5 track u
inward of the pin's outer edge stays inside the pin if u + 23 <= 24 nm, and
the next track misses the pin if u + 48 - 23 >= 24 nm. Both hold only for
u between -1 and +1 nm, so an M5 track must lie on the pin's outer edge. The
macro script reads the pin shapes of the master, the default M4 to M5 via
and the M5 track grid (0.012 um offset, 0.048 um pitch) from the database,
mirrors the pins for a flipped macro, and moves each ring east to the next x
with an M5 track on that edge. The M3 and M7 grids do not enter the rule.

=====  ================  ====================  ==========================
Ring   Run 09 x (um)     Computed x (um)       Phase in 0.576 um, run 09
                                               and computed (um)
=====  ================  ====================  ==========================
RG0    121.918           121.644               0.382, 0.108
RG1    138.622           138.012               0.382, 0.348
=====  ================  ====================  ==========================

Check on a small layout
-----------------------

To test the rule apart from the rest of the block, a small layout was built
outside the repository: one register file in R0, a buffer on each of its 210
signal pins, the block's track grids with the reserved M7 tracks left out,
its M1, M2, M5 and M6 grid and SRAM grid, the tap halo and the escape strip.
It was placed and routed with the ring at every 1 nm of x over one 0.576 um
period, 576 routes. It reproduced the trial results: 325 faults at 0.150 um,
416 at 0.040 um and none at 0.382 um.

===============================================  ======  ======  ==============
M5 track inside the pin's outer edge             Places  Clean   Faults left
===============================================  ======  ======  ==============
-1 to +1 nm (the rule)                           36      36      0
2 to 12 nm                                       132     0       269 to 441
13 to 46 nm                                      408     314     0 to 419
===============================================  ======  ======  ==============

In the middle class the router used the overhanging via or not depending on
where the M3 track fell, and in two places on the M7 phase. The trial place
0.382 um is in that class, with the M5 track 14 nm inside the pin. It held
because the router chose the west escape there, and 0.384 um, 2 nm further
east, failed with 405 faults. The rule has 1 nm to spare either way, which
the 1 nm manufacturing grid meets exactly.

Detailed route of the block
---------------------------

The flow ran from the floorplan to the detailed route on run 09's synthesized
netlist (RTL of commit f4dc7d6), with the frozen outline and the computed
rings. The die, core, rows apart from the row ends beside the rings, and
tracks are those of run 09 (245.592 x 164.430 um, 601 rows of 4,508 sites),
and the starting utilization is 52.0%. The router began with 5,932 faults
and ended with none. ``make check-floorplan`` passed 2,118 items on the
placed layout.

===========================================  =============  =============
Figure                                       Run 09         Run 11
===========================================  =============  =============
Rings, phase in 0.576 um                     0.382          0.108, 0.348
Detailed-route faults left                   0              0
Placed clk_core setup at SS (ps)             +14.2          +14.4
clk_core setup at SS after the tree (ps)     +22.6          +23.2
clk_core setup at SS, global route,          +12.2          +13.1
repaired (ps)
Hold at FF, global route, repaired (ps)      +9.9           +9.1
Design area after placement (um2)            22,114         22,080
===========================================  =============  =============

Timing figures are the flow's own, not sign-off's. Not run here: the ECOs,
extraction, GDS and the whole sign-off on this layout. The small layout
stands in for the block only at the ring's pin edge.
