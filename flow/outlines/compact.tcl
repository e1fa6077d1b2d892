# COMPACT OUTLINE
# A die of at most 31,000 um2 at 1.5:1, with the base's margins.
set core_rows 524
set core_sites 3950

# MACRO ARRANGEMENT
# The seven tall macros stand along the north edge, so that the logic below
# them is one band. The line buffers face their read pins toward the band,
# the rings stand at its west end, out of its traffic, and a strip above the
# macros takes the jogs of the AXI4 pins over RW0 and RW1. The corner where
# the band's traffic turns above the current blocks overflowed M4 by one
# track after repair at full density.
set west_strip 0.0
set line_buffer_row north
set line_buffer_orientation MY
set line_buffer_columns {u_lb0 u_lb1 u_lb2}
set north_clearance 1.08
set stacked_clearance {}
set block_corner_density 50
set current_block_row east
set sad_max_density 55
set ring_offset 22.0
set ring_east_box {}
# The hold buffers of RG1's write inputs crowded its pins and left global
# route one track short there.
set ring_channel_escape 3.0

# PLACEMENT
# The cells fill 61% of the free area at placement, where the placer would
# lift the base's 0.60 to a uniform spread and leave no unit its own
# neighbourhood.
set place_density 0.75

# ROUTING
# M6 is the one horizontal layer over the rings, and their data nets cross
# RG1 on it beside its east edge, where the default reduction of 0.15 leaves
# the global route one track short.
set m6_adjustment 0.10

# PINS
set pin_rule groups

# CLOCK TREE
# Release 2.3's count, kept so that the released layout rebuilds unchanged.
# The arrival target alone gives 3 here.
set spine_stages 4
