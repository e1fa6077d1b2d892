33 Releases 2.2 and 2.1: both outlines from a clean checkout
============================================================

Run 33 is the release run of both outlines: a clean checkout of commit
04a18c0 next to the locked limits, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release THREADS=12``. It built the base and signed it
off with ``signoff/bayonne_me.toml``, then built the compact outline and
signed it off with ``signoff/bayonne_me_compact.toml``, one after the other,
in 73 min 16 s. Each sign-off compared its figures with the recorded ones
(runs 26 and 32) and its committed views with the ones just built.

The base, with its limits and the common part (full lines in
``runs/signoff-33.txt``)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      9 of 9 items passed, 4 s
    PASS  slack        45 of 45 items passed, 196 s
    PASS  rtl          7 of 7 items passed, 1610 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bayonne_me: 30 passed; not applicable: frozen, antenna, levels, faults

The compact outline, with its own limits and the common part::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  slack        45 of 45 items passed, 166 s
    PASS  rtl          7 of 7 items passed, 2034 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bayonne_me_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The base's final DEF in this run is the one of release 2.1 (run 31):
``1d2dc2019fda8d6d...``, now at 12 threads.

Base and derivative
-------------------

Sign-off figures of this run; the starting utilization and SAD density are
the floorplan check's at placement, insertion, skew and the lanes the flow's
measurement on the extracted layout (runs 25 and 30).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 2.1
     - Compact, release 2.2
   * - Die
     - 245.592 x 164.430 um, 40,382.7 um2
     - 215.460 x 143.640 um, 30,948.7 um2
   * - Core
     - 243.432 x 162.270 um
     - 213.300 x 141.480 um
   * - Starting utilization, final utilization
     - 50.3%, 57.1%
     - 65.9%, 74.3%
   * - SAD region density at placement
     - 43.4%
     - 43.0%
   * - Global route overflow, first / repaired
     - 0 / 0 tracks
     - 0 / 0 tracks
   * - Cells: synthesized, placed (with 1,260 spares), final
     - 51,077, 55,929, 64,452
     - 51,077, 55,544, 64,669
   * - WNS func at SS, TT, FF (TNS 0 in every mode and corner)
     - +28.0, +135.8, +182.1 ps
     - +21.1, +139.5, +186.0 ps
   * - WNS shift at SS, TT, FF
     - +5,077, +5,268, +5,364 ps
     - +5,060, +5,246, +5,347 ps
   * - Hold func and shift at SS, TT, FF
     - +24.4, +14.8, +7.2 ps
     - +19.5, +10.4, +6.5 ps
   * - clk_core insertion, skew at SS / FF
     - 331 / 190 ps, 42 / 25 ps
     - 331 / 187 ps, 64 / 39 ps
   * - hclk insertion, skew at SS / FF
     - 201 / 119 ps, 29 / 20 ps
     - 188 / 111 ps, 20 / 14 ps
   * - fwd_clk insertion at SS / FF
     - 101 / 59 ps
     - 100 / 58 ps
   * - Lanes: fwd_clk spread, pin-to-D spread (worst, SS / FF)
     - 0.65 / 0.67 ps, 4.27 / 0.72 ps
     - 0.66 / 0.68 ps, 4.82 / 1.01 ps
   * - SLVT share
     - 9.0%
     - 9.6%
   * - Power: total, logic, macros
     - 33.44, 14.27, 19.17 mW
     - 33.58, 14.41, 19.17 mW
   * - Power: clock, sequential, combinational, leakage
     - 6.20, 6.19, 1.87, 1.51 mW
     - 6.26, 6.20, 1.94, 1.51 mW
   * - Static IR drop
     - 0.73% (5.1 mV)
     - 0.43% (3.0 mV)
   * - Wire length, vias
     - 440,444 um, 596,193
     - 415,783 um, 609,978
   * - DRC, router faults
     - 0, 0
     - 0, 0

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF in func, by the flow's
extraction (``make paths``; the sign-off's worst slacks are +28.0 and
+21.1 ps for setup, +7.2 and +6.5 ps for hold):

.. list-table::
   :header-rows: 1

   * - #
     - Base, setup at SS
     - Compact, setup at SS
     - Base, hold at FF
     - Compact, hold at FF
   * - 1
     - +23.2 inc_part1[0][21]
     - +12.8 inc_part1[0][23]
     - +7.8 u_matcher_fetch.beat_data[112] (SI)
     - +5.8 u_axi_master.wdata[116] (SI)
   * - 2
     - +24.0 inc_part2[0][21]
     - +12.9 inc_part1[0][24]
     - +8.1 u_axi_master.r_data_in[64] (SI)
     - +7.3 u_axi_master.wdata[35] (SI)
   * - 3
     - +24.8 inc_part2[0][22]
     - +14.3 inc_part1[0][22]
     - +8.5 u_axi_master.r_resp_in[0] (SI)
     - +7.5 u_axi_master.wdata[67] (SI)
   * - 4
     - +27.0 inc_part2[0][19]
     - +16.2 sad_column stage_b[3][10] (column 0)
     - +9.0 u_axi_master.wdata[93] (SI)
     - +9.3 u_axi_master.g_buffer[10].word[77] (SI)
   * - 5
     - +27.3 u_ois.read_index[6]
     - +16.4 inc_part1[0][21]
     - +9.1 u_axi_master.wdata[57] (SI)
     - +9.3 u_gyro.frac[8] (SI)

The inc_part registers are the trajectory unit's. Placed cells are counted
from each placed DEF without taps and macros, for both outlines alike; run
26's record gave the base 54,400 by an earlier count, where this one gives
54,669.

.. list-table::
   :header-rows: 1

   * - Class
     - Base
     - Compact
   * - Rotation integrator, add and saturate at SS
     - +41.6 ps
     - +58.8 ps
   * - Worst clock gate enable at SS; gated registers' hold at FF
     - +64.3 ps; +11.0 ps
     - +64.7 ps; +9.3 ps
   * - SRAM pin groups at SS (80 ps margin, estimates)
     - 33 of 33, worst +85.4 ps
     - 33 of 33, worst +87.2 ps
   * - Link, setup and hold at SS
     - +291.6, +263.5 ps
     - +290.8, +263.8 ps
   * - AXI4, setup at SS, hold at FF
     - +51.7, +19.4 ps
     - +42.5, +16.9 ps
   * - Results, setup at SS, hold at FF
     - +92.9, +33.4 ps
     - +89.5, +29.3 ps
   * - AHB-Lite, setup at SS, hold at FF
     - +771.2, +14.4 ps
     - +818.0, +13.0 ps
   * - Scan ports in shift, setup at SS, hold at FF
     - +5,364, +17.4 ps
     - +5,379, +19.1 ps

Failed or unchecked
-------------------

- The compact outline's rtl check rests on a [[retimed]] entry for one
  register of SAD column 0 (run 32); out_sad[13] of that column never
  changed in its random runs, here as in run 32.
- Nothing failed in this run.
- SRAM slacks and power rest on typical-only SRAM views and the assumed
  1.5 mW a macro, so they are estimates.
- MTBF of the synchronizers is not computed at 833 ps.
- The compact outline's starting utilization departs from the requirements'
  52% (R54). The drop came out lower than the plan's estimate, unexplained.
