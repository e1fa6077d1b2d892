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

proc flow_error {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

# Unconstrained endpoints and unclocked registers stop the flow.
proc check_constraints {stage} {
  set report $::reports/${stage}_check_setup.rpt
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set text [read [set handle [open $report]]][close $handle]
  if {[regexp -nocase {unconstrained|unclocked|no clock|not connected|loop} $text]} {
    puts $text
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
