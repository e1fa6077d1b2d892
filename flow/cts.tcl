source flow/setup.tcl
read_corner_libraries
read_db $build/3_spares.odb
read_constraints
source_layout_hooks
source flow/outlines/$::env(OUTLINE).tcl

# CLOCK WIRES
# Clock nets are routed on M4 to M7, so the tree is sized for M5 wires rather
# than the platform's average clock layer.
# The clock slew limit is the sign-off's 60 ps at the typical corner. The
# tree is built at SS, where the same edges are slower, and its leaves aim at
# four fifths of the limit given here. With 60 ps at SS the base's clk_core
# tree took 11 levels and its last SRAM clock pin came 357 ps after the pin,
# past the 350 ps limit; 75 ps at SS took 30 ps off every clk_core sink with
# the same skew.
set_wire_rc -clock -layer M5
set_max_transition 75 -clock_path [all_clocks]

# SINKS KEPT OFF THE TREE
# The lane capture flops get their own spine and the SRAM clock gates are
# moved beside their macros once the trees stand, so both are taken off
# their clock nets while the tree builder runs. The net that each pin was on
# is kept.
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk wclk rclk CLK}} {
      return $iterm
    }
  }
  flow_error "no clock pin on [$inst getName]"
}

set capture_pins {}
foreach inst [[block] getInsts] {
  if {[regexp {^u_link_capture\.lane[01]_q} [$inst getName]]} {
    lappend capture_pins [clock_pin $inst]
  }
}
if {[llength $capture_pins] != 22} {
  flow_error "found [llength $capture_pins] lane capture flops, expected 22"
}
set fwd_net [[[block] findBTerm fwd_clk] getNet]
foreach iterm $capture_pins {
  if {[$iterm getNet] ne $fwd_net} {
    flow_error "capture flop [[$iterm getInst] getName] is not on the fwd_clk pin's net"
  }
  $iterm disconnect
}

# Each SRAM clock pin is driven by a clock gate of its own, which drives
# nothing else.
set sram_gates {}
foreach inst [macros] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set gated_net [$iterm getNet]
    set gate {}
    foreach load [$gated_net getITerms] {
      if {$load eq $iterm} continue
      if {[$load getIoType] eq "OUTPUT" && [string match ICG* [[[$load getInst] getMaster] getName]]} {
        set gate [$load getInst]
      } else {
        flow_error "[$inst getName]/[[$iterm getMTerm] getName] shares its clock net with [[$load getInst] getName]"
      }
    }
    if {$gate eq {}} {
      flow_error "[$inst getName]/[[$iterm getMTerm] getName] has no clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    lappend sram_gates [list $iterm $gate [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  }
}
if {[llength $sram_gates] != 13} {
  flow_error "found [llength $sram_gates] SRAM clock gates, expected 13"
}

# TREES
# The root net of each tree runs from the clock pin to the first buffer near
# the middle of its sinks, which for clk_core is the trunk from the south pin
# to the core centre. Root nets take the double-spacing rule at minimum width.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -apply_ndr root_only -sink_clustering_enable -balance_levels {*}$cts_options

# FWD_CLK SPINE
# One buffer in the middle of the capture column drives all 22 flops on a
# net of its own, so that the lanes see one edge. BUFx2 stages ahead of it
# delay the capture flops toward fwd_clk's mean arrival (see SPINE STAGES
# below). The chain starts with release 2.3's four stages, or with the
# count that the outline fixes.
set capture_x 0
set capture_y 0
foreach iterm $capture_pins {
  lassign [[$iterm getInst] getLocation] x y
  set capture_x [expr {$capture_x + $x}]
  set capture_y [expr {$capture_y + $y}]
}
set capture_x [expr {$capture_x / 22}]
set capture_y [expr {$capture_y / 22}]
set spine_net [odb::dbNet_create [block] fwd_clk_spine]
$spine_net setSigType CLOCK
set spine_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] fwd_clk_spine_buffer]
$spine_buffer setLocation [expr {$capture_x + [dbu 1.5]}] $capture_y
$spine_buffer setPlacementStatus PLACED
[$spine_buffer findITerm Y] connect $spine_net

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set delay_net $fwd_net
set spine_cells [list $spine_buffer]
set spine_first_stages [expr {$spine_stages eq "" ? 4 : $spine_stages}]
for {set stage 0} {$stage < $spine_first_stages} {incr stage} {
  set delay [odb::dbInst_create [block] $delay_master fwd_clk_spine_delay_$stage]
  $delay setLocation [expr {$capture_x + [dbu 1.5]}] [expr {$capture_y + [dbu [expr {1.08 * ($stage + 1)}]]}]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $delay_net
  set delay_net [odb::dbNet_create [block] fwd_clk_spine_net_$stage]
  $delay_net setSigType CLOCK
  [$delay findITerm Y] connect $delay_net
  lappend spine_cells $delay
}
[$spine_buffer findITerm A] connect $delay_net
foreach iterm $capture_pins {
  $iterm connect $spine_net
}

