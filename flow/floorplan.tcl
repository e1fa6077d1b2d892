source flow/setup.tcl
read_libraries
read_verilog $build/synth/synth.v
link_design $top
read_constraints
check_constraints 2_floorplan

# CORE SIZE
# Each outline is fixed in rows and sites and does not follow the netlist, so
# that RTL changes leave the layout where it is. The cell and macro areas are
# only recorded, for the floorplan check.
set outline $::env(OUTLINE)
source flow/outlines/$outline.tcl
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_name asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]

# The margin between die and core is whole rows and sites, so that the site
# grid, the rows and the die's tracks stay in step.
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%d rows of %d sites), starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $core_rows $core_sites \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

source flow/tracks.tcl
source flow/macros.tcl
source flow/pins.tcl
source flow/scan_swap.tcl

# TAPS
# Rows are kept four rows clear of the macros, and taps stand 25 um apart in
# each row, inside the kit's 30 um reach.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

source flow/pdn.tcl
reserve_m7_tracks
source flow/capture.tcl

# FLOORPLAN RECORD
# The floorplan check reads these settings beside the placed DEF.
set core_box [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set record [open $reports/floorplan.json w]
puts $record "\{"
puts $record "  \"outline\": \"$outline\","
puts $record "  \"die\": \[0, 0, $die_width, $die_height\],"
puts $record "  \"cell_area_um2\": [format %.2f $cell_area],"
puts $record "  \"macro_area_um2\": [format %.2f $macro_area],"
puts $record "  \"core\": \[[join $core_box {, }]\],"
puts $record "  \"routing_layers\": \[\"$min_layer\", \"$max_layer\"\],"
puts $record "  \"reserved_track\": \{\"layer\": \"M7\", \"first_um\": $m7_first_track, \"pitch_um\": $m7_pitch, \"every\": 3\},"
puts $record "  \"channel_um\": $channel,"
puts $record "  \"capture_column_um\": \[2.0, 4.0\],"
puts $record "  \"clock_pin_share\": [format %.3f [expr {($clock_x - $core_x) / $core_width}]],"
puts $record "  \"scan_chains\": 8"
puts $record "\}"
close $record

write_db $build/2_floorplan.odb
