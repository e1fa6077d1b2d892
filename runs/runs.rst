Runs
====

WNS and TNS are clk_core's setup in the func mode at SS, with 5% OCV and the
setup uncertainty. Up to run 06 they are on placed wires with ideal clocks,
and hold is at SS before the tree. From run 08 on they come from the whole
sign-off on the routed layout (extracted parasitics, every mode and corner),
hold is the worst of all modes and corners, overflow is the global route's
and DRC counts the detailed router's faults left and the sign-off deck's.
Area is the design area after placement repair, macros included. From run
14 on it is the final cell area and the macros, by ``make measure`` for the
trials and by the sign-off for runs 16 and 17. SRAM paths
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
   * - 06
     - RTL, SAD_COLUMNS = 1
     - bench only: 9 of 12 runs fail
     - 
     - 
     - 
     - not routed
     - not routed
     - 
   * - 07
     - RTL, one-column search shortened
     - bench: 12 of 12 runs pass at N = 1, 2 and 3
     - 
     - 
     - 
     - not routed
     - not routed
     - 
   * - 08
     - RTL before run 07, SAD_COLUMNS = 2
     - routed, GDS, whole sign-off: slack fails in shift
     - +33.1
     - 0
     - -106.2 (shift, SS)
     - 0
     - 318 at first, then 0
     - 23,079
   * - 09
     - RTL of commit f4dc7d6, SAD_COLUMNS = 1
     - routed, GDS, whole sign-off
     - +27.9
     - 0
     - +2.5 (shift, FF)
     - 0
     - 0
     - 22,114
   * - 11
     - RTL of run 09, frozen outline, register files at the computed place
     - detailed route
     - +13.1 (flow, global route)
     - 
     - +9.1 (flow, FF, global route)
     - 0
     - 0
     - 22,080
   * - 12
     - RTL with the R23 fix, frozen outline, clean checkout
     - routed, GDS, whole sign-off: design fails on the bench count
     - +37.9
     - 0
     - +8.4
     - 0
     - 0
     - 22,130
   * - 13
     - release 1.0, the layout of run 12 from a clean checkout
     - whole sign-off with the release bars: SIGNOFF PASS
     - +37.9
     - 0
     - +8.4
     - 0
     - 0
     - 22,130
   * - 14 a1
     - release 1.1 trial: SRAM gates of the RTL's size, bank gates inferred
     - routed, GDS: make measure fails on clk_core insertion and skew
     - +43.8 (flow)
     - 
     - +11.5 (flow, FF)
     - not read
     - not read
     - not read
   * - 14 a2
     - a1 with the SRAM gates resized beside their macros
     - routed, GDS, sign-off slack and power checks
     - +23.0
     - 0
     - +7.1
     - not read
     - not read
     - not read
   * - 14 a3
     - a2 with gated AXI buffer entries and queue slots
     - routed, GDS, sign-off slack and power checks
     - +25.5
     - 0
     - +8.2
     - 0
     - 0
     - 22,041
   * - 14 a3b
     - a3 with the buffers behind small bank gates taken out
     - routed, GDS: make measure, not kept
     - +13.4 (flow)
     - 
     - +9.6 (flow, FF)
     - not read
     - not read
     - 21,862
   * - 14 a4
     - a3 with the AXI entries as registers and the W register ungated
     - routed, GDS: make paths finds one SRAM pin group short of 80 ps
     - +30.5 (flow)
     - 
     - +11.7 (flow, FF)
     - 0
     - 0
     - 22,138
   * - 14 a5
     - a4 with the SRAM margin kept in the routed repair
     - routed, GDS, every own measurement passes
     - +30.5 (flow)
     - 
     - +11.7 (flow, FF)
     - 0
     - 0
     - 22,142
   * - 16
     - release 1.1, the layout of trial a5, record run
     - whole sign-off: SIGNOFF PASS, figures recorded
     - +38.4
     - 0
     - +11.2
     - 0
     - 0
     - 21,932
   * - 17
     - release 1.1, the layout of run 16 from a clean checkout
     - whole sign-off with the release bars: SIGNOFF PASS
     - +38.4
     - 0
     - +11.2
     - 0
     - 0
     - 21,932
   * - 18
     - release 1.2 base, spare cells on free sites before the tree
     - whole sign-off: SIGNOFF PASS, figures recorded
     - +40.5
     - 0
     - +9.2
     - 0
     - 0
     - 21,987
   * - 19
     - release 1.2 revision 2, metal-only ECO on run 18's layout
     - whole sign-off with frozen base layers: SIGNOFF PASS, figures recorded
     - +40.6
     - 0
     - +10.6
     - 0
     - 0
     - 21,987
   * - 20
     - release 1.2, base and revision 2 from a clean checkout
     - whole sign-off of both with the release bars: SIGNOFF PASS at both
     - +40.5, +40.6
     - 0
     - +9.2, +10.6
     - 0
     - 0
     - 21,987
   * - 21
     - release 2.0, clk_core at 909 ps, RTL with revision 2, flow of release 1.2
     - routed, flow's own figures: clk_core insertion 365.7 ps and skew 81.6 ps over their limits
     - +21.6
     - 0
     - +9.9
     - not read
     - not read
     - not read
   * - 22
     - run 21 with one feed net for each SRAM clock gate
     - routed; sign-off slack, clocks, electrical, sdc alone pass; 486 pins moved
     - +55.2
     - 0
     - +10.7
     - not read
     - not read
     - not read
   * - 23
     - release 2.0 at 909 ps with the result port fixes, sign-off --record
     - whole sign-off: SIGNOFF PASS, figures recorded
     - +28.9
     - 0
     - +9.6
     - 24 tracks
     - 0
     - 22,123
   * - 24
     - release 2.0 from a clean checkout of d8f5b0f
     - whole sign-off with the release bars: SIGNOFF PASS
     - +28.9
     - 0
     - +9.6
     - 24 tracks
     - 0
     - 22,123
   * - 25
     - release 2.1 at 833 ps, readers beside the line buffers, SRAM nets out
       of the shift ECO
     - routed, flow extraction (``make layout``)
     - +23.2
     - 0
     - +7.8
     - 0
     - 0
     - not read
   * - 26
     - release 2.1 at 833 ps, sign-off --record
     - whole sign-off: SIGNOFF PASS, figures recorded
     - +28.0
     - 0
     - +7.2
     - 0
     - 0
     - 22,327
   * - 27
     - release 2.1 from a clean checkout of 7d14c34
     - whole sign-off with the release bars: SIGNOFF PASS
     - +28.0
     - 0
     - +7.2
     - 0
     - 0
     - 22,327
   * - 28
     - release 2.2 compact, line buffers south, RW0 in MX beside LB2
     - global route, stopped by the overflow check
     - -12.8 (placed)
     - -12.8
     - +6.6 (global route)
     - 46 / 11 tracks; 36 / 4 at density 0.75
     - not routed
     - not read
   * - 29
     - release 2.2 compact, one north row of tall macros, seven steps
     - global route
     - +9.3 (global route)
     - 0
     - +7.2
     - 0 / 0 (last step)
     - not routed
     - not read
   * - 30
     - release 2.2 compact, the layout of run 29
     - routed, flow extraction (``make layout``)
     - +12.8
     - 0
     - +5.8
     - 0
     - 0
     - not read
   * - 31
     - base of the outline settings (a788ba6) against release 2.1
     - GDS, final DEF equal to release 2.1's
     - +23.2 (flow)
     - 0
     - +7.8 (flow)
     - 0
     - 0
     - 22,327
   * - 32
     - release 2.2 compact, sign-off --record
     - whole sign-off: rtl failed, figures recorded; rtl alone passed after
       [[retimed]]
     - +21.1
     - 0
     - +6.5
     - 0
     - 0
     - 22,250
   * - 33
     - releases 2.2 (compact) and 2.1 (base) from a clean checkout of 04a18c0
     - whole sign-off of both with the release bars: SIGNOFF PASS on both
     - +21.1 (base +28.0)
     - 0
     - +6.5 (base +7.2)
     - 0
     - 0
     - 22,250 (base 22,327)
   * - 34
     - release 2.2's power broken down by group, unit and clock level
     - analysis of runs 26 and 32 (``make power-breakdown``)
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - 35
     - release 2.2 compact, static drop read against the base
     - analysis of the sign-off's grid reports (``make ir-report``)
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - not read
   * - 36
     - release 2.3 register gates, both outlines
     - routed, flow extraction, sign-off power alone
     - +17.2 (flow; compact +15.9)
     - 0
     - +9.1 (flow; compact +6.7)
     - 0
     - 0
     - not read
   * - 37
     - release 2.3 both outlines, sign-off --record
     - whole sign-off: SIGNOFF PASS on both after the spine, name and ECO
       fixes
     - +17.7 (compact +23.6)
     - 0
     - +11.6 (compact +7.4)
     - 0
     - 0
     - 22,236 (compact 22,259)
   * - 38
     - release 2.3, both outlines from a clean checkout of 985b1bb
     - whole sign-off of both with the release bars: SIGNOFF PASS on both
     - +17.7 (compact +23.6)
     - 0
     - +11.6 (compact +7.4)
     - 0
     - 0
     - 22,236 (compact 22,259)
   * - 39
     - release 3.0 4K, current blocks under RW0 and RW1, 0.54 um strip
     - global route, stopped by the overflow check
     - +11.1 (global route)
     - 0
     - +6.1 (global route)
     - 12 / 7 tracks
     - not routed
     - not read
   * - 40
     - release 3.0 4K, CB0 under RW2, CB1 in the SAD region, rings under LB1
     - routed, GDS, views; sign-off slack, electrical, placement, macros and
       clocks pass
     - +14.0
     - 0
     - +7.7
     - 1 / 0 tracks
     - 0 (router)
     - 20,213
   * - 41
     - release 3.0 4K, die at 1.5:1 (498 rows, 3,755 sites), AXI4 pins
       20.35 um west
     - routed, GDS, views; sign-off slack, electrical, placement, macros and
       clocks pass
     - +28.8
     - 0
     - +8.3
     - 0 / 0 tracks
     - 0 (router)
     - 20,157
   * - 42
     - release 3.0 4K, run 41's layout, whole sign-off with ``--record``
     - SIGNOFF PASS (29 checks)
     - +28.8
     - 0
     - +8.3
     - 0 / 0 tracks
     - 0
     - 20,000
   * - 43
     - release 3.0, base, compact and 4K from a clean checkout, ``--release``
     - SIGNOFF PASS on all three (30 checks each)
     - +17.7 (compact +23.6, 4K +28.8)
     - 0
     - +11.6 (compact +7.4, 4K +8.3)
     - 0
     - 0
     - 20,000 (4K)
   * - 44
     - release 3.1, repaired RTL on base, compact and 4K; SRAM gate feeds by
       arrival and distance
     - routed, GDS, views; measurements pass after the feed change (base
       clk_core insertion 353.4 -> 344.8 ps)
     - +18.3 (compact +12.4, 4K +16.9), flow's own timing
     - 0
     - +9.8 (compact +8.7, 4K +8.0)
     - 0 / 0 tracks
     - 0 (router)
     - 22,310 (base, sign-off's cell area of run 45)
   * - 45
     - release 3.1, run 44's layouts, whole sign-off with ``--record`` on
       base and 4K, layout checks alone on the compact
     - SIGNOFF PASS on base and 4K (29 checks each); compact SIGNOFF PARTIAL
     - +23.6 (4K +22.0, compact +15.5)
     - 0
     - +9.7 (4K +7.5, compact +7.2)
     - 0
     - 0
     - 22,310 (4K 20,018)
   * - 46
     - release 3.2, completed repairs on base, compact and 4K; clock slew aim
       75 ps at SS
     - routed, GDS, views; measurements pass after the slew aim change (base
       clk_core insertion 357.0 -> 328.5 ps)
     - +12.5 (compact +15.2, 4K +13.0), flow's own timing
     - 0
     - +8.7 (compact +6.7, 4K +8.0)
     - 0 / 0 tracks
     - 0 (router)
     - 22,618 (base: 10,820 of cells and 11,798 of macros by make measure)
   * - 47
     - release 3.2, run 46's layouts, whole sign-off with ``--record`` on
       base, compact and 4K
     - SIGNOFF PASS on all three (29 checks each)
     - +11.3 (compact +24.1, 4K +17.7)
     - 0
     - +8.6 (compact +6.7, 4K +6.8)
     - 0
     - 0
     - 22,177 (compact 22,205, 4K 19,999)
   * - 48
     - release 3.3, four RTL repairs and dropped table entries, on base,
       compact and 4K
     - routed, GDS, views; base and compact needed an overflow fix at RG1
       and the compact its lane nets kept from the ECO's repairs
     - +15.1 (compact +23.7, 4K +14.5), flow's own timing
     - 0
     - +8.9 (compact +7.8, 4K +7.8)
     - 0 / 0 tracks
     - 0 (router)
     - 22,716 (base: 10,918 of cells and 11,798 of macros by make measure)
   * - 49
     - release 3.3, run 48's layouts, whole sign-off with ``--record`` on
       base and 4K; partial runs on the compact
     - SIGNOFF PASS on base and 4K (29 checks each); the compact's 22
       physical and logic checks pass
     - +19.1 (compact +29.3, 4K +16.8)
     - 0
     - +8.8 (compact +7.4, 4K +7.3)
     - 0
     - 0
     - 22,716 (base)
   * - 50
     - release 3.4, table writes tagged with their frame's buffer, on base,
       compact and 4K
     - routed, GDS, views; the base needed an M6 reduction of 0.10 for an
       overflow at LB1's foot
     - +22.3 (compact +17.3, 4K +9.8), flow's own timing
     - 0
     - +9.1 (compact +5.9, 4K +7.7)
     - 0 / 0 tracks
     - 0 (router)
     - 22,724 (base: 10,926 of cells and 11,798 of macros by make measure)
   * - 51
     - release 3.4, run 50's layouts, whole sign-off with ``--record`` on
       base and 4K; partial runs on the compact
     - SIGNOFF PASS on base and 4K (29 checks each); the compact's 20
       physical and logic checks pass
     - +28.8 (compact +24.2, 4K +16.2)
     - 0
     - +8.7 (compact +6.1, 4K +7.0)
     - 0
     - 0
     - 22,724 (base)

Stage times of run 05 on 6 threads, 65,000 cells at synthesis and 69,431
placed: synthesis 19 s, floorplan 5 s, placement with scan stitching and
repair 33 s, placed timing 5 s, floorplan check 8 s, equivalence 34 s, the
early sign-off run 6 min.
