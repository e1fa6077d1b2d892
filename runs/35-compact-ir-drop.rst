35 Release 2.3: the compact outline's static drop
=================================================

The compact layout's static drop (0.43%, run 32) was read against the
base's (0.73%, run 26) from the sign-off outputs of both layouts: the grid analysis'
terminal voltages and resistor currents for each rail (signoff/ir/), the
per-instance power (signoff/power/instances.tsv) and the routed DEF. No
analysis was rerun. The sign-off's lines for the base::

    drop/VDD  0.61871 % (at most 3), 4.33 mV at _054821_ (165.024, 82.89)
    drop/VSS  0.72557 % (at most 3), 5.08 mV at clkbuf_2_1__f_clk_core (165.186, 82.62)

and for the compact outline::

    drop/VDD  0.43086 % (at most 3), 3.02 mV at clkbuf_0__015188_ (69.066, 80.73)
    drop/VSS  0.432 % (at most 3), 3.02 mV at clkbuf_0__015188_ (69.066, 81)

Where the drop is made
----------------------

The analysis takes every M7 pin as an ideal source over its whole length.
Its source shapes are exactly the DEF's pins (23 and 20 per net, at the same
10.752 um pitch), none of the M7 resistors carries current, and the V6 cuts
below them take the whole 47.8 and 48.0 mA. The length of the M7 straps
therefore plays no part, and every point of either core lies within half a
pitch (5.4 um) of a feed, except a strip along the east edge.

Both worst places are a clock buffer at the end of a rail that starts at a
macro's halo. The M5 strap on the macro's side stops at the halo, so the
rail is fed from one side only, by the first via stack from M2 to M5. In the
base it is clkbuf_2_1__f_clk_core (BUFx12f, 35.7 uA) beside RW1's east
edge, and in the compact outline clkbuf_0__015188_ (BUFx16f, 25.3 uA, the
root buffer of a gated clock beside u_pyramid.u_clock_gate) beside LB2's
east edge. The buffer is nearly all of the load on its dead end. From
scripts/ir_spot.py (``make OUTLINE=compact ir-report``)::

    VSS at (165.186, 82.620): 5.079 mV at clkbuf_2_1__f_clk_core
    rail: 164.160 to 201.960 um, 7 stacks M2 to M5 on it
      west: none, the rail ends 1.026 um away
      east: stack at 168.714 um (3.528 um away) carries 34.68 uA
    at the nearest stack foot (168.723 um): 1.246 mV, so the rail itself takes 3.833 mV

    VDD at (69.066, 80.730): 3.016 mV at clkbuf_0__015188_
    rail: 68.364 to 90.396 um, 4 stacks M2 to M5 on it
      west: none, the rail ends 0.702 um away
      east: stack at 71.622 um (2.556 um away) carries 23.21 uA
    at the nearest stack foot (71.631 um): 1.166 mV, so the rail itself takes 1.850 mV

Note that the nearest feed does not help. The base's worst VDD terminal is
0.19 um from an M7 pin, but the pin's current reaches it along 4.2 um of M6
to the first M5 strap east of the halo, and then 3.7 um back west along the
rail.

Why the plan's figure was wrong
-------------------------------

The plan scaled the base's worst drop by the logic's mean current density,
27,704 / 18,380 = 1.51. The reports show that:

- the total current is the same (47.8 and 48.0 mA), and the macros draw
  19.17 mW of it (57%) in both, through their own unchanged grids.
- the bulk of the grid follows the density, but by less than 1.51 because
  of the macros' share. The median terminal drop rose 1.33 times (0.371 to
  0.495 mV on VDD, 0.337 to 0.449 mV on VSS).
- the worst place does not follow it. The logic density around it doubled
  (0.97 to 1.96 uA/um2 in a 10.752 x 10.8 um window) while its drop fell.
  The 99.9th percentile fell too (2.21 to 1.89 mV on VDD).

The worst drop is the current of one buffer times the rail between it and
its only stack, plus the stack and the rest of the grid::

    drop = 0.7 mV + I x (27.9 ohm/um x d + 20.2 ohm)

