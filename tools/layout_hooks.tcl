# CLOCK TREE
# The tree builder trades skew for data-path slack unless it is bounded. The
# bound covers the tree's skew and a reserve for routing.
set cts_options [list -max_skew 40]
