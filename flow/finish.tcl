source flow/setup.tcl
read_corner_libraries
read_db $::env(FINISH_DATABASE)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

check_placement -verbose
check_supplies 6_final

# RESULTS
# The database and DEF are written ahead of the extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# EXTRACTION
# The kit has one set of extraction rules, so SS and FF share the parasitics.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final_SS.spef
file copy -force $build/6_final_SS.spef $build/6_final_FF.spef
read_spef -corner SS $build/6_final_SS.spef
read_spef -corner FF $build/6_final_FF.spef
report_stage_timing 6_final
report_clock_latency_summary 6_final_latency

