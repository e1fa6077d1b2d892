set build $::env(BUILD)
set top $::env(TOP)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

proc read_libraries {} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty $lib
  }
}

# While the constraints are read, a query that finds nothing stops the flow,
# since the constraint that uses it would silently do nothing.
proc read_strict_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        flow_error "QUERY $args in the constraints matches nothing"
      }
      return $found
    }]
  }
  read_sdc $file
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
}

# The flow leaves scan_en and test_mode free, see the constraints.
proc read_constraints {} {
  set ::test_ports_free 1
  read_strict_sdc $::env(FUNC_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set_dont_use $::env(DONT_USE)
}

# The shift mode's constraints, for the hold ECO of the scan paths.
proc read_shift_constraints {} {
  read_strict_sdc $::env(SHIFT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set_dont_use $::env(DONT_USE)
}

proc flow_error {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# Unconstrained endpoints and unclocked registers stop the flow. Inputs that
# the design never reads (sign-off's unread_input list) end nowhere, and once
# their port buffers are gone the timer lists them as endpoints.
set unread_inputs {ahb_haddr[0] ahb_haddr[1] ahb_hburst[*] ahb_hprot[*] ahb_hsize[*] ahb_htrans[0] axi_bid[1] axi_bid[2] axi_bid[3]}

proc check_constraints {stage} {
  set report $::reports/${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set text [read [set handle [open $report]]][close $handle]
  set gaps {}
  set listing 0
  foreach line [split $text \n] {
    if {[regexp {unconstrained endpoints} $line]} {
      set listing 1
      continue
    }
    if {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      set unread 0
      foreach pattern $::unread_inputs {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
          set unread 1
        }
      }
      if {!$unread} {
        lappend gaps "unconstrained endpoint $name"
      }
      continue
    }
    set listing 0
    if {[regexp -nocase {unconstrained|unclocked|no clock|not connected|loop} $line]} {
      lappend gaps $line
    }
  }
  if {[llength $gaps]} {
    puts [join $gaps \n]
    flow_error "check_setup found gaps in the constraints at $stage, see $report"
  }
}

# Every supply pin must be on its net; cells added by a step get theirs from
# global_connect, which the step runs first.
proc check_supplies {stage} {
  set unconnected 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "FLOW ERROR: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        incr unconnected
      }
    }
  }
  if {$unconnected} {
    flow_error "$unconnected supply pins are unconnected at $stage"
  }
}

# Every macro must lie in the core, on the manufacturing grid, and at least a
# channel's width from the others.
proc check_macros {channel} {
  set core [[block] getCoreArea]
  set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
  set gap [expr {[dbu $channel] - 1}]
  set placed [macros]
  foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_error "macro [$inst getName] lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      flow_error "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $placed {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] + $gap && [$other_box xMin] < [$box xMax] + $gap &&
          [$box yMin] < [$other_box yMax] + $gap && [$other_box yMin] < [$box yMax] + $gap} {
        flow_error "macros [$inst getName] and [$other getName] overlap or leave under $channel um between them"
      }
    }
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# From the clock tree on, setup is repaired at SS and hold at FF. The SRAMs
# have typical views only, which both corners share.
proc read_corner_libraries {} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  define_corners SS FF
  foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner FF $lib
  }
}

# Options that only this layout tool takes come from the tool's own hook
# file; without one, the stages run on OpenROAD's options alone.
proc source_layout_hooks {} {
  set ::cts_options {}
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    uplevel #0 [list source $::env(LAYOUT_HOOKS)]
  }
}

# ROUTING RESOURCES
# Signals use M2 to M7 and clocks M4 to M7. Every layer keeps a quarter of its
# tracks in reserve for the detailed router, and the reserved M7 tracks are
# out of the grid already. M6 carries every wire that crosses the line
# buffers and has no cell pins, so it keeps less. The macro blockages reach
# one gcell beyond the macros, which leaves M2 to M4 beside the line buffers'
# edges to the wires that come down from M6 there.
proc set_routing_resources {} {
  source flow/outlines/$::env(OUTLINE).tcl
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M6 $m6_adjustment
  set_macro_extension 1
}

# One corner at a time, so that no figure pairs SS with FF.
proc report_clock_latency_summary {stage} {
  set report $::reports/${stage}.rpt
  file delete $report
  foreach corner {SS FF} {
    report_clock_skew -setup -corner $corner -digits 1 >> $report
    report_clock_skew -hold -corner $corner -digits 1 >> $report
  }
}

# Worst setup at SS and worst hold at FF, by clock, in the log and a report.
proc report_stage_timing {stage {clocks {clk_core fwd_clk hclk}}} {
  set report [open $::reports/${stage}_timing.rpt w]
  foreach clock $clocks {
    with_output_to_variable setup [list report_checks -path_delay max -corner SS -path_group $clock -format end -digits 1]
    with_output_to_variable hold [list report_checks -path_delay min -corner FF -path_group $clock -format end -digits 1]
    set setup_slack none
    set hold_slack none
    regexp {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)} $setup -> setup_slack
    regexp {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)} $hold -> hold_slack
    set line [format "TIMING %s %-9s setup at SS %8s ps, hold at FF %8s ps" $stage $clock $setup_slack $hold_slack]
    puts $line
    puts $report $line
  }
  with_output_to_variable tns {report_tns -digits 1}
  puts $report "SS and FF $tns"
  report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $::reports/${stage}_paths.rpt
  report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $::reports/${stage}_paths.rpt
  close $report
}