# SRAM CLOCK GATES
# Each SRAM's clock gate stands beside the macro's clock corner and is fed
# from the input of a leaf buffer of its own tree near it, so that the
# macro sees the edge its neighbouring flops see. The search stays on
# buffers, so that it never passes a clock gate into another tree. Leaves
# that drive only clock gates sit higher in the tree than those at the
# registers, so they are passed over.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[$iterm getInst] getMaster] eq "NULL"} continue
    if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc tree_leaf_inputs {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set below [[$inst findITerm Y] getNet]
    if {$below eq "NULL"} continue
    set deeper [tree_leaf_inputs $below]
    if {[llength $deeper]} {
      lappend found {*}$deeper
    } elseif {[drives_registers $below]} {
      lappend found $iterm
    }
  }
  return $found
}

# The macro's clock pin loads its gate with 25 fF, which the RTL's gate
# size drives in about 130 ps at SS. The strongest gate of the kit takes a
# third of that.
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set gate_count 0

# One SRAM gate to a feed net. Four gates and their long wires on one net
# slowed its driver so far that the gates and the flops under its other
# leaves came 25 ps after the rest of the tree.
set feeds_taken {}

# The SRAM columns have no registers beside them, so the nearest free leaf
# can lie 70 um away on a late branch, which put a macro clock pin 19 ps past
# every flop of the base. A feed is therefore chosen by its late arrival at
# SS on placed wires plus 0.15 ps a micron for the wire to the gate, the cost
# of that 70 um wire.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc feed_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r \S+:(\S+)} $text -> late]} {
    flow_error "no clock arrival at [get_full_name $pin]"
  }
  return $late
}
foreach entry $sram_gates {
  lassign $entry iterm gate net_name
  set source_net [[block] findNet $net_name]
  if {$source_net eq "NULL"} {
    flow_error "clock net $net_name of [$gate getName] is gone after the tree"
  }
  set leaves [tree_leaf_inputs $source_net]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {![llength $leaves]} {
    set feed $source_net
  } else {
    set best {}
    set best_cost inf
    foreach leaf $leaves {
      if {[dict exists $feeds_taken [[$leaf getNet] getName]]} continue
      lassign [[$leaf getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set cost [expr {[feed_arrival $leaf] + 0.15 * $distance / [dbu 1.0]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $leaf
      }
    }
    if {$best eq {}} {
      flow_error "no free leaf feed is left for [$gate getName]"
    }
    set feed [$best getNet]
    dict set feeds_taken [$feed getName] 1
  }
  $gate swapMaster $sram_gate_master
  $gate setLocation [expr {$pin_x - [dbu 3.0]}] $pin_y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $feed
  incr gate_count
  puts [format "CTS %s gated by %s, fed from %s" [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$gate getName] [$feed getName]]
}
puts "CTS SRAM clock gates: $gate_count"


detailed_placement
global_connect
foreach inst $spine_cells {
  $inst setPlacementStatus FIRM
}

# TIMING REPAIR
# The constraints are read again now that the tree exists, so that port
# budgets count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SPINE STAGES
# The port budgets count from fwd_clk's mean arrival at its registers, which
# the gated FIFO entries set, and sign-off holds the capture flops within 5%
# of the period (62.5 ps) of it. The target is that mean, at SS on placed
# wires, within 15 ps either way. A BUFx2 stage moves the capture flops by
# about 25 ps, so stages are added or taken off at the end of the chain, and
# the constraints read again, until they land in that band. An outline that
# fixes the count only has it reported.
proc fwd_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
  if {![regexp {\(fwd_clk \^\) r (\S+):(\S+)} $text -> early late]} {
    flow_error "no fwd_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc capture_arrival {} {
  set sum 0.0
  foreach iterm $::capture_pins {
    set sum [expr {$sum + [fwd_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]}]
  }
  return [expr {$sum / [llength $::capture_pins]}]
}

proc spine_delay {} {
  if {[llength $::spine_cells] == 1} {
    return 0.0
  }
  set first [lindex $::spine_cells 1]
  return [expr {[fwd_arrival [get_pins [$::spine_buffer getName]/A]] - [fwd_arrival [get_pins [$first getName]/A]]}]
}

set spine_band 15.0
set capture [capture_arrival]
set mean [mean_clock_arrival fwd_clk SS]
puts [format "CTS fwd_clk at SS: mean of the registers %.1f ps, capture flops %.1f ps with %d stages (%.1f ps without them)" \
  $mean $capture [expr {[llength $spine_cells] - 1}] [expr {$capture - [spine_delay]}]]
set direction 0
while {abs($capture - $mean) > $spine_band && $spine_stages eq ""} {
  set stages [expr {[llength $spine_cells] - 1}]
  set step [expr {$capture < $mean ? 1 : -1}]
  if {$step == -$direction || $stages + $step < 0 || $stages + $step > 10} {
    flow_error "no count of spine stages brings the capture flops within $spine_band ps of fwd_clk's mean"
  }
  set direction $step

  if {$step > 0} {
    set delay [odb::dbInst_create [block] $delay_master fwd_clk_spine_delay_$stages]
    $delay setLocation [expr {$capture_x + [dbu 1.5]}] [expr {$capture_y + [dbu [expr {1.08 * ($stages + 1)}]]}]
    $delay setPlacementStatus PLACED
    [$spine_buffer findITerm A] disconnect
    [$delay findITerm A] connect $delay_net
    set delay_net [odb::dbNet_create [block] fwd_clk_spine_net_$stages]
    $delay_net setSigType CLOCK
    [$delay findITerm Y] connect $delay_net
    [$spine_buffer findITerm A] connect $delay_net
    lappend spine_cells $delay
  } else {
    set delay [lindex $spine_cells end]
    set spine_cells [lrange $spine_cells 0 end-1]
    set feed [[$delay findITerm A] getNet]
    [$spine_buffer findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    set delay_net $feed
    [$spine_buffer findITerm A] connect $delay_net
  }
  detailed_placement
  global_connect
  foreach inst $spine_cells {
    $inst setPlacementStatus FIRM
  }
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set capture [capture_arrival]
  set mean [mean_clock_arrival fwd_clk SS]
  puts [format "CTS fwd_clk at SS: mean of the registers %.1f ps, capture flops %.1f ps with %d stages" \
    $mean $capture [expr {[llength $spine_cells] - 1}]]
}
set stages [expr {[llength $spine_cells] - 1}]
if {abs($capture - $mean) > $spine_band} {
  if {$spine_stages eq ""} {
    flow_error "the capture flops stay [format %.1f [expr {$capture - $mean}]] ps off fwd_clk's mean with $stages stages"
  }
  puts [format "CTS fwd_clk spine: %d stages, fixed by the outline, capture flops %+.1f ps from the mean, outside the band" \
    $stages [expr {$capture - $mean}]]
} else {
  puts [format "CTS fwd_clk spine: %d stages, capture flops %+.1f ps from the mean (band %.0f ps)" $stages [expr {$capture - $mean}] $spine_band]
}

report_clock_latency_summary 4_cts_latency
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_connect
check_placement -verbose
check_supplies 4_cts
check_constraints 4_cts
report_stage_timing 4_cts

write_db $build/4_cts.odb
