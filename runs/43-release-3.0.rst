43 Release 3.0: three levels from a clean checkout
===================================================

Run 43 is the release run of release 3.0: a clean checkout of commit
93f3df0 next to the locked limits, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--release THREADS=12``. It built and signed off the
base, the compact and the 4K outline, one after the other, in 2 h 19 min 38 s,
while CI ran beside it at low priority for its first hour. Each sign-off
compared its figures with the record (run 37 for base and compact, run 42
for the 4K) and its committed views with the ones just built::

    SIGNOFF PASS bayonne_me: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bayonne_me_compact: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS bayonne_me_4k: 30 passed; not applicable: frozen, antenna, levels, faults

The base's sign-off took 47 min and the compact's 43 min 27 s, against 42
and 32 min in run 37 on an idle machine; the 4K's took 37 min 22 s, against 43 min 27 s in run 42.

Built files against the records, compared with ``cmp``:

===========  ==========================  ==========================
Level        Synthesized netlist         Final DEF
===========  ==========================  ==========================
base         equal to run 37's           equal to run 37's
compact      equal to run 37's           equal to run 37's
4K           equal to run 42's           equal to run 42's (run 41)
===========  ==========================  ==========================

Run 37 built the base on 10 threads and run 42's layout was built on 7, so
the flow's results do not depend on the thread count here. Base and compact
therefore keep release 2.3's layouts, views and figures byte for byte, and
only their bench and mutant figures could move with the bench of this
release: both keep 526 cycles a block and 16 cycles a prediction, and their
mutants pass (base and compact survivors 1, 17, 102 and 110; 4K 1, 17
and 102). The record check passed 19 of 19 figures on each level, within 2%
of the record, and the rebuilt check found the committed views of each
equal to the built ones.

The new bench checks ran in all three sign-offs, on the RTL and in the
gate-level runs on the synthesized and final netlists. Full verdict lines are
in ``runs/signoff-43.txt``.
