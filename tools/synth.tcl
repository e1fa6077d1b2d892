set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The first library sets the units (ps), and the SRAM views come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# CELLS
set_dont_use $::env(DONT_USE)

# REGISTERS
# Registers keep their RTL names and polarity, so that the equivalence and
# netlist checks can pair them, constant and equal ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
set defines {}
foreach define $::env(RTL_DEFINES) {
  lappend defines -define $define
}
foreach file $::env(RTL_FILES) {
  read_rtl -top $::env(TOP) {*}$defines $file
}

# CLOCK GATES
# Register banks that load on an enable get a clock gate in place of their
# hold multiplexers, from four bits up. Only the gate of the RTL's wrapper is
# used, so that one cell model serves. The AXI W register loads in nearly
# every cycle, where a gate costs more than its multiplexers, and its enable
# comes from a port.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 \
  -except {u_axi_master.wdata u_axi_master.wlast u_axi_master.strobes_on}

# CONSTRAINTS
set ::test_ports_free 1
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_estimate > $out_dir/synth_estimate.rpt
write_netlist $out_dir/synth.v
