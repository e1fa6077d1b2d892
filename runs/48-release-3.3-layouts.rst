48 Release 3.3: the three outlines on the repaired RTL
======================================================

Run 48 builds base, compact and 4K from synthesis on the RTL of release
3.3, which repairs four faults of release 3.2 (3ff4bc1) and settles the
block rows of dropped table entries (86adada). Each outline ran ``make
OUTLINE=... layout views`` on 4 to 6 threads, the three side by side or one
after the other, in about 4 to 5 minutes each.

The table writer's entry marks (3 x 135 block rows and 3 frame entries)
take synthesis from 49,537 to 51,561 cells on the base by the flow's count
(51,550 by the sign-off's, limit 54,000) and to 51,500 on the 4K, with
14,736 registers on the base.

First passes
------------

On 3ff4bc1 the 4K passed every own check. Base and compact stopped at the
overflow check after global route repair, each with one track over, both at
RG1, whose data pins face west while the logic that reads and writes it
stands east of it::

    base     capacity:7 usage:8  (137.94, 2.28) - (138.51, 2.85)  RG1 west edge, its foot
    compact  capacity:6 usage:7  (47.31, 17.10) - (47.88, 17.67)  RG1 east edge

The base's nets there are RG1's read data to the OIS reader at x 167 to
176 um, RG0's to the gyro reader at 152 to 157 um, a scan net and a port
buffer's net, all crossing at the core's south edge. The compact's are
RG1's write data from drivers east of it and three nets to logic west of
the rings, crossing RG1 on M6.

Trials, each from the floorplan to global route on the same netlist:

=======  =========================================================  =========================
Outline  Trial                                                      Overflow after repair
=======  =========================================================  =========================
base     routability-driven global placement                        1 (no change at all)
base     30 x 8 um east of RG1's foot at half density               0, clk_core +9.7 ps
compact  8 um east of RG1, its full height, at half density          5
compact  30 um east of RG1 at half density                           1, -25.8 ps
compact  place density 0.72 (from 0.75)                              1
compact  M6 reduction 0.10 (from 0.15)                               0, +22.9 ps
=======  =========================================================  =========================

The base takes the box and the compact the M6 reduction (358c50a). The
compact then failed its measurement check, lane pin-to-D spread 26.0 and
26.4 ps at SS against 25: the timing ECO's setup repair had upsized 5 of
its 22 lane port buffers from BUFx2 to BUFx4. The port buffers are now
dont_touch through the ECO.

With the settled count of 86adada the netlist changed by a few dozen cells,
and the compact's global route again ended one track over, now at RG1's
west edge (39.33, 18.24) um, capacity 5, among the hold buffers of RG1's
write inputs in the ring channel. M6 at 0.05 and 50 congestion iterations
in the incremental route after repair both left the track over. A hard
strip of the channel at RG1's pins, as RG0 has one west of its own, cleared
it (1.5 um: +8.3 ps after repair; 3.0 um, RG0's width: +16.3 ps), and the
compact takes 3.0 um. Its lane0 spread then came to 37.0 ps: the ECO's hold
repair had padded 9 of the 11 nets from port buffer to capture flop with a
BUFx2, as endpoints that meet hold too narrowly, although the lanes keep
225.9 ps of hold slack at FF. Those nets are now dont_touch with their
buffers (238abce).

Results
-------

Flow's final timing (setup at SS, hold at FF, routed and extracted) and
``make measure`` at SS, commit 238abce:

================================  ==============  ==============  ==============
Figure                            Base            Compact         4K
================================  ==============  ==============  ==============
clk_core setup, hold              +15.1, +8.9 ps  +23.7, +7.8 ps  +14.5, +7.8 ps
fwd_clk setup, hold               +308.1, +12.3   +394.8, +12.4   +376.5, +12.4
hclk setup, hold                  +741.5, +11.5   +738.4, +10.4   +731.1, +7.4
global route overflow             0               0               0
clk_core insertion, skew          321.1, 36.0 ps  322.8, 47.9 ps  297.0, 38.8 ps
lane pin-to-D spread, worst       4.27 ps         5.30 ps         4.71 ps
cells, final                      64,057          64,427          64,181
SLVT share                        11.5%           12.0%           10.7%
================================  ==============  ==============  ==============

Every own check passed on all three (overflow, measurement, lanes, GDS,
scan and reset gate-level runs, scan enable, pins), and the LEFs are
unchanged. The sign-off of these layouts is run 49.
