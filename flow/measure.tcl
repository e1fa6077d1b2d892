source flow/setup.tcl
set corner $::env(MEASURE_CORNER)
set database $::env(MEASURE_DB)
set report $::env(MEASURE_REPORT)
file delete -force $report

# LIBRARIES AND DATABASE
# One corner per session, because arrivals read with several corners loaded
# can mix latencies between them.
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
switch $corner {
  SS {
    set libraries $::env(FLOW_SLOW_LIBS)
  }
  FF {
    set libraries $::env(FLOW_FAST_LIBS)
  }
  default {
    flow_error "no libraries for corner $corner"
  }
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $database

# PARASITICS
# Without a SPEF the wires are estimated from the placement, and the report
# says so.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef ""
if {[info exists ::env(MEASURE_SPEF)]} {
  set spef $::env(MEASURE_SPEF)
}
if {$spef ne ""} {
  if {![file exists $spef]} {
    flow_error "no parasitics file $spef"
  }
  read_spef $spef
  set parasitics "spef $spef"
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# CONSTRAINTS
# Functional mode as sign-off reads it, test ports held at 0.
set ::test_ports_free 0
set ::clock_tree_built 1
read_strict_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Arrivals carry the constraints' 5% derate. Every spread compares early with
# early and late with late, so it holds no derate difference.
proc arrivals {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    flow_error "no arrival from $clock at [get_full_name $pin]"
  }
  return [list $rise_early $rise_late $fall_early $fall_late]
}

proc numbers {values pin} {
  foreach value $values {
    if {![string is double -strict $value]} {
      flow_error "arrival at [get_full_name $pin] is $value"
    }
  }
  return $values
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

set handle [open $report.part w]
puts $handle "corner $corner"
puts $handle "database $database"
puts $handle "parasitics $parasitics"

set measured {}

# LANE CAPTURE FLOPS
# Pin-to-D runs from the port's input delay to D, so the driving cell's delay
# into the pin's load is in it, as sign-off times it.
set lanes {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[regexp {^u_link_capture\.lane([01])_q\\?\[([0-9]+)\\?\]} [get_full_name $cell] -> lane bit]} {
    if {[dict exists $lanes $lane $bit]} {
      flow_error "two capture flops for lane $lane bit $bit"
    }
    dict set lanes $lane $bit $cell
  }
}

puts $handle ""
puts $handle "section lanes"
foreach lane [lsort [dict keys $lanes]] {
  set clock_early {}
  set clock_late {}
  set data_early {}
  set data_late {}
  foreach bit [lsort -integer [dict keys [dict get $lanes $lane]]] {
    set cell [dict get $lanes $lane $bit]
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    set data_pin [get_pins -of_objects $cell -filter "name == D"]
    lappend measured $data_pin
    set port [get_ports "link_lane${lane}\[$bit\]"]
    set sources [get_fanin -to $data_pin -startpoints_only]
    if {[llength $sources] != 1 || [get_full_name $sources] ne [get_full_name $port]} {
      flow_error "[get_full_name $data_pin] is not fed by [get_full_name $port] alone"
    }

    lassign [numbers [lrange [arrivals $clock_pin fwd_clk] 0 1] $clock_pin] early late
    lappend clock_early $early
    lappend clock_late $late

    lassign [numbers [arrivals $port fwd_clk] $port] port_rise_early port_rise_late port_fall_early port_fall_late
    lassign [numbers [arrivals $data_pin fwd_clk] $data_pin] rise_early rise_late fall_early fall_late
    set early [list [expr {$rise_early - $port_rise_early}] [expr {$fall_early - $port_fall_early}]]
    set late [list [expr {$rise_late - $port_rise_late}] [expr {$fall_late - $port_fall_late}]]
    lappend data_early {*}$early
    lappend data_late {*}$late

    puts $handle [format "bit lane%s %d clock %.3f %.3f pin_to_d %.3f %.3f %.3f %.3f" $lane $bit \
      [lindex $clock_early end] [lindex $clock_late end] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  }
  set clock_spread [expr {max([spread $clock_early], [spread $clock_late])}]
  set data_spread [expr {max([spread $data_early], [spread $data_late])}]
  puts $handle [format "lane lane%s flops %d clock_spread %.3f pin_to_d_spread %.3f" $lane \
    [llength $clock_early] $clock_spread $data_spread]
}

# CLOCK TREES
# Insertion and skew count the flops and the SRAM clock pins, each from the
# arrival at its clock's port. The SRAMs' timing checks make the register
# query return their clock pins too, so they are taken out of the flops.
set macro_cells [get_cells -filter "ref_name =~ fake*" *]
set macro_clock_pins [get_pins -of_objects $macro_cells -filter "is_clock == 1"]
set macro_pin_names {}
foreach pin $macro_clock_pins {
  dict set macro_pin_names [get_full_name $pin] 1
}
puts $handle ""
puts $handle "section clocks"
puts $handle "macros [llength $macro_cells] clock_pins [llength $macro_clock_pins]"
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set root [get_property [get_clocks $clock] sources]
  lassign [numbers [lrange [arrivals $root $clock] 0 1] $root] root_early root_late

  set macro_pins {}
  foreach pin $macro_clock_pins {
    with_output_to_variable text [list report_arrival $pin]
    if {[string first "($clock ^)" $text] >= 0} {
      lappend macro_pins $pin
    }
  }
  set flops {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![dict exists $macro_pin_names [get_full_name $pin]]} {
      lappend flops $pin
    }
  }
  set early {}
  set late {}
  lappend measured {*}$flops {*}$macro_pins
  foreach pin [concat $flops $macro_pins] {
    lassign [numbers [lrange [arrivals $pin $clock] 0 1] $pin] pin_early pin_late
    lappend early [expr {$pin_early - $root_early}]
    lappend late [expr {$pin_late - $root_late}]
  }
  if {![llength $early]} {
    flow_error "clock $clock reaches no register"
  }
  puts $handle [format "clock %s flops %d macro_pins %d early %.3f %.3f late %.3f %.3f insertion %.3f skew %.3f" \
    $clock [llength $flops] [llength $macro_pins] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::max {*}$late] [expr {max([spread $early], [spread $late])}]]
}

