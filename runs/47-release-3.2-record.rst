47 Release 3.2: sign-off of the three outlines with --record
============================================================

Run 47 signs off the layouts of run 46 (commit 9e1ddae, with the views
of commit 0289260). Base, compact and 4K each ran the whole sign-off with
``--record``, one after the other, each writing its 17 figures into
``runs/signoff.csv``::

    make OUTLINE=base THREADS=12 signoff-outline SIGNOFF_ARGS=--record
    make OUTLINE=compact THREADS=14 signoff-outline SIGNOFF_ARGS=--record
    make OUTLINE=4k THREADS=14 signoff-outline SIGNOFF_ARGS=--record

    SIGNOFF PASS bayonne_me: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS bayonne_me_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS bayonne_me_4k: 29 passed; not applicable: frozen, antenna, levels, faults, record

The base took 97 minutes beside a CI run at low priority, the compact 60
and the 4K 68 on an otherwise idle machine. Most of each is the C++
compile of the bench's coverage and mutant builds, one file a build on one
core. A first base run was stopped after its rebuilt check failed: it had
started before the views of run 46 were copied into ``views/``, so the
committed views were release 3.1's. It was run again once they were.
``runs/signoff-47.txt`` holds every verdict line.

Results
-------

=================================  ================  ================  ================
Figure                             Base              Compact           4K
=================================  ================  ================  ================
setup, hold (all modes, corners)   +11.3, +8.6 ps    +24.1, +6.7 ps    +17.7, +6.8 ps
power_mw (TT, workload)            31.22 mW          30.89 mW          31.03 mW
logic_power_mw                     12.05 mW          11.71 mW          11.52 mW
static IR drop, worst rail         0.70%             0.66%             0.53%
synth_cells                        49,537            49,537            49,380
mutants, all / control             28/30, 18/20      28/30, 18/20      28/30, 19/20
lines, branches covered            98.47%, 97.64%    98.47%, 97.64%    98.48%, 97.66%
clock slew at TT, worst pin        39.3 ps           41.1 ps           40.1 ps
=================================  ================  ================  ================

Against release 3.1 (run 45), setup moved from +23.6 to +11.3 ps on
the base and from +22.0 to +17.7 ps on the 4K, and the compact, not
signed off in release 3.1, passes at +24.1 ps. The clock slew aim of
run 46 keeps the worst clock pin at 39.3 ps at typical on the base, under
the sign-off's 60 ps. Logic power moved from 12.15 to 12.05 mW on the base
and from 11.58 to 11.52 mW on the 4K; it was not broken down by unit.

The rtl check proved 13,899 of 14,321 register next states on the base,
13,898 of 14,321 on the compact and 13,900 of 14,323 on the 4K; the others
rest on its 64 random runs of 20,000 cycles, which found no difference.

Mutants
-------

The draws pass their bars on all three. The survivors are 2, 17, 101 and
110 on base and compact, and 2, 17 and 101 on the 4K, whose mutant 110 is
another one (the table writer's retire), caught by h_reset. The sign-off
draws from the RTL, so the changed RTL renumbered them: 101 is release
3.1's 102 (the pyramid's pipeline_empty) and 110 its 111 (row_clamped). Release 3.1's survivor 104, the stream controller's load of
WIDTH at FRAME_START, was drawn again as 103 and caught by link_errors,
whose test for it was added after run 45.

Bench
-----

The twelve runs took 32.1 s on the base, 29.5 s on the compact and 21.6 s
on the 4K together (limit 40 s), against 20.7 and 16.9 s in run 45: the
samples run adds 37 frames across the header's search, and wide_rows stays
the longest (13.6 s on the base).
