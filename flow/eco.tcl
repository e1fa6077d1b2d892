source flow/setup.tcl
read_corner_libraries
read_db $build/5_route.odb
set ::clock_tree_built 1
read_constraints
source_layout_hooks
set_propagated_clock [all_clocks]
set_routing_resources

# ROUTED TIMING
# The extracted parasitics are read back for each corner, so that the
# repairs below time the routed wires rather than an estimate.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_route.spef
read_spef -corner SS $build/5_route.spef
read_spef -corner FF $build/5_route.spef
report_stage_timing 5_route

# LANE BUFFERS
# The port buffers of both lanes and their nets to the capture flops stay as
# they are, which the spread of each lane's pin-to-D delays depends on. The
# repairs below otherwise upsize some of the buffers and pad some of the nets
# for hold, which the lanes do not need (over 200 ps of hold slack at FF).
set lane_buffers [get_cells -of_objects [get_nets {link_lane0[*] link_lane1[*]}]]
set_dont_touch $lane_buffers
set_dont_touch [get_nets -of_objects [get_pins -of_objects $lane_buffers -filter "direction == output"]]

# TIMING ECO
# The last hold misses, mostly at the SRAM inputs and the scan inputs, are
# mended on the routed wires. Fillers make way for the new buffers and come
# back after them, and only the changed nets are routed again.
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 5

# SRAM MARGIN
# The SRAM views are typical only, so every path into an SRAM keeps 80 ps of
# setup slack beyond the constraints' uncertainty, 30 ps on clk_core and
# 75 ps on hclk, which writes the rings. The setup repair works on the few
# paths that fall short of that, and hold is repaired again after it. The
# repair aims 5 ps past the margin, because it stops short of its aim where
# further steps gain little, and the changed nets are routed again after it.
set sram_margin 80
set sram_clock_pins [get_pins -filter "is_clock == 1" -of_objects [get_cells -filter "ref_name =~ fake*" *]]
if {[llength $sram_clock_pins] != 13} {
  flow_error "[llength $sram_clock_pins] SRAM clock pins found, 13 expected"
}
foreach pin $sram_clock_pins {
  set uncertainty [expr {[get_property $pin lib_pin_name] eq "wclk" ? 75 : 30}]
  set_clock_uncertainty -setup [expr {$uncertainty + $sram_margin}] $pin
}
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_placement -verbose
check_supplies 5_eco
write_db $build/5_2_eco.odb
