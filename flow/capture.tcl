# CAPTURE COLUMN
# The 22 lane capture flops stand in one column 2 to 4 um from their pins,
# each in the row of its own pin, so that every pin-to-D wire is alike. They
# are fixed before global placement.
set capture_x [expr {$site_width * round(2.2 / $site_width)}]
set rows_by_y {}
foreach row_object [[block] getRows] {
  lassign [$row_object getOrigin] row_x row_y
  dict set rows_by_y $row_y [$row_object getOrient]
}

set capture_count 0
foreach inst [[block] getInsts] {
  if {![regexp {^u_link_capture\.lane([01])_q\\?\[([0-9]+)\\?\]} [$inst getName] -> lane bit]} continue
  set row [dict get $capture_rows "link_lane${lane}\[$bit\]"]
  set y [dbu [expr {$core_y + $row * $row_height}]]
  if {![dict exists $rows_by_y $y]} {
    flow_error "no row at the capture row of [$inst getName]"
  }
  $inst setOrient [dict get $rows_by_y $y]
  $inst setLocation [dbu $capture_x] $y
  $inst setPlacementStatus FIRM
  incr capture_count
}
if {$capture_count != 22} {
  flow_error "found $capture_count lane capture flops, expected 22"
}

# The taps placed earlier must leave the column free.
foreach inst [[block] getInsts] {
  if {![string match TAP* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box xMax] > [dbu $capture_x] && [$box xMin] < [dbu [expr {$capture_x + 1.5}]] &&
      [dict exists $rows_by_y [$box yMin]]} {
    foreach name [dict keys $capture_rows] {
      if {[$box yMin] == [dbu [expr {$core_y + [dict get $capture_rows $name] * $row_height}]]} {
        flow_error "tap [$inst getName] overlaps the capture column"
      }
    }
  }
}
puts [format "FLOORPLAN capture column at x %.3f um: %d flops" $capture_x $capture_count]
