# 4K OUTLINE
# A die of at most 28,000 um2 at 1.5:1. RW2 stands over CB0 with 8 um
# between them, 134.27 um with a one-row strip above, so 498 rows hold the
# column and 3,755 sites give a die of 204.93 x 136.62 um.
set core_rows 498
set core_sites 3755

# MACRO ARRANGEMENT
# The short line buffers stand in two columns at the north-west corner, LB2
# alone above the link and LB0 over LB1 beside it, all facing east into the
# pyramid and the AXI4 write pins. The windows keep the compact's north row
# around the SAD region. The current blocks face each other at the SAD
# region's south end, CB0 under RW2 and CB1 a channel inside the region, so
# that the band below the west windows stays open from the rings to the AHB
# pins and the east edge below RW3 takes the results pins. The rings stand
# under LB1, at the band's west end as on the compact outline. The strip
# above the north row is four rows, where the AXI4 pins and their port
# buffers stand. The two stacked columns have no pin above them and keep the
# one row that 498 rows leave over their 134.0 um.
set west_strip 0.0
set line_buffer_row north
set line_buffer_orientation MY
set line_buffer_columns {u_lb2 {u_lb0 u_lb1}}
set north_clearance 1.08
set stacked_clearance 0.27
set block_corner_density {}
set current_block_row sad
set sad_max_density 55
set ring_offset 24.72
set ring_east_box {}
set ring_channel_escape {}

# PLACEMENT
set place_density 0.75

# ROUTING
set m6_adjustment 0.15

# PINS
set pin_rule groups

# CLOCK TREE
set spine_stages ""
