source flow/setup.tcl
read_libraries
read_db $build/3_place.odb
read_constraints
estimate_parasitics -placement

# PLACED TIMING
# Slow corner, func constraints with their derates and uncertainty, wires
# estimated from the placement and ideal clocks.
set report $reports/3_timing.rpt
set clocks {clk_core fwd_clk hclk}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/3_timing_paths.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1 >> $reports/3_timing_paths.rpt

# Ends under a tenth of the period are listed by clock and by the unit that
# holds the endpoint, so that the RTL owner sees the worst of each unit.
proc near_ends {group limit} {
  with_output_to_variable text [list report_checks -path_delay max -path_group $group \
    -group_path_count 100000 -slack_max $limit -format end -digits 2]
  set ends {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\s(-?[0-9.]+) \((?:VIOLATED|MET)\)} $line -> pin slack]} {
      lappend ends [list $pin $slack]
    }
  }
  return $ends
}

set handle [open $report w]
puts $handle "SUMMARY setup at SS, func mode, placed wires, ideal clocks"
puts $handle [format "%-10s %10s %12s %8s %10s" clock "WNS (ps)" "TNS (ps)" failing "limit (ps)"]
set units {}
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  with_output_to_variable worst [list report_checks -path_delay max -path_group $clock -format end -digits 2]
  set wns 0.0
  regexp {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)} $worst -> wns
  set tns 0.0
  set failing 0
  foreach end [near_ends $clock [expr {0.1 * $period}]] {
    lassign $end pin slack
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
    set unit [lindex [split $pin ./] 0]
    if {![dict exists $units $unit]} {
      dict set units $unit [list $slack 0 0 $pin $clock]
    }
    lassign [dict get $units $unit] unit_worst unit_failing unit_near unit_pin unit_clock
    if {$slack < $unit_worst} {
      set unit_worst $slack
      set unit_pin $pin
      set unit_clock $clock
    }
    dict set units $unit [list $unit_worst [expr {$unit_failing + ($slack < 0)}] [incr unit_near] $unit_pin $unit_clock]
  }
  puts $handle [format "%-10s %10.1f %12.1f %8d %10.1f" $clock $wns $tns $failing [expr {-0.05 * $period}]]
}
puts $handle ""
puts $handle "Setup ends within a tenth of the period, by unit"
puts $handle [format "%-18s %-9s %10s %8s %8s  %s" unit clock "worst (ps)" failing near "worst endpoint"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] unit_worst unit_failing unit_near unit_pin unit_clock
  puts $handle [format "%-18s %-9s %10.1f %8d %8d  %s" $unit $unit_clock $unit_worst $unit_failing $unit_near $unit_pin]
}

# SRAM paths rest on typical-only views, so their slack is an estimate, and
# the plan keeps 80 ps beyond sign-off on them.
set sram_cells [get_cells -filter "ref_name =~ fake*" *]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set sram_outputs [get_pins -of_objects $sram_cells -filter "direction == output"]
puts $handle ""
foreach {label option pins} [list "into the SRAMs" -to $sram_inputs "out of the SRAMs" -through $sram_outputs] {
  with_output_to_variable text [list report_checks -path_delay max $option $pins -format end -digits 2]
  set slack none
  regexp {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> slack
  puts $handle [format "SRAM paths %-17s worst setup slack %s ps (estimate, 80 ps kept)" $label $slack]
}
puts $handle ""
with_output_to_variable hold {report_worst_slack -min -digits 1}
with_output_to_variable area {report_design_area}
puts $handle "Hold at SS before the tree: $hold"
puts $handle "Design area: $area"
set cells 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr cells
  }
}
puts $handle "Placed cells (no taps, no macros): $cells"
close $handle
