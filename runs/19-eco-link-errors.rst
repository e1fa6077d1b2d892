19 Release 1.2 revision 2: the LINK_ERRORS ECO
===============================================

Run 19 is the whole sign-off with ``--record`` of revision 2, the metal-only
ECO that adds LINK_ERRORS at 0x054 and reads ID version 2, on the routed
base of run 18. make applied ``eco/rtl.patch`` and ``eco/bench.patch`` to a
copy of the sources, synthesized the copy as the reference, and ran
``flow/eco_link_errors.tcl`` on the base's ``6_final.odb`` (commit 1c978bd
for the ECO stage, 7cdbf66 for the bench). The ECO stage takes 25 s on 10
threads, and ``make eco-layout`` with its views about 2 minutes. The
sign-off ran on 10 cores in 37 minutes::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  frozen       3 of 3 items passed, 107 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  clocks       16 of 16 items passed, 831 s
    PASS  bench        17 of 17 items passed, 1721 s
    PASS  mutants      2 of 2 items passed, 2065 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=49791 ... cell_area_um2=10189 wire_length_um=4.4548e+05 power_mw=31.81 period_ns=1 setup_slack_ns=0.040626 hold_slack_ns=0.010602 ... logic_power_mw=12.647
    SIGNOFF PASS bayonne_me_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found 0 changes to the base layers, pins and outline, and
the goals read 0 cells added, removed, moved and resized, with 134 nets
rerouted. Equivalence proved the 14,016 registers of the ECO's netlist,
the 8 count flops among them, equal to the patched RTL's synthesis.
``runs/signoff-19.txt`` holds every verdict line.

The ECO
-------

The ECO's report (build/bayonne_me_eco1/reports/5_eco1.rpt)::

    ECO link errors: spare_39_flop_1 clock slew 66.4 ps, base hclk registers at most 52.7 ps
    ECO link errors: clock buffer spare_39_buf4_0 in front of spare_39_flop_1/CLK
    ECO link errors: worst setup slack at SS into the patched registers 1168.2 ps
    ECO link errors: worst hold slack at FF into the patched registers 70.5 ps
    ECO link errors: worst setup slack at SS in the block 32.2 ps
    ECO link errors: worst hold slack at FF in the block 7.2 ps
    ECO link errors: worst slew on a rerouted signal net 198.2 ps
    ECO link errors: 88 spares used from 12 groups, 0 hold buffers, 4 clock buffers, 132 nets rerouted, 8 flops outside the scan chains

The patch is 76 gates and 8 flops. Four count flops hung on far hclk leaves
slewed 66 ps at SS, over the 52.7 ps of the base's worst hclk register, and
the first sign-off of trial e2 read 61.9 ps at TT against the 60 ps limit.
Each now takes its own spare BUFx4 fed from its leaf's parent net (trial e5
in the plan), which keeps hclk skew at 31.0 ps at SS. The new nets hold
2,021 um of wire. The script counts 132 rerouted nets and the sign-off 134.

The 8 count flops, spare_37_flop_0, spare_37_flop_1, spare_38_flop_0,
spare_38_flop_1, spare_39_flop_1, spare_40_flop_1, spare_42_flop_1 and
spare_44_flop_1, are in no scan chain. The scan shift simulation on the
ECO's netlist passed every chain::

    scan_shift.log: SCAN PASS (exit 0, 1.5 s)
    chain 1: 606 flops listed, 606 shifts from scan_in to scan_out, true, 1684 of 1684 bits match

Worst paths through the new register
------------------------------------

The least setup slack into the count flops is 1,554.6 ps at SS, from the
test_mode port through the clear, and into the read data registers 1,168.2
ps, from u_ahb_regs.word[4] through the address decoder to hrdata[8]. The
least hold slack is from a count flop to the read data, at FF::

    Startpoint: spare_37_flop_0 (rising edge-triggered flip-flop clocked by hclk)
    Endpoint: u_ahb_regs.hrdata[0]$_DFFE_PP_
      21.7   90.8 ^ clkbuf_leaf_13_hclk/Y (BUFx12f_ASAP7_75t_L)
       4.8   95.6 ^ spare_37_flop_0/CLK (SDFHx1_ASAP7_75t_R)
      56.7  152.3 ^ spare_37_flop_0/QN (SDFHx1_ASAP7_75t_R)
      18.0  170.3 v spare_37_oai21_0/Y (OAI21x1_ASAP7_75t_R)
            100.9   data required time
             70.5   slack (MET)

Before and after
----------------

Sources as in run 18. Power by group sums the sign-off's power of each
instance, as in run 18.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 16)
     - Release 1.2 base (run 18)
     - Release 1.2 revision 2 (run 19)
   * - Synthesized cells
     - 49,522
     - 49,522
     - 49,791 (patched RTL, the reference)
   * - Placed cells, taps and macros aside
     - 52,818
     - 54,015 (1,197 spares)
     - 54,015
   * - Final cells
     - 61,518
     - 61,789
     - 61,789
   * - Spare cells placed, used
     - none
     - 1,197, 0
     - 1,197, 88 from 12 groups
   * - Cell area (um2, sign-off)
     - 10,134
     - 10,189
     - 10,189
   * - Utilization, macros out and in (%)
     - 37.3, 56.1
     - 37.5, 56.2
     - 37.5, 56.2
   * - Setup, hold, worst of modes and corners (ps)
     - +38.4, +11.2
     - +40.5, +9.2
     - +40.6, +10.6
   * - clk_core insertion and skew, SS / FF (ps)
     - 331 / 196, 53 / 33
     - 336 / 196, 53 / 33
     - 336 / 196, 53 / 33
   * - hclk insertion and skew, SS / FF (ps)
     - 190 / 112, 19 / 12
     - 192 / 118, 26 / 20
     - 198 / 120, 31 / 22
   * - Power, logic power (mW)
     - 31.26, 12.09
     - 31.81, 12.65
     - 31.81, 12.65
   * - Clock, sequential, combinational power (mW)
     - 4.90, 5.39, 1.81
     - 5.33, 5.54, 1.78
     - 5.33, 5.53, 1.79
   * - IR drop, worst rail
     - 0.50% (3.5 mV)
     - 0.59% (4.1 mV)
     - 0.59% (4.1 mV)
   * - DRC faults, LVS
     - 0, clean
     - 0, clean
     - 0, clean
   * - Nets rerouted
     - 
     - 
     - 134
   * - Base cells added, removed, moved, resized
     - 
     - 
     - 0, 0, 0, 0
   * - Wire length (um)
     - 444,136
     - 443,212
     - 445,480

What failed or stays unchecked
------------------------------

- The first ECO (trial e2) failed the sign-off's clock slew at TT (61.9 ps
  on spare_38_flop_0/CLK, 3 pins over), which the spare clock buffers mend.
- The 8 count flops are outside the scan chains, so scan reaches none of
  their faults.
- The revision 2 test runs inside the registers bench run, since the design
  description allows 12 runs. Each reset's window is probed at one point on
  each side of its bounds, not between them.
- A mutants run on the patched RTL with the same draw, before run 19, put
  three mutants in ahb_regs and none in the new counter, and all three were
  caught. Mutants 1 and 104 survive as in run 15. Four mutants of the
  counter made by hand in scratch copies (no hold at 255, a hold at 254, no
  hclk reset, FRAME_DONE counted) were each caught by the bench.