The M1 and M2 rails in parallel give 27.9 ohm/um (18 nm at 1.268 and
0.832 ohm/sq), and the stack's cuts give 20.2 ohm (V2 three cuts, V3 and V4
two each). The 0.7 mV is the drop at the four stack feet less the stacks' own
(0.55 to 0.76 mV). The compact buffer's 25.3 uA at 2.6 um gives 3.0 mV and
the base buffer's 35.7 uA at 3.5 to 3.7 um gives 4.9 to 5.1 mV. Applied by
scripts/ir_hot.py to the 12 largest standard-cell loads of each rail, with a
two-sided rail splitting the current between its stacks, the formula ranks
the measured worst place first on all four rails.

Both clock trees have about as many strong buffers (37 and 36 cells over 30 uA,
up to 36.6 and 39.7 uA). The compact outline's drop fell because fewer of
them landed on dead ends. Of its loads over 20 uA, two stand on a dead end,
the stronger (clkbuf_leaf_45_clk_core, 37.2 uA) 1.0 um from its stack. In
the base, four stand 2.8 to 4.9 um from theirs. A dead end is at most one
M5 pitch (5.4 um) long, so the bound on either outline is
0.7 mV + 40 uA x (5.4 x 27.9 + 20.2) ohm = 7.5 mV (1.1%), against the 21 mV
limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Compact
   * - Worst drop, VDD
     - 4.33 mV (0.62%) at (165.02, 82.89)
     - 3.02 mV (0.43%) at (69.07, 80.73)
   * - Worst drop, VSS
     - 5.08 mV (0.73%) at (165.19, 82.62)
     - 3.02 mV (0.43%) at (69.07, 81.00)
   * - Cell at the worst place, its current
     - clkbuf_2_1__f_clk_core (BUFx12f), 35.7 uA, with _054821_ beside it
       at the same VDD voltage
     - clkbuf_0__015188_ (BUFx16f), 25.3 uA
   * - Dead end of the rail, halo to stack
     - RW1, east edge, 4.8 um (VDD) and 4.6 um (VSS)
     - LB2, east edge, 3.3 um (VDD) and 3.0 um (VSS)
   * - Nearest M7 pin, VDD and VSS
     - 0.19 and 1.70 um
     - 1.00 and 2.35 um
   * - Buffer to its stack along the rail, VDD and VSS
     - 3.74 and 3.53 um
     - 2.56 and 2.34 um
   * - Drop in the rail, VDD and VSS
     - 2.89 and 3.83 mV
     - 1.85 and 1.87 mV
   * - Drop at the stack foot, VDD and VSS
     - 1.44 and 1.25 mV
     - 1.17 and 1.15 mV
   * - Total power and current
     - 33.44 mW, 47.8 mA
     - 33.58 mW, 48.0 mA
   * - Macros' share
     - 19.17 mW (57%)
     - 19.17 mW (57%)
   * - Logic current over the free area
     - 20.39 mA, 27,704 um2, 0.74 uA/um2
     - 20.58 mA, 18,380 um2, 1.12 uA/um2
   * - Logic density around the worst place (10.752 x 10.8 um)
     - 0.97 uA/um2
     - 1.96 uA/um2
   * - Median terminal drop, VDD and VSS
     - 0.371 and 0.337 mV
     - 0.495 and 0.449 mV
   * - M7 pins per net, pitch
     - 23, 10.752 um
     - 20, 10.752 um
   * - Formula, VDD and VSS
     - 5.15 and 4.93 mV
     - 3.02 and 2.87 mV

The layout is unchanged, since the worst rail of either outline keeps at
least 15.9 mV to the 21 mV limit. The plan's power grid paragraph for the compact
outline and R60 now give the derivation above.

Not checked:

- No node voltage above M1 is in the reports, so the split above the stack
  foot (stack, M5, M6 and the vias) rests on the layer table of the analysis
  and the DEF's cut counts, not on a measurement.
- The formula is within 0.15 mV on three rails and 0.8 mV high on the base's
  VDD rail, where the rail reads 2.9 mV against 3.7 mV from the formula.
- The drop is static, with 1.5 mW assumed for each SRAM on typical views, so
  it is an estimate. Dynamic drop was not analysed, and the analysis' EM
  figures were not read.
