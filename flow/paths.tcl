source flow/setup.tcl
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set database $::env(PATHS_DB)
set spef $::env(PATHS_SPEF)
set report $::env(PATHS_REPORT)
file delete -force $report

foreach input [list $database $spef] {
  if {![file exists $input]} {
    flow_error "no file $input"
  }
}

# LIBRARIES AND DATABASE
# One corner per session, as for the layout measurements.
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
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $spef

# CONSTRAINTS
# Each mode as sign-off reads it, with the test ports held.
set ::test_ports_free 0
set ::clock_tree_built 1
switch $mode {
  func {
    read_strict_sdc $::env(FUNC_SDC)
  }
  shift {
    read_strict_sdc $::env(SHIFT_SDC)
  }
  default {
    flow_error "no constraints for mode $mode"
  }
}
set_propagated_clock [all_clocks]

set handle [open $report.part w]
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "database $database"
puts $handle "parasitics spef $spef"

proc record {line} {
  puts $::handle $line
  puts $line
}

proc heading {text} {
  puts $::handle ""
  puts $::handle $text
}

proc check_name {delay} {
  return [expr {$delay eq "max" ? "setup" : "hold"}]
}

proc verdict {slack} {
  return [expr {$slack < 0 ? "violated" : "met"}]
}

# The unit is the first level of the flat name, as in the placed timing
# report. Ports have none.
proc unit {object} {
  if {[get_property $object is_port]} {
    return port
  }
  return [lindex [split [get_full_name $object] ./] 0]
}

# Worst paths first. A group that finds no path stops the report, because a
# missing figure must not read as a good one.
proc worst_paths {what delay count args} {
  if {[catch {find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args} found]} {
    flow_error "$what: $found"
  }
  if {![llength $found]} {
    flow_error "$what: no [check_name $delay] path found"
  }
  return [lrange $found 0 [expr {$count - 1}]]
}

proc path_fields {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  return [format "slack %.1f %s unit %s start %s end %s" [get_property $path slack] \
    [verdict [get_property $path slack]] [unit $end] [get_full_name $start] [get_full_name $end]]
}

# SRAM PIN GROUPS
# The SRAM views are typical only, so every figure here is an estimate, and
# setup must keep the plan's extra margin on top of sign-off.
if {$mode eq "func"} {
  set sram_margin 80
  set macro_cells [get_cells -filter "ref_name =~ fake*" *]
  if {[llength $macro_cells] != 11} {
    flow_error "[llength $macro_cells] SRAMs found, 11 expected"
  }
  set sram_delay [expr {$corner eq "SS" ? "max" : "min"}]
  set sram_check [check_name $sram_delay]
  heading "SRAM PIN GROUPS, [string toupper $sram_check] AT $corner (estimates on typical-only SRAM views, setup margin $sram_margin ps)"
  set short 0
  foreach cell [lsort [lmap cell $macro_cells {get_full_name $cell}]] {
    set groups {}
    foreach pin [get_pins -of_objects [get_cells $cell]] {
      set name [get_property $pin lib_pin_name]
      if {[get_property $pin is_clock]} {
        dict lappend groups clock $pin
      } elseif {[get_property $pin direction] eq "output"} {
        dict lappend groups read_data $pin
      } elseif {[string match *addr_in* $name]} {
        dict lappend groups address $pin
      } else {
        dict lappend groups write_data_enable $pin
      }
    }
    foreach group {clock read_data address write_data_enable} {
      if {![dict exists $groups $group]} {
        flow_error "$cell has no $group pins"
      }
    }
    foreach group {read_data address write_data_enable} {
      if {$group eq "read_data"} {
        set path [worst_paths "$cell $group" $sram_delay 1 -from [dict get $groups clock] -through [dict get $groups read_data]]
      } else {
        set path [worst_paths "$cell $group" $sram_delay 1 -to [dict get $groups $group]]
      }
      set slack [get_property $path slack]
      set margin -
      if {$sram_check eq "setup"} {
        set margin [expr {$slack < $sram_margin ? "short" : "kept"}]
        if {$slack < $sram_margin} {
          incr short
        }
      }
      record [format "PATHS %s %s sram %-28s %-17s %s estimate %-5s %s" $mode $corner $cell $group $sram_check \
        $margin [path_fields $path]]
    }
  }
  if {$sram_check eq "setup"} {
    record "PATHS $mode $corner sram_short $short of [expr {3 * [llength $macro_cells]}] groups under $sram_margin ps"
  }
}

# WORST PATHS BY CLOCK
# Setup at SS in func, hold at FF in both modes.
if {($mode eq "func" && $corner eq "SS") || $corner eq "FF"} {
  set delay [expr {$corner eq "SS" ? "max" : "min"}]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  heading "FIVE WORST [string toupper [check_name $delay]] PATHS BY CLOCK, $mode AT $corner"
  foreach clock $clocks {
    set rank 0
    foreach path [worst_paths "clock $clock" $delay 5 -path_group $clock] {
      incr rank
      record [format "PATHS %s %s worst %s %-8s %d %s" $mode $corner [check_name $delay] $clock $rank [path_fields $path]]
    }
    if {$rank < 5} {
      flow_error "clock $clock has only $rank [check_name $delay] paths"
    }
  }
}

# CLOCK GATES
# The enable of every gate is timed against the gate's own clock pin, which
# sees the edge before the registers behind it do. The registers behind the
# gates are found by walking each gated clock net through the tree's buffers.
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match *DF* $master]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

