50 Release 3.4: the three outlines on the buffer-tagged table writer
====================================================================

Run 50 builds base, compact and 4K from synthesis on the RTL of release
3.4, whose table writer tags each table write with its frame's buffer
instead of a bit that toggled at every frame start (6711c96, review row
R101). Each outline ran ``make OUTLINE=... THREADS=4 layout views``, the
three side by side, in about 5 minutes each.

Synthesis gives 51,573 cells by the flow's count on base and compact, of
them 14,736 registers as in release 3.3, and 51,705 on the 4K.

First pass
----------

The compact and the 4K passed every own check at once. The base stopped at
the overflow check, with 3 tracks over capacity after the first and the
repaired global route, all at the west edge of LB1's foot::

    capacity:7 usage:8  (47.31, 0.57) - (47.88, 1.14)
    capacity:3 usage:4  (47.31, 1.14) - (47.88, 1.71)
    capacity:7 usage:8  (47.31, 9.12) - (47.88, 9.69)

LB1 faces its pins east, so its west edge is the back of the macro, and the
nets there run east from LB0's pins in the channel, over LB1. The macro
blocks M2 to M4, which leaves M6 as the only horizontal layer over it.
Release 3.3's placement on nearly the same netlist had routed here with no
overflow, so the hot spot moves with small changes of placement. The base
now reduces M6 by 0.10 instead of 0.15, as the compact has since run 48
(c178c06). Placement and clock tree came out the same, both global routes
then ended with no overflow, and clk_core setup after the global route
repair was +12.1 ps against +10.8 ps.

Results
-------

Flow's final timing (setup at SS, hold at FF, routed and extracted) and
``make measure`` at SS, commit c178c06:

================================  ==============  ==============  ==============
Figure                            Base            Compact         4K
================================  ==============  ==============  ==============
clk_core setup, hold              +22.3, +9.1 ps  +17.3, +5.9 ps  +9.8, +7.7 ps
fwd_clk setup, hold               +306.5, +12.5   +351.9, +12.5   +361.6, +12.5
hclk setup, hold                  +755.7, +9.6    +778.0, +9.5    +755.4, +9.5
global route overflow             0               0               0
clk_core insertion, skew          342.2, 51.6 ps  306.2, 50.9 ps  310.2, 44.1 ps
lane pin-to-D spread, worst       3.99 ps         4.94 ps         5.16 ps
cells, final                      64,642          64,184          64,566
SLVT share                        11.7%           8.7%            8.8%
================================  ==============  ==============  ==============

Every own check passed on all three (overflow, measurement, lanes, GDS,
scan and reset gate-level runs, scan enable, pins), and the LEFs are
unchanged. The base's clk_core insertion at SS, 342.2 ps, is 8 ps under its
350 ps limit, against 321.1 ps in run 48. The sign-off of these layouts is
run 51.
