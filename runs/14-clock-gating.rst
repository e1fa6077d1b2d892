14 Clock gating trials
======================

Release 1.1 gates the SRAM clocks and the register banks of release 1.0 in
the same outline. The frozen RTL changed for this and nothing else: the three
SRAM wrappers clock their macro through the clock_gate wrapper, and the AXI
master gates its write buffer entries and burst queue slots the same way.
Synthesis infers the other bank gates. We judged each trial on the flow's own
placed, tree and routed timing, ``make measure``, ``make paths`` and a
sign-off run of the slack and power checks (``--only``). The whole sign-off
ran only on the trial that we kept, a5 (runs 16 and 17).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Synthesized cells
     - Final cells
     - clk_core insertion, skew SS / FF (ps)
     - Setup, hold (ps)
     - Power, logic (mW)
   * - a1
     - SRAM gates in the RTL, bank gates inferred from four bits
     - 53,187
     - 67,346
     - 468 / not read, 193 / 90
     - +43.8, +11.5 (flow)
     - not run
   * - a2
     - a1, with the SRAM gates resized beside their macros
     - 53,187
     - 64,150
     - 326 / 192, 53 / 38
     - +23.0, +7.1
     - 35.29, 16.12
   * - a3
     - a2, with gates on the AXI buffer entries and queue slots
     - 48,711
     - 60,042
     - 320 / 189, 44 / 32
     - +25.5, +8.2
     - 31.49, 12.33
   * - a3b
     - a3, with the buffers behind small bank gates taken out
     - 48,711
     - 59,300
     - 330 / 190, 70 / 45
     - +13.4 (flow)
     - not run
   * - a4
     - a3, with the AXI entries as registers and the W register ungated
     - 49,522
     - 61,467
     - 331 / 196, 53 / 33
     - +30.5, +11.7 (flow)
     - not run
   * - a5
     - a4, with the SRAM margin kept in the routed repair (kept)
     - 49,522
     - 61,518
     - 331 / 196, 53 / 33
     - +30.5, +11.7 (flow)
     - run 16

Synthesized cells leave out the 11 macros, as the sign-off counts them. The
power figures are the sign-off's at the typical corner on the workload run;
logic is power less the macros. Release 1.0 had 60,227 and 67,592 cells,
291 / 174 ps of insertion, 30 / 22 ps of skew, +37.9 and +8.4 ps, and 67.85
and 20.34 mW.

a1: the SRAM clock pins
-----------------------

The first layout failed ``make measure`` on four items::

    fail: 6_measure_SS.rpt (SS): clock clk_core insertion delay 467.9 ps, limit 350
    fail: 6_measure_SS.rpt (SS): clock clk_core skew 193.3 ps, limit 80
    fail: 6_measure_SS.rpt (SS): clock hclk skew 164.8 ps, limit 80
    fail: 6_measure_FF.rpt (FF): clock clk_core skew 90.0 ps, limit 80

The latest pins were the SRAM clock pins (u_pyramid.u_lb0.u_macro/clk at
465 ps in the tree report, u_rg0's wclk at 341 ps). The macro's clock pin is
25 fF, and the wrapper's gate, ICGx1_ASAP7_75t_R, drives that in about
130 ps at SS, where release 1.0's leaf buffer (BUFx6f) took about 30. The
tree step now moves each SRAM gate beside its macro's clock corner, feeds it
from the nearest leaf buffer's input and resizes it to ICGx8DC_ASAP7_75t_L,
which drives the pin in about 35 ps.

a2: inferred bank gates
-----------------------

With the SRAM gates resized every measurement passed. Synthesis reported::

    Note: [SEQ-011] module bayonne_me: 1129 clock gates for 6098 bits, of which 0 keep a multiplexer; no gate for 94 bits in small sets and 3357 with a late or untimed enable

and the equivalence checker proved the placed netlist equal to the RTL,
with the synthesis stages as hints::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

All three goals were met, but the logic power only by 0.15 mW (16.12 against
16.27). The AXI master still drew 3.14 mW, as in release 1.0: its write
buffer (16 entries of 129 bits) and burst queue are arrays written at a
run-time index, and synthesis gates no such array. They were among the 3,357
bits of the note above.

a3: gated AXI buffer entries
----------------------------

The AXI master now gates each buffer entry on its own write and each queue
slot on its push, behind the clock_gate wrapper. Every bench run passes with
the same figures (518 cycles a block, prediction latency 16). The synthesis
note fell to 1,113 bits with a late or untimed enable, synthesized cells to
48,711, and the power of the AXI master's named cells from 3.14 to 0.67 mW.
The worst gate enable setup at SS was +122.3 ps (``make paths``), the worst
SRAM gate enable +134.7 ps, and the worst hold of a register behind a gate
+11.0 ps at FF. All 1,163 gates take SE from scan_en, and every chain shifts.

a3b: buffers behind small gates, not kept
-----------------------------------------

A bank gate drives six flops at most, yet the tree builder had put 1,417
buffers behind the inferred gates, one or two behind most of them. Taking
1,406 of them out after the tree was built (a scratch copy of the build)
saved 742 final cells, but the flops behind those gates came 18 ps earlier
than the tree had balanced them::

    clock clk_core flops 12974 macro_pins 11 early 212.684 282.689 late 260.279 330.165 insertion 330.165 skew 70.005
    clock hclk flops 611 macro_pins 2 early 137.385 171.744 late 165.552 208.546 insertion 208.546 skew 42.994

Skew rose from 44 to 70 ps at SS and setup fell by 4 ps. Since a3 meets the
logic goal by 3.9 mW, we kept the tree as built.

a4 and a5: the AXI entries and the W register
---------------------------------------------

Two changes came from the mutants and the plan review (runs 15 and R32).
The AXI buffer entries and queue slots became registers of their own
generate blocks, so that no array is written on more than one clock, and
the W register was left out of gate inference, since it loads in nearly
every cycle. Synthesis then gave 1,107 gates for 5,968 bits and 49,522
cells. The new layout met every measurement, but ``make paths`` found one
SRAM pin group short of the plan's 80 ps::

    PATHS func SS sram u_pyramid.u_lb1.u_macro      address           setup estimate short slack 31.4 met ...
    PATHS func SS sram_short 1 of 33 groups under 80 ps

The path starts at a pyramid flop behind two gates, whose clock comes 36 ps
after the macro's, runs through a seven-stage carry chain and ends with three
hold buffers (121 ps at SS). Two layout changes on scratch copies failed
``make measure``: 80 ps more setup uncertainty on the SRAM clock pins in
every stage (clk_core insertion 358 ps and skew 84 ps at SS, with no group
short), and feeding each SRAM gate from its leaf buffer's output (370 ps and
93 ps, two groups short). The routed repair of a5 adds the margin to the SRAM
clock pins' setup uncertainty and repairs hold again after it. It swapped
four cells to a faster threshold and added 174 hold buffers, and left no
group short and every measurement as in a4.

Not run on the trials
---------------------

The whole sign-off (DRC, LVS, equivalence of the final netlist, crossings,
gate-level bench) ran only on the kept layout, in runs 16 and 17. The
measure, lanes, paths, scan shift and four-state reset runs passed on a2 and
a3.
