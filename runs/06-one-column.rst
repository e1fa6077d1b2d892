06 One SAD column against the bench
===================================

SAD_COLUMNS = 1 comes nearest the 48,000 placed cells of the plan (run 02
estimates about 67,800 after hold repair, against about 74,200 with two
columns), so the package was set to 1 and the bench run on it.

Nine of the twelve runs failed::

    fail run/test=workload: frame 4 row 0: no row record
    fail run/test=pan: 26 block records missing, first frame 3 block (6, 0)
    fail run/test=samples: frame 5 row 0: prediction 6259 core cycles after its marker
    fail run/test=registers: 2 block records missing, first frame 2 block (0, 0)

Row records stop as well as block records, so the matcher does not only run
slower: the results path or the stream stalls behind it. The matcher's own
unit test had passed with one column at 837 cycles a block. The cause is not
found yet.

.. list-table::
   :header-rows: 1

   * - SAD_COLUMNS
     - Bench runs passing
     - Cycles a block
   * - 2
     - 12 of 12
     - 389
   * - 1
     - 3 of 12
     - not reached

The package stays at 2 until the stall with one column is understood.
