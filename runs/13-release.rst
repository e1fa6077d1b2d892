13 Release 1.0
==============

A clean checkout of commit 0ad85b9, next to the locked limits, with its build
folder linked to an empty folder, ran ``make signoff SIGNOFF_ARGS=--release``
on 6 threads. The layout stages found the layout of run 12 (the same
committed inputs, so every stage's stamp matched) and rebuilt the hand-off
views, the measurements, the per-lane report and the gate-level runs; the
sign-off then judged every check with the release bars, which leave nothing
open and compare the figures with ``runs/signoff.csv``::

    PASS  rebuilt      9 of 9 items passed, 6 s
    PASS  slack        45 of 45 items passed, 900 s
    PASS  mutants      2 of 2 items passed, 4534 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=60227 die_area_um2=40383 ... power_mw=67.851 period_ns=1 setup_slack_ns=0.037855 hold_slack_ns=0.008396 ...
    SIGNOFF PASS bayonne_me: 30 passed; not applicable: frozen, antenna, levels, faults

``runs/signoff-13.txt`` holds every verdict line. The run took 76 minutes,
beside other jobs on the machine.

Per-lane report
---------------

``make lanes`` wrote ``views/bayonne_me_lanes.rpt`` from the release
layout's measurements at SS and FF::

    LANES SS lane0 flops 11 clock_spread 0.644 pin_to_d_spread 3.988 pass
    LANES SS lane1 flops 11 clock_spread 0.635 pin_to_d_spread 3.986 pass
    LANES FF lane0 flops 11 clock_spread 0.672 pin_to_d_spread 0.686 pass
    LANES FF lane1 flops 11 clock_spread 0.663 pin_to_d_spread 0.685 pass
    LANE REPORT PASS: views/bayonne_me_lanes.rpt

The limits are 15 ps of clock spread and 25 ps of pin-to-D spread.

Hand-off views
--------------

``make views`` on the release layout::

    VIEWS func SS hand-off SDC: worst slacks, 617 port slacks and the worst endpoints agree
    VIEWS shift SS hand-off SDC: worst slacks, 617 port slacks and the worst endpoints agree
    VIEWS func clock-to-output: 740 arcs, FF at most 56% of SS (limit 70%), at axi_awqos[0]: FF 201.1 ps, SS 358.1 ps
    VIEWS abstract: 617 pins, 1280 reserved M7 tracks free, 1279 M7 obstructions

The committed LEF, six timing models and two SDCs equal the built ones (the
rebuilt check above).

Other figures
-------------

- Static IR drop 0.75% (5.2 mV) on VDD and 0.81% (5.7 mV) on VSS, against 3%,
  at the typical corner with 1.5 mW for each SRAM assumed.
- Power 67.9 mW at the typical corner on the workload run.
- ``make measure`` (96 items), ``make gate-sims`` (eight chains of 407, 606
  and six of 2,161 or 2,162 flops, and the four-state reset run) and ``make
  check-scan-enable`` (13,983 scan flops) passed on this layout.

What stays open or unchecked
----------------------------

- Mutants 103 and 1 survive (run 10): the bars pass with 29 of 30 and 18 of
  20 caught, and 111 is proved equivalent by the project's own induction.
- SRAM timing, power and IR drop rest on typical-only views and assumed
  macro power.
- The DRC deck ran on 85 of the die's 425 windows, as the sign-off draws them.
- The gate-level and paths figures come from the flow's extraction; the
  slack figures above are the sign-off's.