# PARASITICS ON MEASURED PATHS
# A net that the SPEF lacks would be timed with no wire at all, so every
# driver on the way to a measured pin must have its parasitics. The walk
# starts from the nets, because it stops at register clock pins.
if {$spef ne ""} {
  set feeding {}
  foreach pin [get_fanin -to [get_nets -of_objects $measured]] {
    dict set feeding [get_full_name $pin] 1
  }
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    foreach object [concat [get_pins -quiet $name] [get_ports -quiet $name]] {
      if {[dict exists $feeding [get_full_name $object]]} {
        lappend missing [get_full_name $object]
      }
    }
  }
  if {[llength $missing]} {
    flow_error "the SPEF has no parasitics for [llength $missing] drivers on measured paths, such as [lindex $missing 0]"
  }
}

# CELLS AND AREA
# Taps count in the cell area but not among the cells, and fillers and
# decaps in neither.
set cells 0
set slvt_cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch -glob [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_SPACER {}
    CORE_WELLTAP {
      set cell_area [expr {$cell_area + $area}]
    }
    default {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
}
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

puts $handle ""
puts $handle "section cells"
puts $handle "cells $cells"
puts $handle "slvt_cells $slvt_cells"
puts $handle [format "slvt_share_pct %.2f" [expr {100.0 * $slvt_cells / $cells}]]
puts $handle [format "core_area_um2 %.2f" $core_area]
puts $handle [format "macro_area_um2 %.2f" $macro_area]
puts $handle [format "cell_area_um2 %.2f" $cell_area]
puts $handle [format "utilization_pct %.2f" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $handle [format "total_utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $handle ""
puts $handle "end"
close $handle
file rename -force $report.part $report
puts "MEASURE $corner written to $report"
