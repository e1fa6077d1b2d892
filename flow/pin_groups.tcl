# PIN GROUPS
# Each interface keeps the edge and the order along it that the base table
# gives. A group keeps its base places where they fit inside its span, and
# is otherwise moved whole to the middle of the span, by whole track pitches.
set pin_pitch 0.048
set pin_margin 1.0

set base_places {}
set handle [open flow/pin_places.tcl]
foreach line [split [read $handle] \n] {
  if {![regexp {^place_pin} $line]} continue
  if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}} \
      $line -> name layer x y width height]} {
    close $handle
    flow_error "line of the pin table not understood: $line"
  }
  dict set base_places $name [list $layer $x $y $width $height]
}
close $handle

proc macro_box {pattern} {
  foreach inst [macros] {
    if {[string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  flow_error "no macro matches $pattern"
}

# The first macro that stands on the south edge, from the west
proc south_macro_west {} {
  set core_south [[[block] getCoreArea] yMin]
  set west inf
  foreach inst [macros] {
    set box [$inst getBBox]
    if {[$box yMin] - $core_south < [dbu 1.0]} {
      set west [expr {min($west, [microns [$box xMin]])}]
    }
  }
  return $west
}

set die [[block] getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
lassign [macro_box u_pyramid.u_lb2.*] lb2_x1 lb2_y1 lb2_x2 lb2_y2
lassign [macro_box u_matcher_ctrl.u_rw0.*] rw0_x1 rw0_y1 rw0_x2 rw0_y2
lassign [macro_box u_matcher_ctrl.u_rw3.*] rw3_x1 rw3_y1 rw3_x2 rw3_y2
lassign [macro_box u_matcher_ctrl.u_cb0.*] cb0_x1 cb0_y1 cb0_x2 cb0_y2
lassign [macro_box u_matcher_ctrl.u_cb1.*] cb1_x1 cb1_y1 cb1_x2 cb1_y2
lassign [macro_box u_rg1.*] rg1_x1 rg1_y1 rg1_x2 rg1_y2

# The south and east spans follow the current blocks. Under the east pair of
# windows they leave the results pins between CB1 and RW3, the clock pins
# between the line buffers and RW0, and the AHB pins between the rings and
# CB0. With the current blocks at the SAD region, the clock pins stand
# between the rings and RW0, the AHB pins from there to CB1, and the results
# pins below RW3.
#
# The AXI4 group takes the north edge. With CB0 under RW2 it keeps off the two
# columns that stack two macros under a one-row strip, and stands between the
# line buffers and RW2, over the write buffer in the gap.
if {$current_block_row eq "east"} {
  set core_span [list $lb2_x2 $rw0_x1]
  set ahb_span [list $rg1_x2 $cb0_x1]
  set results_span [list $cb1_y2 $rw3_y1]
  set axi_span [list 0.0 $die_x1]
} else {
  lassign [macro_box u_matcher_ctrl.u_rw2.*] rw2_x1 rw2_y1 rw2_x2 rw2_y2
  set core_span [list $rg1_x2 $rw0_x1]
  set ahb_span [list $rw0_x1 $cb1_x1]
  set results_span [list 0.0 $rw3_y1]
  set axi_span [list $line_buffer_east $rw2_x1]
}

# name, edge, port pattern, span along the edge
set pin_groups [list \
  link west {^(link_lane[01]\[\d+\]|fwd_clk)$} [list 0.0 $die_y1] \
  test south {^(scan_in\[\d+\]|scan_out\[\d+\]|scan_en|test_mode|fwd_rst_n)$} [list 0.0 [south_macro_west]] \
  core south {^(core_rst_n|clk_core)$} $core_span \
  ahb south {^(ahb_\w+(\[\d+\])?|hclk|hrst_n|irq)$} $ahb_span \
  axi north {^axi_\w+(\[\d+\])?$} $axi_span \
  results east {^res_\w+(\[\d+\])?$} $results_span]

set grouped {}
foreach {group edge pattern span} $pin_groups {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || ![regexp $pattern $name]} continue
    if {[dict exists $grouped $name]} {
      flow_error "pin $name is in groups [dict get $grouped $name] and $group"
    }
    if {![dict exists $base_places $name]} {
      flow_error "pin $name has no base place"
    }
    dict set grouped $name $group
    lappend names $name
  }
  if {![llength $names]} {
    flow_error "pin group $group finds no ports"
  }

  # Base places along the edge, and the group's extent
  set along [expr {$edge in {north south} ? 1 : 2}]
  set low inf
  set high -inf
  foreach name $names {
    set place [lindex [dict get $base_places $name] $along]
    set low [expr {min($low, $place)}]
    set high [expr {max($high, $place)}]
  }
  lassign $span span_low span_high
  set span_low [expr {$span_low + $pin_margin}]
  set span_high [expr {$span_high - $pin_margin}]
  if {$high - $low > $span_high - $span_low} {
    flow_error [format "pin group %s needs %.3f um, its span %.3f um" $group [expr {$high - $low}] [expr {$span_high - $span_low}]]
  }
  set shift 0.0
  if {$low < $span_low || $high > $span_high} {
    set shift [expr {$pin_pitch * round((($span_low + $span_high) - ($low + $high)) / 2 / $pin_pitch)}]
  }

  foreach name $names {
    lassign [dict get $base_places $name] layer x y width height
    switch $edge {
      west { set location [list [expr {$width / 2}] [expr {$y + $shift}]] }
      east { set location [list [expr {$die_x1 - $width / 2}] [expr {$y + $shift}]] }
      south { set location [list [expr {$x + $shift}] [expr {$height / 2}]] }
      north { set location [list [expr {$x + $shift}] [expr {$die_y1 - $height / 2}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] -force_to_die_boundary
  }
  puts [format "FLOORPLAN pins %-8s %3d on the %s edge, %.3f to %.3f um, moved %.3f um" $group [llength $names] $edge \
    [expr {$low + $shift}] [expr {$high + $shift}] $shift]
}

foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $grouped [$bterm getName]]} {
    flow_error "pin [$bterm getName] is in no pin group"
  }
}
