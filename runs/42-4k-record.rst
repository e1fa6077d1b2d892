42 Release 3.0: the 4K level signed off with --record
=====================================================

Run 42 takes run 41's 4K layout (commit a0e2719) with the bench of that
afternoon and runs the whole sign-off of ``bayonne_me_4k`` with
``--record`` on 10 threads, beside other simulations. It ends in SIGNOFF
PASS after 43 min 27 s and writes the level's 17 figures into
``runs/signoff.csv``::

    SIGNOFF PASS bayonne_me_4k: 29 passed; not applicable: frozen, antenna, levels, faults, record

Nothing failed on the way. The bench used here was later extended (the
registers run's WIDTH values, the model's padding bytes); the release run
(run 43) judges the final bench.

Results
-------

Power at TT on the workload, from the sign-off and ``make OUTLINE=4k
power-breakdown`` on the same activity, beside the compact outline of
run 37:

=======================  =============  =============
Figure (mW)              Compact, 2.3   4K, 3.0
                         (run 37)       (run 42)
=======================  =============  =============
logic_power_mw           11.936         12.005
clock group              5.570          5.686
sequential group         4.414          4.430
combinational group      1.952          1.881
leakage, logic only      0.084          0.086
power_mw                 31.11          31.51
=======================  =============  =============

=================  =============  =============
Unit (mW)          Compact, 2.3   4K, 3.0
=================  =============  =============
u_matcher_ctrl     4.653          4.658
tree above gates   2.740          2.752
u_trajectory       1.391          1.600
u_pyramid          1.524          1.385
u_axi_master       0.651          0.649
u_link_fifo        0.254          0.257
u_result_arb       0.059          0.061
u_cfg_handshake    0.019          0.019
=================  =============  =============

The pyramid loses 0.14 mW with the smaller line buffer ports, and the
trajectory unit gains 0.21 mW, which we have not traced to a cause; its
RTL is unchanged. The 1,096 clk_core registers that take every edge draw
1.53 mW of clock pin power, as on the compact outline. The macros' share
(19.50 mW) is the 1.5 mW that the limits assume for each of the 11 macros
plus the models' own, so the 4K line buffers' doubled access count (plan,
"Line buffers") shows in no figure here.

Clocks, cells and timing (``make OUTLINE=4k measure`` and the sign-off):

===============================  ================  ================
Figure                           Compact (run 37)  4K (run 42)
===============================  ================  ================
die                              30,949 um2        27,998 um2
utilisation at sign-off          74.3%             73.9%
clk_core insertion, skew SS      321.8, 48.4 ps    322.9, 40.9 ps
clk_core insertion, skew FF      185.2, 36.4 ps    188.1, 29.4 ps
hclk insertion, skew SS          205.3, 21.8 ps    166.9, 14.7 ps
fwd_clk insertion SS / FF        163.7 / 82.5 ps   155.2 / 88.7 ps
lane clock spread SS, worst      1.23 ps           0.66 ps
SLVT share                       8.64%             8.67%
cells, synthesis / final         50,632 / 64,383   49,743 / 62,907
setup, sign-off worst            +23.6 ps          +28.8 ps
hold, sign-off worst             +7.4 ps           +8.3 ps
static drop, worst rail          0.39% (2.71 mV)   0.72% (5.04 mV, VSS)
SRAM pin groups at SS            33 of 33, worst   33 of 33, worst
                                 +87.8 ps          +85.7 ps
===============================  ================  ================

Setup and hold by mode and corner (ps):

=====  ======  =======  ======
Mode   Corner  Setup    Hold
=====  ======  =======  ======
func   SS      +28.8    +23.1
func   TT      +127.8   +12.4
func   FF      +179.1   +8.3
shift  SS      +5,006   +23.1
shift  TT      +5,229   +12.4
shift  FF      +5,352   +8.3
=====  ======  =======  ======

The worst paths are run 41's: setup at SS from axi_wready to the write
buffer's out pointer, and hold at FF on the scan path from
u_axi_master.wdata[12] to wdata[35]/SI.

The static drop is worst on VSS at clkbuf_leaf_41_clk_core (99.41,
63.18 um), a BUFx12f whose rail ends 0.59 um to its west and reaches its
only via stack 4.6 um east (``make OUTLINE=4k ir-report``)::

    VSS: 119775 terminals, mean 0.477 mV, median 0.427 mV, 99% 1.205 mV, 99.9% 1.768 mV, worst 5.038 mV (0.72%)

That is the compact outline's case of run 35, a strong clock buffer at a
rail's dead end, and it stays under the plan's bound of 1.1%.

Mutants pass their bars on the 4K level (28 of 30, control 19 of 20), with
survivors 1, 17 and 102, whose reasons doc/verification.rst gives. Lines
and branches reach 98.2% and 97.2%. The rtl check passes, with 418 of
43,611 compare points resting on its random runs. DRC and LVS pass, with
26,327 stock markers in the 14 rules that stock blocks break too.
