46 Release 3.2: the three outlines on the completed repairs
===========================================================

Run 46 builds base, compact and 4K from synthesis on the RTL of release 3.2,
which completes three repairs of release 3.1: the trajectory's row markers
wait for the header's search and for an earlier row in its first eight
cycles (c872564), and the results port counts the markers whose row records
are pending (817a2dd). The outlines, pins, macro places and flow are release
3.1's, save the clock slew that the trees aim at (9e1ddae). Each outline ran
``make OUTLINE=... layout views`` on 4 threads, the three side by side, in
about 4 minutes each.

First passes
------------

On c872564 alone all three routed with no overflow and passed every own
check (flow's final clk_core setup +15.1, +12.4 and +14.1 ps for base,
compact and 4K). With the results port's counter of 817a2dd, a change of a
few dozen cells, the layouts moved:

- the base ended at -20.4 ps of setup on a path from axi_wready, and its
  measurement check failed with the clk_core insertion at 357.0 ps, limit
  350;
- the compact kept one track of overflow on M6 after global route repair,
  at (39.9, 6.8) um, so the overflow check stopped it before detailed
  routing;
- the 4K passed at +6.2 ps.

The latest base sinks were SRAM clock pins: RW3 at 357.0 ps, LB2 354.9, RG0
and LB1 about 350.5, behind gate inputs at 304 to 316 ps. The feed choice
of release 3.1 (late arrival plus 0.15 ps a micron) matched the routed
wires (rw3's gate: 75.5 um, 11.5 ps from driver to gate, 0.15 ps a micron),
so the feeds were not at fault: the whole tree sat late. The tree builder
reported 11 levels, 2,285 leaf buffers for 13,393 sinks, and leaves bounded
by the slew aim (LPN-0154: 46.2 ps, four fifths of the 60 ps set at SS).

Fix
---

Two trials of the clock tree stage alone on the base's placement, judged by
``flow/measure.tcl`` at that stage (which had matched the routed figure to
1 ps):

=====================================  ==================  ==========  ===================
Trial                                  clk_core insertion  skew        setup after the tree
=====================================  ==================  ==========  ===================
as built (60 ps at SS, -max_skew 40)   357.9 ps            40.1 ps     +0.7 ps
-max_skew 65, as CTS-0911 suggested    357.9 ps            40.1 ps     +0.7 ps
75 ps of clock slew at SS              327.8 ps            37.8 ps     +6.9 ps
=====================================  ==================  ==========  ===================

The sign-off's clock slew limit is 60 ps at the typical corner; 60 ps at SS
was stricter than it. The flow now sets 75 ps at SS (``flow/cts.tcl``,
9e1ddae), and the three outlines were rebuilt from the tree.

Results
-------

Flow's final timing (setup at SS, hold at FF, routed and extracted) and
``make measure`` at SS:

===========  =================  ==============  ==============  ===================
Outline      Synthesized cells  Setup / hold    clk_core ins.   clk_core skew SS/FF
===========  =================  ==============  ==============  ===================
base         49,548             +12.5 / +8.7    328.5 ps        32.7 / 32.7 ps
compact      49,548             +15.2 / +6.7    305.0 ps        39.8 / 31.4 ps
4K           49,391             +13.0 / +8.0    302.0 ps        41.4 / 26.6 ps
===========  =================  ==============  ==============  ===================

Final cells 62,340, 62,967 and 61,703, against 64,102, 62,952 and 62,390 in
release 3.1, with SLVT at 11.2, 11.2 and 8.2%. Placement kept 59, 61 and 56
spare groups. Global route ended with no overflow on all three (the
compact's first route had 4 tracks, which repair cleared), and every
measurement, floorplan, pin and GDS check passed. ``make paths`` finds
every SRAM pin group of base and 4K with the plan's 80 ps of extra setup
slack at SS (estimates); on the compact LB0's read data keeps 78.9 ps, 1.1
ps short, and its other 32 groups keep it. Starting utilization is
50.3% (base), 65.9% (compact) and 65.1% (4K). The LEFs are unchanged; the
timing views and hand-off SDCs changed with the layouts.

Not checked here: the clock slew that the sign-off reads at the typical
corner, which its clocks check judges in run 47; no slew aim between 60 and
75 ps was tried.
