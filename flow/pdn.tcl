# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M5 and M6 straps at the platform's widths, and M7 straps
# one track wide with the block pins. The M7 straps are centred on a kept
# track and pitched in whole multiples of three tracks, so that none lands on
# a reserved one (pdngen counts the offset to the strap's centre).
set m7_track [expr {int(ceil(($core_x + 1.0 - $m7_first_track) / $m7_pitch))}]
while {$m7_track % 3 == 0} {
  incr m7_track
}
set m7_offset [expr {$m7_first_track + $m7_track * $m7_pitch - $core_x}]
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -pitch [expr {56 * $m7_reserved_pitch}] \
  -spacing [expr {21 * $m7_pitch - $m7_width}] -offset $m7_offset
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
# The deck wants 45 nm between V6 cuts, and pdngen puts them 34 nm apart
# unless the pitch is given.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAM grids: M5 straps over each macro join its M4 supply pins to the core
# grid's M6.
define_pdn_grid -name sram_grid -macro -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen

check_supplies 2_floorplan
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $reports/2_grid_$net.rpt} message]} {
    flow_error "the $net grid is not one piece: $message"
  }
}