set gates {}
set sram_gates {}
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  lappend gates $inst
  if {[string match *u_write_gate* [$inst getName]] || [string match *u_read_gate* [$inst getName]] ||
      [regexp {\.u_(rw|cb|lb)[0-9]\.u_clock_gate\.} [$inst getName]]} {
    lappend sram_gates [$inst getName]
  }
}
if {![llength $gates] || [llength $sram_gates] != 13} {
  flow_error "[llength $gates] clock gates, [llength $sram_gates] of them at SRAMs, expected 13 at SRAMs"
}
if {$mode eq "func" && $corner eq "SS"} {
  heading "CLOCK GATE ENABLES, SETUP AT SS"
  set enable_pins [get_pins [lmap gate $gates {string cat [$gate getName] /ENA}]]
  set sram_enable_pins [get_pins [lmap gate $sram_gates {string cat $gate /ENA}]]
  record [format "PATHS %s %s gates %d clock gates, %d at SRAMs" $mode $corner [llength $gates] [llength $sram_gates]]
  set rank 0
  foreach path [worst_paths "clock gate enables" max 5 -to $enable_pins] {
    incr rank
    record [format "PATHS %s %s gate_enable setup %d %s" $mode $corner $rank [path_fields $path]]
  }
  record [format "PATHS %s %s sram_gate_enable setup %s" $mode $corner \
    [path_fields [worst_paths "SRAM clock gate enables" max 1 -to $sram_enable_pins]]]
}
if {$corner eq "FF"} {
  heading "REGISTERS BEHIND CLOCK GATES, HOLD AT FF, $mode"
  set gated {}
  foreach gate $gates {
    lappend gated {*}[gated_registers $gate]
  }
  set gated [lsort -unique $gated]
  if {![llength $gated]} {
    flow_error "no register found behind the clock gates"
  }
  record [format "PATHS %s %s gated_registers %d" $mode $corner [llength $gated]]
  set gated_pins [get_pins -of_objects [get_cells $gated] -filter "direction == input && is_clock == 0"]
  set rank 0
  foreach path [worst_paths "registers behind clock gates" min 5 -to $gated_pins] {
    incr rank
    record [format "PATHS %s %s gated_hold hold %d %s" $mode $corner $rank [path_fields $path]]
  }
}

# ROTATION INTEGRATOR
# The 32-bit add and saturate of angle, from increment and from angle itself,
# must close in one cycle.
if {$mode eq "func" && $corner eq "SS"} {
  heading "ROTATION INTEGRATOR, SETUP AT SS"
  set angle {}
  set increment {}
  foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    if {[regexp {^u_trajectory\.angle\\?\[[0-2]\\?\]\\?\[[0-9]+\\?\]} $name]} {
      lappend angle $cell
    } elseif {[regexp {^u_trajectory\.increment\\?\[[0-2]\\?\]\\?\[[0-9]+\\?\]} $name]} {
      lappend increment $cell
    }
  }
  if {[llength $angle] != 96 || [llength $increment] != 96} {
    flow_error "integrator registers: [llength $angle] angle and [llength $increment] increment bits, 96 each expected"
  }
  set angle_d [get_pins -of_objects $angle -filter "name == D"]
  set angle_q [get_pins -of_objects $angle -filter "direction == output"]
  set increment_q [get_pins -of_objects $increment -filter "direction == output"]
  set paths [list \
    increment_to_angle [worst_paths "integrator from increment" max 1 -from $increment_q -to $angle_d] \
    angle_to_angle [worst_paths "integrator loop" max 1 -from $angle_q -to $angle_d] \
    any_to_angle [worst_paths "integrator" max 1 -to $angle_d]]
  foreach {name path} $paths {
    record [format "PATHS %s %s integrator %-18s setup %s" $mode $corner $name [path_fields $path]]
  }
}

# PORT INTERFACES
# The external delay is read off the worst path, so the report shows the
# budget that the constraints set. Reset inputs are asynchronous and bounded
# apart, so they are no part of an interface.
set interfaces [dict create \
  func {link link_lane* axi axi_* results res_* ahb ahb_* interrupt irq} \
  shift {scan scan_*}]
set resets {*_rst_n *_aresetn}

proc external_path {what delay ports} {
  set direction [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  with_output_to_variable text [list report_checks -path_delay $delay $direction $ports -sort_by_slack -format full -digits 3]
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] ||
      ![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[v^]\s+)?(?:input|output) external delay} $text -> external] ||
      ![regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
    flow_error "$what: no [check_name $delay] path found"
  }
  return [format "slack %.1f %s external_delay %.1f start %s end %s" $slack [verdict $slack] [expr {abs($external)}] $start $end]
}

heading "PORT INTERFACES, SETUP AND HOLD AT $corner, $mode"
foreach {interface pattern} [dict get $interfaces $mode] {
  if {![llength [get_ports -quiet $pattern]]} {
    flow_error "interface $interface has no ports $pattern"
  }
  foreach direction {input output} {
    set ports {}
    foreach port [get_ports -quiet -filter "direction == $direction" $pattern] {
      set reset 0
      foreach reset_pattern $resets {
        if {[string match $reset_pattern [get_full_name $port]]} {
          set reset 1
        }
      }
      if {!$reset} {
        lappend ports $port
      }
    }
    if {![llength $ports]} {
      continue
    }
    foreach delay {max min} {
      record [format "PATHS %s %s port %-9s %-6s %-5s %s" $mode $corner $interface $direction [check_name $delay] \
        [external_path "$interface ${direction}s" $delay $ports]]
    }
  }
}

puts $handle ""
puts $handle "end"
close $handle
file rename -force $report.part $report
puts "PATHS $mode $corner written to $report"
