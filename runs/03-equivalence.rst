03 Equivalence of the placed netlist
====================================

The first proof of the placed, scan-stitched netlist against the RTL gave no
answer within 15 minutes, and named no failing point. Three causes were found
and fixed in turn (the checker's own lines are in ``tools/README.rst``).

- The synthesis stages that guide the search name the SRAMs, which only the
  Liberty views define, so the checker could read none of them. The SRAM
  declarations of the reference are now appended to each stage.
- The resets were not named, so the netlist could start in states that the RTL
  cannot reach. The job now names all four reset pins.
- The RTL leaves some values open (out-of-range reads in the matcher's feed and
  memory reads), and the netlist had to agree with every value of them. They
  now count as free.

A proof with registers paired one to one did not help, because the reference
numbers its registers: 24,240 found no partner.

.. list-table::
   :header-rows: 1

   * - Proof
     - Result
     - Time
   * - Placed netlist against the RTL, first job
     - no answer
     - 15 min
   * - Synthesized against placed netlist, registers paired
     - equal
     - under 1 min
   * - Synthesized netlist against the RTL, open values free
     - equal
     - under 2 min
   * - Placed netlist against the RTL, all three fixes (``make equiv``)
     - equal
     - 1 min 32 s with the rebuild

The proof holds scan_en at 0 and compares the SRAMs at their pins (11 of
them). Glitches on clocks and resets are not looked at, as three clocks need.
