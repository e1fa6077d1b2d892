21 Release 2.0: first layout at 909 ps
======================================

Run 21 is the first layout of the 1.1 GHz grade: the RTL with revision 2
folded in, clk_core at 909 ps in the SDC and the flow of release 1.2
unchanged (commit a0a4bf0 without its crossing bounds). It was built from
synthesis with ``make layout`` on 10 threads in 2.5 minutes. The figures
are the flow's own, from ``make measure`` and ``make paths``. The sign-off
was not run on it.

Synthesis at 909 ps met the clock by its own estimate, and placed timing at
SS with ideal clocks stood at +5.8 ps, within the 5% bound that the plan
sets before any RTL fix::

    Note: [FLOW-040] 49773 cells, 14002 of them registers, area 19526.2; the clock of 909 ps is met with 1 ps to spare
    clk_core          5.8          0.0        0      -45.5

So the RTL stayed as it was, and the layout went on to the end. Every class
that the plan scaled from release 1.2 met after routing. The clk_core tree
did not::

    SS  clk_core  insertion delay                 365.69  limit 350
    SS  clk_core  skew                             81.57  limit 80
    MEASURE CHECK FAIL: 2 of 96 items

Cause
-----

The latest sinks were four spare flops (365.7 ps) and the clock pins of
cb1, cb0, rw3 and rw2 (355 to 362 ps), against 341 ps for the latest
ordinary register. All four SRAM gates had been hung on one feed net,
clknet_7_0__f, because the leaves nearest their clock corners all had that
net at their inputs. Its BUFx6f then drove four ICGx8DC clock pins and four
leaf buffers over 53 um of wire, so its slew grew and every leaf under it
came late, the spare flops' leaf by 83 ps.

Fix
---

The SRAM gate step takes one feed net a gate (run 22).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 base (run 18)
     - Run 21
   * - Synthesized cells
     - 49,522
     - 49,773
   * - Placed timing, clk_core at SS
     - not recorded
     - +5.8 ps
   * - Setup, hold after routing (flow)
     - +40.5, +9.2 ps (sign-off)
     - +21.6, +9.9 ps
   * - clk_core insertion, skew at SS
     - 336.3, 53.3 ps
     - 365.7, 81.6 ps
   * - SAD column, gate enable, integrator at SS
     - +40.5 (worst path), +86.0, +84.4 ps
     - +26.1, +85.5, +72.4 ps
   * - SRAM pin groups under 80 ps
     - 0 of 33
     - 0 of 33
   * - AXI4 and results outputs at SS
     - +124.3, +167.4 ps
     - +162.7, +127.6 ps
   * - SLVT share
     - 4.0%
     - 6.4%

Unchecked: the sign-off, and the pins. Run 22 found that the pin placer had
moved most pins with the new netlist.
