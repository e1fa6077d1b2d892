01 First pass through placement
===============================

The first runs took a stand-in for the units that were not written yet (the
real top level, package, wrappers and SRAM views, with stub units of the same
ports) from synthesis to placed timing, to shake out the flow itself. Three
faults stopped it.

- The kit's SDFH has two pins more than DFFHQN, and the database refused the
  master swap (``Failed(termSize) to swap``). The scan swap now makes each
  scan flop anew under the old name and moves D, CLK and QN over.
- Placing the north-edge macros let the placer move them 24 nm up onto the
  M4 track grid, out of the core (``macro u_matcher_ctrl.u_rw0.u_macro lies
  outside the core``). The macro script now snaps y to the 48 nm M4 pitch
  inside the core and places exactly there.
- The floorplan check lost 9,727 scan flops (``chain 1 forks or breaks after
  232 flops``): setup repair had put inverter pairs behind some flops, between
  QN and the next SI. The check now follows chains through buffers and
  inverters.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stand-in design
   * - Cells at synthesis
     - 47,931 (11,458 registers)
   * - Placed instances, taps included
     - 51,244
   * - clk_core WNS at SS, placed
     - +9.9 ps
   * - fwd_clk, hclk WNS
     - +247.4 ps, +811.3 ps
   * - Hold at SS, ideal clocks
     - +18.3 ps
   * - Design area
     - 20,489 um2 (56%)

The early sign-off run on this placed DEF passed lock, placement (taps),
constrained, exceptions and sdc in both modes (``SIGNOFF PARTIAL``, 4 min 26 s).
The checks that the flow adds were each seen to fail once: a constraint file
with a misspelt port stopped the flow (``get_ports res_readyy in the
constraints matches nothing``), and ``check_setup`` on the floorplan database,
whose scan inputs are not stitched yet, reported 11,447 unconstrained
endpoints, which the flow treats as an error.
