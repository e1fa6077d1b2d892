source flow/setup.tcl
read_corner_libraries
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_constraints
source_layout_hooks
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -save_guide_updates -verbose 1

# ANTENNAS
# The kit's LEF carries no antenna rules, so the check below can only come
# out clean; it stays to show that it ran.
check_antennas -report_file $reports/5_antenna.rpt
write_db $build/5_route.odb
