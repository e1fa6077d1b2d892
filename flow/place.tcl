source flow/setup.tcl
read_libraries
read_db $build/2_floorplan.odb
read_constraints

# GLOBAL PLACEMENT
# A first timing-driven placement gives the flops their places, the chains
# are stitched along them, and an incremental pass settles the new nets. The
# target density is the outline's.
source flow/outlines/$::env(OUTLINE).tcl
global_placement -timing_driven -density $place_density -random_seed 1
source flow/scan_stitch.tcl
global_placement -incremental -density $place_density -random_seed 1

# Partial blockages only guide global placement. The detailed placer takes
# them as hard, with taps and end caps under them, so they go here.
foreach blockage [[block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# REPAIR
# Every port gets a buffer of its own, then slew, load and fanout are mended
# (scan_en among them), and setup is repaired on placed wires.
estimate_parasitics -placement
buffer_ports

# Setup repair removes buffers it finds on a critical path, port buffers too,
# and leaves the port wired straight to logic (hrst_n once met its
# synchronizer that way). The port nets are held from here on.
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni {clk_core fwd_clk hclk}} {
    $net setDoNotTouch 1
  }
}
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
global_connect
check_placement -verbose
check_supplies 3_place
check_constraints 3_place

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/3_place.v

# The equivalence check compares the functional netlist: scan outputs come
# off this copy, as they come off the reference.
foreach bterm [[block] getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/3_place_equiv.v
