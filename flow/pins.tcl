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

proc m4_track {y} {
  return [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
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
  set y [m4_track [expr {$core_y + ($row + 0.5) * $row_height}]]
  place_pin -pin_name $name -layer M4 -location [list 0.0 $y] -force_to_die_boundary
  dict set capture_rows $name $row
  incr row $link_row_step
}

# AXI4 over the middle of the north edge.
set die_width [microns [[[block] getDieArea] dx]]
set_io_pin_constraint -pin_names [port_names axi_*] \
  -region top:[expr {0.30 * $die_width}]-[expr {0.70 * $die_width}]

# Results on the east edge, between the current blocks and the windows.
set_io_pin_constraint -pin_names [port_names res_*] \
  -region right:[expr {$core_y + $block_height + 2.0}]-[expr {$window_y - 2.0}]

# South edge: scan, test and the link reset under the west strip, clk_core and
# core_rst_n at about 40% of the width in the gap east of the line buffers,
# and the AHB-Lite slave with hclk, hrst_n and irq east of the sample rings.
set_io_pin_constraint -pin_names [concat [port_names scan_*] test_mode fwd_rst_n] \
  -region bottom:[expr {$core_x + 1.0}]-[expr {$core_x + $west_strip - 2.0}]

set rings_east [expr {$rw0_x + 2 * $ring_width + $channel}]
set clock_x [expr {min(max($core_x + 0.40 * $core_width, $line_buffer_east + 2.0), $rw0_x - 4.0)}]
place_pin -pin_name clk_core -layer M5 -location [list $clock_x 0.0] -force_to_die_boundary
set_io_pin_constraint -pin_names core_rst_n \
  -region bottom:[expr {$line_buffer_east + 1.0}]-[expr {$rw0_x - 1.0}]
set_io_pin_constraint -pin_names [concat [port_names ahb_*] hclk hrst_n irq] \
  -region bottom:[expr {$rings_east + 2.0}]-[expr {$rings_east + 40.0}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
puts [format "FLOORPLAN clk_core pin at x %.2f um, %.0f%% of the core width" $clock_x \
  [expr {100.0 * ($clock_x - $core_x) / $core_width}]]
