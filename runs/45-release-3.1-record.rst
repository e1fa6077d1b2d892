45 Release 3.1: sign-off of the repaired RTL with --record
==========================================================

Run 45 signs off the layouts of run 44 (commit 78f56a5, with the views of
that commit). The base and the 4K ran the whole sign-off with ``--record``,
one after the other, each writing its 17 figures into ``runs/signoff.csv``::

    make OUTLINE=base THREADS=10 signoff-outline SIGNOFF_ARGS=--record
    make OUTLINE=4k THREADS=10 signoff-outline SIGNOFF_ARGS=--record

    SIGNOFF PASS bayonne_me: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS bayonne_me_4k: 29 passed; not applicable: frozen, antenna, levels, faults, record

The base took 77 min 17 s and the 4K 62 min 36 s on 10 threads, beside a CI
run at low priority. Most of each is the mutant and coverage builds of the
bench, whose generated C++ now takes over 20 minutes to compile.

A whole run of the compact would have ended after the time set for this
release, so the compact ran every check that its layout decides, beside the
4K's run, and left out design, bench, coverage and mutants, which judge the
RTL and bench that it shares byte for byte with the base::

    signoff run signoff/bayonne_me_compact.toml --only lock,rebuilt,placement,size,structure,grid,equiv,parasitics,electrical,slack,lvs,corners,constrained,exceptions,clocks,sdc,crossings,power,macros,routing,ir,rtl,drc,gatesim,goals -j 4

    SIGNOFF FAIL bayonne_me_compact (not signed off): 24 passed; failed: goals; not run: design, bench, coverage, mutants, frozen, antenna, levels, faults, record

Every check that ran on its layout passed. The run ends in SIGNOFF FAIL on
goals alone, which names the bench's cycles per block and prediction latency
among its goals and found no such figure in a run without the bench. So the
compact is not signed off in this release, and its figures are not
recorded. Goals should have been left out of that run with the bench, and
a whole run of the compact is still to be made.

Results
-------

=================================  ================  ================  ================
Figure                             Base              Compact           4K
=================================  ================  ================  ================
setup, hold (all modes, corners)   +23.6, +9.7 ps    +15.5, +7.2 ps    +22.0, +7.5 ps
power_mw (TT, workload)            31.32 mW          31.08 mW          31.08 mW
logic_power_mw                     12.15 mW          11.90 mW          11.58 mW
static IR drop, worst rail         0.42%             0.46%             0.36%
synth_cells                        49,038            49,038            49,056
mutants, all / control             28 / 17 of 30/20  (base's)          28 / 18 of 30/20
lines, branches covered            98.47%, 97.72%    (base's)          98.48%, 97.74%
=================================  ================  ================  ================

Against release 3.0 (run 37 for the base, run 42 for the 4K), the logic
power rose from 11.91 to 12.15 mW on the base and fell from 12.01 to 11.58
mW on the 4K; setup moved from +17.7 to +23.6 ps and from +28.8 to
+22.0 ps. The synthesized netlists are about 1,600 cells smaller on the base
and 700 on the 4K, with 111 more registers on the base (the base address that each frame
now carries, and the repairs' own flops). The power change was not
broken down by unit.

The rtl check proved 13,704 of 14,127 register next states on the base and
13,707 of 14,129 on the 4K. The others rest on its 64 random runs of
20,000 cycles, which found no difference.

Mutants
-------

Both draws pass their bars. The base keeps survivors 2, 17, 102, 104 and
111, the 4K 2, 17, 102 and 104. Survivor 104 is new: the stream controller's
load of WIDTH at FRAME_START, which no run changed between FRAME_START and
ROW_TIME. A test was added after this run (link_errors writes FRAME_SIZE and
the frame's BASEn while IDLE words pause the header). It fails on the
mutant applied by hand and passes on the RTL, and the bench check passed on
both configurations with it; the mutant check itself was not run again.
