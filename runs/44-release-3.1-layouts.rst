44 Release 3.1: the repaired RTL on the three outlines
======================================================

Run 44 builds base, compact and 4K from synthesis on the RTL of release 3.1
(commit 62a4fd2 with its bench), which repairs nine faults found at the
ports and in the reset crossings (R87 to R95). The outlines, pins, macro
places and flow are release 3.0's. Each outline ran ``make OUTLINE=... gds``
on 4 threads, the three side by side, in under 3 minutes each, and then
``layout views``. Nothing else in the flow changed, so the layouts were
judged on their final reports.

First pass
----------

All three routed with no global route overflow and positive slack, but the
base failed its measurement check on one item::

    fail: build/bayonne_me/reports/6_measure_SS.rpt (SS): clock clk_core insertion delay 353.4 ps, limit 350

The latest clk_core sink was the clock pin of CB1 (353.4 ps), then RW3
(343.8 ps), with the latest flop at 340.4 ps. CB1's clock gate had been
hung on ``clknet_7_18__f_clk_core``, whose driver stood at x = 154.5 um,
70 um west of the gate at x = 224.0 um. The SRAM column has no registers
beside it, so the nearest free leaf, which the flow chose by distance alone,
lay on a late branch of the tree::

    driver of the feed net   302.1 ps
    gate CLK                 312.4 ps   (70 um of wire)
    gate GCLK                351.8 ps
    CB1 clk                  353.4 ps

Fix
---

The flow now chooses each SRAM gate's feed among the free leaf inputs by
their late arrival at SS on placed wires plus 0.15 ps a micron of distance,
which is what the 70 um wire cost here (``flow/cts.tcl``, commit 2e7d67d).
CB1 is then fed from ``clknet_7_15__f_clk_core``. The three outlines were
rebuilt from the tree.

Results
-------

clk_core at SS from ``make measure`` and the flow's final timing (setup at
SS, hold at FF, on the routed and extracted layout):

===========  ================  ================  =================  ==============
Outline      Insertion, first  Insertion, fixed  Skew, first/fixed  Setup / hold
===========  ================  ================  =================  ==============
base         353.4 ps          344.8 ps          55.1 / 46.1 ps     +18.3 / +9.8 ps
compact      322.6 ps          326.8 ps          54.2 / 57.1 ps     +12.4 / +8.7 ps
4K           316.2 ps          313.6 ps          40.9 / 40.1 ps     +16.9 / +8.0 ps
===========  ================  ================  =================  ==============

Synthesis gives 49,049 cells (14,113 registers) for base and compact and
49,067 for the 4K, against 50,632 and 49,743 in release 3.0. Placement kept
59, 60 and 55 spare groups, and every measurement, floorplan and pin check
passes on all three. The base starts at 50.1% utilization in its frozen
outline, the compact at 65.6% and the 4K at 64.8%.

Not checked here: the compact's insertion rose by 4.2 ps with the new feed
choice, which stays within its limit; no other feed cost than 0.15 ps a
micron was tried.
