36 Release 2.3: register gates, first layouts
=============================================

Run 36 takes the RTL with the register gates of the plan's part "Power
recovery" (commit 0419019) through both outlines from synthesis, with ``make
layout`` on 7 threads each, side by side (3 min 55 s and 3 min 43 s). The
power was then taken by the sign-off's power check alone (``signoff run ...
--only power`` into a folder of its own, with its new workload activity) and
broken down by ``make power-breakdown POWER_RUN=...`` on the same activity
and parasitics.

Both outlines met the goal at the first layout, with more margin than the
plan derived (R62)::

    base     figures: power_mw=31.166   logic 11.999 mW (14.270 in release 2.2)
    compact  figures: power_mw=30.966   logic 11.799 mW (14.408)

The saving is 2.27 and 2.61 mW against the 1.83 mW derived. The registers'
clock pins give 2.20 mW of it on either outline, as derived, and the trees
above and below the gates give the rest, since 1,011 fewer sinks take every
edge:

==================================  ==========  ===========  ==========  ===========
Clock level (mW)                    Base, 2.2   Base, run    Compact,    Compact,
                                                36           2.2         run 36
==================================  ==========  ===========  ==========  ===========
tree above the gates                1.236       1.147        1.233       1.075
clock gates, with their CLK pins    1.715       1.887        1.717       1.888
buffers below the gates             1.352       1.212        1.454       1.102
registers' clock pins               6.172       3.968        6.174       3.965
clock wire                          0.858       0.789        0.817       0.723
==================================  ==========  ===========  ==========  ===========

The compact pyramid's clock cells draw 0.87 mW in this layout against
1.18 mW in release 2.2 and 0.89 mW on the base, so the difference that run
34 found came with that layout's tree, not with the outline (R63).

The flow's own figures at SS and FF::

    base     TIMING 6_final clk_core  setup at SS     17.2 ps, hold at FF      9.1 ps
    base     clock clk_core ... insertion 346.272 skew 52.907
    compact  TIMING 6_final clk_core  setup at SS     15.9 ps, hold at FF      6.7 ps
    compact  clock clk_core ... insertion 321.726 skew 57.823
    both     PATHS func SS sram_short 0 of 33 groups under 80 ps

beat_slot to the current-block address, which R64 named, has 112.6 ps at SS
on the base (96.8 ps in release 2.2). The scan chains now join gated and
ungated flops, and hold repair placed 7,515 hold buffers on the base against
6,753 in release 2.2 (compact 6,970 against 6,798), which draw 0.15 and
0.17 mW (R69). The base's clk_core insertion came within 4 ps of the 350 ps
limit, at u_ring_rst_sync.

Superseded by run 37, which adds the packed SAD column arrays and is the
layout that was signed off. Not run here: every other sign-off check.
