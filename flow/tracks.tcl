# TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# M7 RESERVATION
# Every third M7 track, counted from the first one at the die's west edge, is
# kept for the camera buses that cross the block. Those tracks are left out of
# the grid, so the router never plans on them, and each carries a routing
# blockage the full height of the die, so that no patch, via landing or supply
# shape lands there and the block's LEF states the keep-out. The blockages go
# in after the power grid, because pdngen drops a strap that stands exactly at
# minimum spacing from a blockage, which every on-track M7 strap here does.
set m7_first_track 0.016
set m7_pitch 0.064
set m7_width 0.032
set m7_reserved_pitch [expr {3 * $m7_pitch}]
make_tracks M7 -x_offset [expr {$m7_first_track + $m7_pitch}] -x_pitch $m7_reserved_pitch \
  -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset [expr {$m7_first_track + 2 * $m7_pitch}] -x_pitch $m7_reserved_pitch \
  -y_offset 0.016 -y_pitch 0.064

proc reserve_m7_tracks {} {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set die [[block] getDieArea]
  set count 0
  set half_width [expr {[dbu $::m7_width] / 2}]
  for {set x [dbu $::m7_first_track]} {$x < [$die xMax]} {incr x [dbu $::m7_reserved_pitch]} {
    odb::dbObstruction_create [block] $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
    incr count
  }
  puts "FLOORPLAN M7 tracks reserved: $count"
}

set min_layer M1
set max_layer M7
set_routing_layers -signal M2-M7 -clock M4-M7
