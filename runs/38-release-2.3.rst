38 Release 2.3: both outlines from a clean checkout
===================================================

Run 38 is the release run of release 2.3: a clean checkout of commit 985b1bb
next to the locked limits, with an empty build folder, ran ``make signoff
SIGNOFF_ARGS=--release THREADS=12``. It built and signed off the base, then
the compact outline, one after the other, in 76 min 45 s, while CI ran
beside it at low priority. Each sign-off compared its figures with run 37's
record and its committed views with the ones just built.

The base::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      9 of 9 items passed, 5 s
    PASS  slack        45 of 45 items passed, 190 s
    PASS  rtl          7 of 7 items passed, 1720 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bayonne_me: 30 passed; not applicable: frozen, antenna, levels, faults

The compact outline::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      9 of 9 items passed, 5 s
    PASS  slack        45 of 45 items passed, 176 s
    PASS  rtl          7 of 7 items passed, 1648 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bayonne_me_compact: 30 passed; not applicable: frozen, antenna, levels, faults

The base's final DEF equals run 37's byte for byte (``25d86c95d0567b86...``).
Every figure lies within the record check's 2% of run 37's (logic power
11.912 and 11.936 mW), and no [[retimed]] entry is listed. Full lines are in
``runs/signoff-38.txt``.
