20 Release 1.2 release run
==========================

Run 20 is the release run of release 1.2. A clean checkout of commit
f3c91ef, next to the locked limits and with its build folder linked to an
empty folder, ran ``make signoff SIGNOFF_ARGS=--release THREADS=10``. make
built the base from synthesis, its views, the patched copy and its
synthesis, the ECO on the base's routed database with revision 2's views,
and ``make eco-mend-test``, and then ran the whole sign-off of the base and
of revision 2 with the release bars, which leave nothing open and compare
the figures with ``runs/signoff.csv``.

Base::

    PASS  slack        45 of 45 items passed, 148 s
    PASS  clocks       16 of 16 items passed, 964 s
    PASS  drc          3 of 3 items passed, 1155 s
    PASS  mutants      2 of 2 items passed, 1358 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=49522 power_mw=31.807 setup_slack_ns=0.040518 hold_slack_ns=0.009162 logic_power_mw=12.645 ...
    SIGNOFF PASS bayonne_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision 2::

    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  frozen       3 of 3 items passed, 111 s
    PASS  equiv        6 of 6 items passed, 350 s
    PASS  clocks       16 of 16 items passed, 1232 s
    PASS  mutants      2 of 2 items passed, 2004 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=49791 power_mw=31.81 setup_slack_ns=0.040626 hold_slack_ns=0.010602 logic_power_mw=12.647 ...
    SIGNOFF PASS bayonne_me_eco1: 31 passed; not applicable: antenna, levels, faults

Both layouts came out as those of runs 18 and 19: the record checks found
every figure equal to the recorded one, and the rebuilt check found the
committed views of revision 2 equal to the ones built in the clean
checkout. The whole make call took 63 minutes on 10 threads, of which the
two sign-offs took 23 and 36 minutes. CI (``.ci/run`` with an empty HOME)
ran from a clean checkout of the same commit beside it and passed in 6 min
57 s.

``runs/signoff-20-base.txt`` and ``runs/signoff-20-eco1.txt`` hold every
verdict line. The figures are those of runs 18 and 19, whose records give
the before-and-after tables.

What stays open or unchecked
----------------------------

- The 8 LINK_ERRORS count flops are outside the scan chains.
- power_mw meets its goal only through the SRAM models' charge for idle
  clock edges, so power and IR drop are estimates.
- Mutants 104 and 1 survive, as in release 1.1.
- The SRAM views are typical only, so SRAM slacks are estimates.
