# PINS
proc port_names {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Link on the west edge, lane 0 below fwd_clk and lane 1 above it, bit 0
# first. Each pin stands at the middle of the row that holds its capture flop,
# four rows apart.
set link_first_row [expr {round(20.0 / $row_height)}]
set link_row_step 4
set link_pins [concat [port_names link_lane0*] fwd_clk [port_names link_lane1*]]
set capture_rows {}
set row $link_first_row
foreach name $link_pins {
  dict set capture_rows $name $row
  incr row $link_row_step
}

# The other pins were placed by the router's pin placer within these spans
# in release 1.2: AXI4 over the middle 40% of the north edge, results on the
# east edge between the current blocks and the windows, scan, test_mode and
# fwd_rst_n under the west strip, core_rst_n east of the line buffers, and
# AHB-Lite with hclk, hrst_n and irq east of the sample rings. On the base
# outline every pin stays where release 1.2 put it, so that later grades drop
# into the chip's floorplan in its place; the table is written from release
# 1.2's LEF by scripts/pin_places.py. Other outlines move whole groups.
if {$pin_rule eq "table"} {
  source flow/pin_places.tcl
} else {
  source flow/pin_groups.tcl
}

set clock_box [[lindex [[[block] findBTerm clk_core] getBPins] 0] getBBox]
set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
puts [format "FLOORPLAN clk_core pin at x %.2f um, %.0f%% of the core width" $clock_x \
  [expr {100.0 * ($clock_x - $core_x) / $core_width}]]
