31 Release 2.2: the base outline unchanged
==========================================

Run 31 shows that the outline settings leave the base as released. Release
2.1 (commit 78f83da) was built from a clean worktree with ``make gds
THREADS=8``, and the base of commit a788ba6, whose flow reads its floorplan
settings from ``flow/outlines/base.tcl``, with the same command and thread
count. The final DEF, GDS and netlist are the same bytes::

    1d2dc2019fda8d6d05e8d98b722326876c1442b406fe413767c46e8e83245313  6_final.def (both)
    e08ffbb9dfce54b2...  6_final.gds (both)
    a6f9b61a3b850ef5...  6_final.v (both)

The same DEF came from release 2.1's own run at 10 and 12 threads (run 27).
Three changes of the shared scripts touch the base's path, and none changes
its result: the spare stage also leaves hard blockages out of the free
sites (no base spare stood in one), the channel rule takes the larger of the
overlap's foot and the read pins' top (the latter in the base), and the
global route stage prints the router's report after the repaired route
(``-verbose``, printing only). The base's global route reads 0 tracks of
overflow in both reports with the new check::

    OVERFLOW first global route: 0 tracks over capacity
    OVERFLOW repaired global route: 0 tracks over capacity
    OVERFLOW CHECK PASS

The base's sign-off of run 27 therefore stands for this commit; the release
run signs it off again from a clean checkout (run 33).
