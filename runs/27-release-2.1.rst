27 Release 2.1 release run
==========================

Run 27 is the release run of release 2.1. A clean checkout of commit
7d14c34, next to the locked limits and with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--release THREADS=12``. make built the layout
from synthesis, its measurements, gate-level runs and views, and then ran
the whole sign-off with the release bars, which leave nothing open and
compare the figures with ``runs/signoff.csv`` (run 26). The whole make
call took 38 minutes on 12 threads, of which the sign-off took 35::

    PASS  rebuilt      9 of 9 items passed, 4 s
    PASS  slack        45 of 45 items passed, 164 s
    PASS  gatesim      24 of 24 items passed, 1797 s
    PASS  mutants      2 of 2 items passed, 1906 s
    PASS  rtl          7 of 7 items passed, 2095 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=51077 ... power_mw=33.438 period_ns=0.833 setup_slack_ns=0.028007 hold_slack_ns=0.007155 ... logic_power_mw=14.27
    SIGNOFF PASS bayonne_me: 30 passed; not applicable: frozen, antenna, levels, faults

The layout built in the clean checkout on 12 threads gave the same figures
as run 25 on 10 threads (no global route overflow, setup +23.2 ps and hold
+7.8 ps by the flow, 0 of 33 SRAM groups short, 615 of 615 pins kept), and
the rebuilt check found the committed views equal to the ones built.
``runs/signoff-27.txt`` holds every verdict line. The figures are those of
run 26, whose record gives the before-and-after table, the worst paths and
what went unchecked.

CI (``.ci/run`` with an empty HOME) ran from a clean checkout of commit
9419678, which differs from 7d14c34 only in the plan, after this run and
passed in 13 min 11 s, with the lock check not applicable there because
the locked limits are not next to that checkout.
