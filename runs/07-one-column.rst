07 One SAD column keeps pace
============================

With SAD_COLUMNS = 1 nine of the twelve bench runs failed (run 06). An event
log of the core showed no stall in the results port, the stream controller
or the pyramid. The matcher took 839 cycles a block, and two things followed
from that.

In the workload run frames start every 21,553 cycles, 673 cycles for each of
the 32 blocks, so the matcher fell about 5,300 cycles further behind with
each frame. At the start of frame 4 (cycle 114,082) frame 2 was still being
searched and frame 4's buffer was busy::

    114082 BUFFER_DROP busy=111
    117970 ORDER 1        (frame 2 done, 3,888 cycles later)

The frame was dropped, as the specification requires for a busy buffer, with
no row record. The 6,259-cycle latency in the samples run was the next
frame's row records counted against the dropped frame. In the registers and
fabric_reset runs the bench's 600-cycle quiet window ended inside a block,
which gave no record and no memory beat for 839 cycles.

The cause was the half level with one column. It ran two sweeps of 13 band
rows with 17 steps each, 221 steps for 25 candidates. Band rows 5 to 7 now
take one shift each. With one column each half-level row also ends after its
five candidates, using a jump that turns the band back by four positions. A
sweep now takes 53 steps, and a block takes 518 cycles: about 320 for the
quarter level and 90 for each half-level sweep. Two and three columns keep
full half-level rows, because their window reads bound the block.

The bench's quiet windows (400 and 600 cycles) were shorter than a block may
take within the goal, so they now last 1,100 cycles.

.. list-table::
   :header-rows: 1

   * - SAD_COLUMNS
     - Runs passing before
     - Runs passing after
     - Cycles a block before
     - Cycles a block after
   * - 1
     - 3 of 12
     - 12 of 12
     - 839
     - 518
   * - 2
     - 12 of 12
     - 12 of 12
     - 389
     - 383
   * - 3
     - not run
     - 12 of 12
     - not measured
     - 368

Prediction latency is 16 cycles in every run. One column comes nearest the
48,000 placed cells of the plan, so the package is set to 1; run 09 places
and routes it. The figures for two and three columns were taken with the
400-cycle windows.
