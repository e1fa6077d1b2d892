# 4K OUTLINE
# A die of at most 28,000 um2 at 1.5:1. RW2 stands over CB0 with 8 um
# between them, 134.5 um with a two-row strip above, which only 499 rows
# reach under the limit.
set core_rows 499
set core_sites 3742

# MACRO ARRANGEMENT
# The short line buffers stand in two columns at the north-west corner, LB2
# alone above the link and LB0 over LB1 beside it, all facing east into the
# pyramid and the AXI4 write pins. The windows keep the compact's north row
# around the SAD region. The current blocks face each other at the SAD
# region's south end, CB0 under RW2 and CB1 a channel inside the region, so
# that the band below the west windows stays open from the rings to the AHB
# pins and the east edge below RW3 takes the results pins. The rings stand
# under LB1, at the band's west end as on the compact outline. The strip
# above the north row is two rows over the two stacked columns and four
# elsewhere, for the AXI4 pins over RW0 and RW1.
set west_strip 0.0
set line_buffer_row north
set line_buffer_orientation MY
set line_buffer_columns {u_lb2 {u_lb0 u_lb1}}
set north_clearance 1.08
set stacked_clearance 0.54
set block_corner_density {}
set current_block_row sad
set sad_max_density 55
set ring_offset 24.72

# PLACEMENT
set place_density 0.75

# PINS
set pin_rule groups

# CLOCK TREE
set spine_stages ""
