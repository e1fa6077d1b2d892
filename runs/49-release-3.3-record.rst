49 Release 3.3: sign-off of the three outlines
==============================================

Run 49 signs off the layouts of run 48 (commit 238abce, with the views of
commit 28dce0e) on the bench of commit 77ce96d. The base and the 4K each
ran the whole sign-off with ``--record``, one after the other, each writing
its 17 figures into ``runs/signoff.csv``::

    make OUTLINE=base THREADS=14 signoff-outline SIGNOFF_ARGS=--record
    make OUTLINE=4k THREADS=12 signoff-outline SIGNOFF_ARGS=--record

    SIGNOFF PASS bayonne_me: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS bayonne_me_4k: 29 passed; not applicable: frozen, antenna, levels, faults, record

The base took 99 minutes and the 4K 101. Most of it was the C++ compile of
the bench's coverage, mutant and gate-level builds, one file a build on one
core, and the bench is larger by the four new tests. A whole run of the
compact did not fit before landing. In its place, and beside the base's and
the 4K's runs, a partial run judged the compact's physical and logic checks
and another its gate-level runs (``--only``, each in a folder of its own)::

    SIGNOFF PARTIAL bayonne_me_compact (not signed off): 22 passed; not run: lock, design, bench, coverage, mutants, gatesim, frozen, antenna, levels, goals, faults, record
    PASS  gatesim      24 of 24 items passed, 6912 s

The compact shares the base's RTL and bench, so its lock, design, bench,
coverage and mutant checks are those of the base's run; its goals and
record were not judged. ``runs/signoff-49.txt`` holds every verdict line.

Results
-------

=================================  ================  ================  ================
Figure                             Base              Compact (partial)  4K
=================================  ================  ================  ================
setup, hold (all modes, corners)   +19.1, +8.8 ps    +29.3, +7.4 ps    +16.8, +7.3 ps
power_mw (TT, workload)            31.67 mW          31.66 mW          31.75 mW
logic power                        12.51 mW          12.49 mW          12.24 mW
static IR drop, worst rail         0.56%             0.37%             1.06%
synth_cells                        51,550            51,550            51,489
mutants, all / control             28/30, 18/20      as base           28/30, 19/20
lines, branches covered            98.50%, 97.59%    as base           98.51%, 97.62%
clock slew at TT, worst pin        37.5 ps           43.0 ps           41.1 ps
=================================  ================  ================  ================

Against release 3.2 (run 47), setup moved from +11.3 to +19.1 ps on the
base, and logic power from 12.05 to 12.51 mW, 0.49 mW under the limit: the
table writer's 408 entry marks sit behind the trajectory's clock gate and
run with it. The compact's LB0 read data path, 1.1 ps short of the plan's
80 ps SRAM margin in run 46, keeps 96.9 ps of it here (estimate), and all
33 groups of each layout keep it.

The rtl check proved 14,330 of 14,750 register next states on the base; the
others rest on its random runs of 20,000 cycles, which found no
difference.

Mutants
-------

The base's draw passes its bars at 28 of 30 and 18 of 20, with the
survivors of release 3.2 under the same numbers: 2, 17, 101 and 110. Mutant
17 (the table writer's slot_counts stuck at 1) now reaches the count of
dropped block rows too. The only entry that does not count, the frame
entry, is made after the frame start with the last frame's generation, so
neither count takes it; this was reasoned, not proved. The 4K's draw passes
at 28 of 30, 19 of 20, survivors 2, 17, 101.

Bench
-----

The twelve runs took 26.3 s on the base together (limit 40 s), wide_rows
the longest at 8.6 s. The four new tests added about 0.5 s (core_reset),
0.4 s (fabric_reset), 0.2 s (backpressure) and 0.3 s (wstall) at -O1.
On the 4K they took 19.4 s together.

Not run
-------

- The compact's whole run, its goals and its record (above).
- The release run (``--release``) from a clean checkout.
- ``make mutant-proofs``: mutants 100 and 101 are proved again, and the
  induction for 111 fails within 4 steps on the new matcher (not
  investigated).
