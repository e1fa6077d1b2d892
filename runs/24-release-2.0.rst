24 Release 2.0 release run
==========================

Run 24 is the release run of release 2.0. A clean checkout of commit
d8f5b0f, next to the locked limits and with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--release THREADS=12``. make built the layout
from synthesis, its measurements, gate-level runs and views, and then ran
the whole sign-off with the release bars, which leave nothing open and
compare the figures with ``runs/signoff.csv`` (run 23). The whole make
call took 41 minutes on 12 threads::

    PASS  rebuilt      9 of 9 items passed, 3 s
    PASS  slack        45 of 45 items passed, 166 s
    PASS  clocks       16 of 16 items passed, 1450 s
    PASS  gatesim      24 of 24 items passed, 1967 s
    PASS  mutants      2 of 2 items passed, 2087 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=49972 ... power_mw=32.714 period_ns=0.909 setup_slack_ns=0.028878 hold_slack_ns=0.00958 ... logic_power_mw=13.542
    SIGNOFF PASS bayonne_me: 30 passed; not applicable: frozen, antenna, levels, faults

The rebuilt check found the committed views of run 23 equal to the ones
built in the clean checkout. ``runs/signoff-24.txt`` holds every verdict
line. The figures are those of run 23, whose record gives the
before-and-after table, the worst paths and what went unchecked.

CI (``.ci/run`` with an empty HOME) ran from a clean checkout of commit
d8f5b0f beside the start of this run and passed in 12 min 32 s, with the
lock check not applicable there because the locked limits are not next to
that checkout.
