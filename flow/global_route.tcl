source flow/setup.tcl
read_corner_libraries
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_constraints
source_layout_hooks
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

set_routing_resources

# GLOBAL ROUTE
# The router writes a congestion report file only where overflow is left, so
# files of an earlier run are removed first. Its overflow figures are read
# from the log after the stage.
file delete $reports/5_congestion.rpt $reports/5_congestion_repaired.rpt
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
global_route -end_incremental -congestion_report_file $reports/5_congestion_repaired.rpt -verbose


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
