# BASE OUTLINE
# Sized at RTL freeze from 52% starting utilization at 1.5:1, and kept since.
set core_rows 601
set core_sites 4508

# MACRO ARRANGEMENT
set west_strip 22.0
set line_buffer_row south
set line_buffer_orientation MY
set line_buffer_columns {u_lb0 u_lb1 u_lb2}
set north_clearance 0.0
set stacked_clearance {}
set block_corner_density {}
set current_block_row east
set sad_max_density {}
set ring_offset {}
set ring_east_box {30.0 8.0}
set ring_channel_escape {}

# PLACEMENT
set place_density 0.60

# ROUTING
set m6_adjustment 0.10

# PINS
set pin_rule table

# CLOCK TREE
set spine_stages ""
