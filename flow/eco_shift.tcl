source flow/setup.tcl
read_corner_libraries
read_db $build/5_2_eco.odb
set ::clock_tree_built 1
read_shift_constraints
set_propagated_clock [all_clocks]
set_routing_resources

# ROUTED TIMING IN SHIFT
# One test clock drives all three trees in shift, so paths that cross
# domains in func, and the reset pins, meet a hold check between trees of
# different insertion. They are repaired here on the routed wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/5_2_eco.spef
read_spef -corner SS $build/5_2_eco.spef
read_spef -corner FF $build/5_2_eco.spef
report_stage_timing 5_shift scan_clk

# HOLD ECO
# Hold buffers on the SRAM input nets took the functional paths into the
# SRAMs under their 80 ps margin, and the SRAM pins meet hold in shift
# without them, so those nets stay as they are. So does the buffer chain in
# front of each, because a hold buffer for another branch of a shared net
# there took LB1's write data from 91 to 57 ps.
proc buffer_chain_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    lappend found {*}[buffer_chain_nets [$input getNet]]
  }
  return $found
}

set sram_nets {}
foreach pin [get_pins -filter "direction == input" -of_objects [get_cells -filter "ref_name =~ fake*" *]] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach chain_net [buffer_chain_nets $net] {
    if {[$chain_net getSigType] eq "SIGNAL" && ![$chain_net isDoNotTouch]} {
      $chain_net setDoNotTouch 1
      lappend sram_nets $chain_net
    }
  }
}
puts "ECO shift: [llength $sram_nets] SRAM input nets held"
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 5
detailed_placement
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
global_route -end_incremental -congestion_report_file $reports/5_shift_congestion.rpt
detailed_route -output_drc $reports/5_shift_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
foreach net $sram_nets {
  $net setDoNotTouch 0
}
check_placement -verbose
check_supplies 5_shift
write_db $build/5_3_shift_eco.odb
