Runs
====

WNS and TNS are clk_core's setup at SS in the func mode, on placed wires with
ideal clocks, 5% OCV and the setup uncertainty. Hold is at SS before the
tree. Overflow and DRC need a routed layout, which no run has reached yet.
Area is the design area after placement repair, macros included. SRAM paths
rest on typical-only views, so their slack is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - stand-in units, real top level
     - placed timing
     - +9.9
     - 0
     - +18.3
     - not routed
     - not routed
     - 20,489
   * - 02
     - RTL, SAD_COLUMNS = 2
     - placed timing
     - -1.0
     - -1.0
     - +20.2
     - not routed
     - not routed
     - 23,145
   * - 02
     - RTL, SAD_COLUMNS = 1, scratch copy of the package
     - placed timing
     - +6.6
     - 0
     - +20.2
     - not routed
     - not routed
     - 21,953
   * - 03
     - RTL, SAD_COLUMNS = 2
     - placed netlist proved equal to the RTL
     - -1.5
     - -1.5
     - +20.2
     - not routed
     - not routed
     - 23,100
   * - 04
     - RTL, SAD_COLUMNS = 2
     - floorplan with M7 straps, placed timing
     - +18.5
     - 0
     - +20.1
     - not routed
     - not routed
     - 23,072
   * - 05
     - RTL, SAD_COLUMNS = 2
     - placed timing, equivalence, early sign-off, placed-layout checks
     - +13.6
     - 0
     - +20.2
     - not routed
     - not routed
     - 23,071

Stage times of run 05 on 6 threads, 65,000 cells at synthesis and 69,431
placed: synthesis 19 s, floorplan 5 s, placement with scan stitching and
repair 33 s, placed timing 5 s, floorplan check 8 s, equivalence 34 s, the
early sign-off run 6 min.
   * - 06
     - RTL, SAD_COLUMNS = 1
     - bench only: 9 of 12 runs fail
     - 
     - 
     - 
     - not routed
     - not routed
     - 
