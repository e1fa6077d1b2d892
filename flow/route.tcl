source flow/setup.tcl
read_corner_libraries
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
source_layout_hooks
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# LAYERS
# Signals use M2 to M7 and clocks M4 to M7. Every layer keeps a quarter of
# its tracks in reserve for the detailed router; the reserved M7 tracks are
# out of the grid already.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/5_congestion_repaired.rpt


# FILLERS
# Decaps first, then plain fillers close the rows. They go in ahead of the
# detailed route, so that the router sees them and no cell is added under
# finished wires.
# Each threshold voltage has its own implant, so every row gets fillers of
# the flavour of its neighbours.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_supplies 5_global_route
estimate_parasitics -global_routing
report_stage_timing 5_repaired
write_db $build/5_1_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -save_guide_updates -verbose 1

# ANTENNAS
# The kit's LEF carries no antenna rules, so the check below can only come
# out clean; it stays to show that it ran.
check_antennas -report_file $reports/5_antenna.rpt
write_db $build/5_route.odb
