51 Release 3.4: sign-off of the three outlines
==============================================

Run 51 signs off the layouts of run 50 (commit c178c06, with the views of
commit de2f114) on the RTL of 6711c96 and the bench of d587262. The base
ran the whole sign-off with ``--record`` at 3cbd9e7, and the 4K after it at
647d007, which adds only documents; each wrote its 17 figures into
``runs/signoff.csv``::

    make OUTLINE=base THREADS=10 signoff-outline SIGNOFF_ARGS=--record
    make OUTLINE=4k THREADS=12 signoff-outline SIGNOFF_ARGS=--record

    SIGNOFF PASS bayonne_me: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS bayonne_me_4k: 29 passed; not applicable: frozen, antenna, levels, faults, record

The base took 127 minutes, with two partial runs beside it in its first
hour, and the 4K 106 minutes, with the compact's gate-level runs and CI's
flow part beside it. A whole run of the compact did not fit before landing.
In its place a partial run judged the compact's physical and logic checks,
beside the base's run, and another its gate-level runs, lock and rebuild
check, beside the 4K's (``--only``, each in a folder of its own)::

    SIGNOFF PARTIAL bayonne_me_compact (not signed off): 20 passed; not run: lock, design, bench, coverage, mutants, gatesim, rtl, frozen, antenna, rebuilt, levels, goals, faults, record
    PASS  gatesim      24 of 24 items passed, 7895 s
    SIGNOFF PARTIAL bayonne_me_compact (not signed off): 3 passed; not run: design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals, faults, record

The compact shares the base's RTL and bench, so its design, bench, rtl,
coverage and mutant checks are those of the base's run; its goals and
record were not judged. A partial run of the 4K's physical and logic
checks before its whole run passed its 20 checks too.
``runs/signoff-51.txt`` holds every verdict line.

Results
-------

=================================  ================  =================  ================
Figure                             Base              Compact (partial)  4K
=================================  ================  =================  ================
setup, hold (all modes, corners)   +28.8, +8.7 ps    +24.2, +6.1 ps     +16.2, +7.0 ps
power_mw (TT, workload)            31.68 mW          31.39 mW           31.88 mW
logic power                        12.51 mW          12.21 mW           12.38 mW
static IR drop, worst rail         0.60%             0.36%              0.53%
synth_cells                        51,562            51,562             51,694
placed cells                       64,642            64,184             64,566
mutants, all / control             28/30, 17/20      as base            28/30, 18/20
lines, branches covered            98.50%, 97.59%    as base            98.51%, 97.62%
clock slew at TT, worst pin        37.9 ps           41.4 ps            40.8 ps
=================================  ================  =================  ================

Against release 3.3 (run 49), the base's setup moved from +19.1 to
+28.8 ps, its logic power stayed at 12.51 mW, and the 4K's setup moved from
+16.8 to +16.2 ps. The table writer's buffer tags replace the generation
bits one for one, so the netlist changed by a few cells (51,562
synthesized on the base, 12 more). The base's clk_core insertion at SS rose
from 321 to 342 ps, 8 ps under the 350 ps limit.

The rtl check proved 14,329 of 14,750 register next states on the base and
14,333 of 14,752 on the 4K; the others rest on its random runs of 20,000
cycles, which found no difference.

Mutants
-------

The base's draw passes its bars at 28 of 30 and 17 of 20. Its survivors are
2 (matcher_feed filling, timing only), 17 (the table writer's slot_counts
stuck at 1), 93, 102 (the pyramid's quarter_valid stuck at 0 in
pipeline_empty) and 110 (row_clamped). Mutant 17 stays reasoned, not
proved: the only entry that does not count, the frame entry, is made after
the next frame's start and carries the buffer of the frame that ended, so
neither count of the frame being written takes it. Mutant 93 is new with
this release: it raises prior_pending whenever a third table write is
open, whatever its frame, so that a frame's remaining block rows can also
wait for the next frame's table writes. No bench run put a time bound on
those rows. A test added after this run (commit a4ac561) sends three frames
whose table B responses come at once, 4 us late and 12 us late, and
requires every block record of the middle frame within 1,000 cycles a
block of its last table B response while the third frame's writes are
open. With every compare of the loop stuck at 1 by hand, core_reset failed
on it (0 of 4 records by 5,000 cycles), but a partial run of the sign-off's
mutant check on that commit (``--only mutants``, 56 minutes) still left 93
alive: its mutant is the third tag's compare alone, which two open writes
of 64 x 64 frames never reach. With 64 x 96 frames the third frame has
three table writes open; the RTL then passes (last record 3,849 cycles
after the response, bound 7,000) and the third tag's compare stuck at 1,
applied by hand, fails (2 of 6 records by 7,000 cycles). The sign-off's
mutant check has not been run on that version.

The 4K's draw passes at 28 of 30 and 18 of 20, with survivors 2, 17, 93
and 102.

Bench
-----

The twelve runs took 24.3 s on the base together (limit 40 s), wide_rows
the longest at 8.5 s and core_reset 2.2 s, which the new rounds of table
reads lengthen by about 48 us of simulated time. On the 4K they took 23.1 s
together.

CI's flow part (``make ci-flow ci-compact ci-4k``) passed on a clean
checkout of 647d007 beside the 4K's run.

Not run
-------

- The compact's whole run, its goals and its record (above).
- The release run (``--release``) from a clean checkout.
- The sign-off's bench, coverage and mutant checks with the test added
  after this run. The project's bench ran all twelve runs with it at -O0 on
  the base, and core_reset on the 4K.
- CI as a whole (``.ci/run``) on release 3.4.
