37 Release 2.3: both outlines signed off with --record
======================================================

Run 37 takes both outlines at commit 7234c08 (the register gates, the packed
SAD column arrays, the compact corner density, the fwd_clk spine delay and
the held SRAM buffer chains) from synthesis through ``make layout`` and
``make views-update``, and runs the whole sign-off with ``--record`` on each,
one after the other, on 10 and 12 threads. Both end in SIGNOFF PASS::

    base     SIGNOFF PASS bayonne_me: 29 passed; not applicable: frozen, antenna, levels, faults, record
    compact  SIGNOFF PASS bayonne_me_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record

The base run took 41 min 49 s, the compact run 32 min 4 s.

What failed on the way
----------------------

- With the packed arrays the compact layout's repaired global route
  overflowed M4 by one track at CB0's north-west corner. A 12 x 12 um
  partial blockage at 50% there, set for the compact outline only, cleared
  it (commit ffbb999).
- The first base run with ``--record`` failed only the clocks check::

      fail port_skew/func/SS/fwd_clk: 0.10157 ns (at most 0.0625), u_link_capture.lane1_q[0]$_DFF_P_/CLK at 0.03454, mean 0.1361; 22 of 23 port registers over

  The link FIFO's new gates moved fwd_clk's mean arrival from 87 to 136 ps
  at SS while the capture flops stayed on the spine at 35 ps. Four BUFx2
  ahead of the spine buffer now bring them to about 120 ps (db1e5f2). The
  run was stopped there. A layout with the FIFO gates taken out again
  overflowed global route by one track at RG1's west edge and was not used.
- The first compact run after the spine change reported an error in ir and
  failed parasitics, because the delay buffers and their nets shared names
  (``Cannot add cell `\fwd_clk_spine_delay_0' because a signal with the same
  name was already created``). The nets were renamed (d54c18f) and the run
  was stopped.
- The layouts with the spine delay took LB1's write data to +57.1 ps on the
  base and LB0's to +75.9 ps on the compact outline, under the SRAM pins'
  80 ps margin. The path had +91.2 ps after the functional ECO, and the
  shift ECO's hold repair put a buffer on a shared net of the buffer chain
  in front of the SRAM pin, for another branch. That ECO now holds those
  chains too (7234c08), and every group keeps its margin.

Results
-------

Power by group and by unit, at TT on the workload, from the sign-off and
``make power-breakdown`` on the same activity:

=======================  ===========  ===========  =============  =============
Figure (mW)              Base, 2.2    Base, 2.3    Compact, 2.2   Compact, 2.3
                         (run 26)     (run 37)     (run 32)       (run 37)
=======================  ===========  ===========  =============  =============
logic_power_mw           14.270       11.912       14.408         11.936
clock group              6.205        5.552        6.264          5.570
sequential group         6.193        4.412        6.203          4.414
combinational group      1.872        1.948        1.940          1.952
leakage, logic only      0.091        0.095        0.092          0.084
power_mw                 33.44        31.08        33.58          31.11
=======================  ===========  ===========  =============  =============

=================  ===========  ===========  ===========  ===========
Unit (mW)          Base, 2.2    Base, 2.3    Compact,     Compact,
                                             2.2          2.3
=================  ===========  ===========  ===========  ===========
u_matcher_ctrl     4.976        4.607        5.030        4.653
tree above gates   3.013        2.647        2.969        2.740
u_trajectory       2.352        1.526        2.222        1.391
u_pyramid          1.475        1.498        1.813        1.524
u_axi_master       0.884        0.642        0.878        0.651
u_link_fifo        0.517        0.261        0.510        0.254
u_result_arb       0.298        0.060        0.262        0.059
u_cfg_handshake    0.084        0.019        0.084        0.019
=================  ===========  ===========  ===========  ===========

The registers' clock pins fell from 6.17 to 3.97 mW on the base, and the
1,108 clk_core registers that still take every edge draw 1.54 mW of
internal power, against 2.30 mW for 1,651 in release 2.2.

Clocks, cells and timing (``make measure`` and the sign-off):

===============================  ================  ================
Figure                           Base              Compact
===============================  ================  ================
clk_core insertion, skew SS      334.1, 52.0 ps    321.8, 48.4 ps
clk_core insertion, skew FF      201.0, 39.1 ps    185.2, 36.4 ps
hclk insertion, skew SS          216.9, 25.3 ps    205.3, 21.8 ps
fwd_clk insertion SS / FF        156.7 / 91.6 ps   163.7 / 82.5 ps
lane clock spread SS, worst      0.64 ps           1.23 ps
SLVT share                       10.45%            8.64%
cells, synthesis / final         50,632 / 64,027   50,632 / 64,383
clock gates                      1,273             1,273
setup, sign-off worst            +17.7 ps          +23.6 ps
hold, sign-off worst             +11.6 ps          +7.4 ps
static drop                      0.51% (3.55 mV)   0.39% (2.71 mV)
SRAM pin groups at SS            33 of 33, worst   33 of 33, worst
                                 +85.5 ps          +87.8 ps
===============================  ================  ================

The worst paths at the sign-off (func mode):

- base setup at SS: u_matcher_ctrl.g_column[0].u_sad_column.stage_a[181]
  to stage_b[34], +17.7 ps
- base hold at FF: u_axi_master.wdata[92] to wdata[93]/SI, +11.6 ps
- compact setup at SS: u_trajectory.increment[0][4] to angle[0][25] (the
  integrator), +23.6 ps
- compact hold at FF: u_matcher_ctrl.u_matcher_fetch.beat_data[111] to
  u_matcher_feed.word[12]/SI, +7.4 ps

Mutants: the bars pass (all 28 of 30 caught, control 18 of 20). The
survivors are 1 (matcher_feed filling, timing only, as before), 102 (the
pyramid's pipeline_empty, the old 104), 17 and 110. Mutant 17 holds the
prediction table's slot counts loading on every edge. The slot is read only
while slot_valid, and every cycle that sets slot_valid loads it, so that
mutant changes no output and no test of the locked bench can catch it.
Mutant 110 lets row_clamped load in every planning state rather than in
PLAN_CHECK alone. It was not analysed further, and the bench is locked.

The rtl check passes on both outlines with no [[retimed]] entry. As in
release 2.2, 423 of 43,797 compare points rest on the random runs, among
them the SAD column's stage_b, which now pairs by name.

The release run is run 38.
