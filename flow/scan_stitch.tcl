# SCAN STITCHING
# Eight chains, stitched by place after the first global placement: chain 0
# holds the fwd_clk flops, chain 1 the hclk flops, and chains 2 to 7 share the
# clk_core flops evenly. No chain crosses a domain, so none needs a lockup
# latch.

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a register, through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    set cell [[$driver getInst] getMaster]
    switch -glob [$cell getName] {
      ICG* { set net [[[$driver getInst] findITerm CLK] getNet] }
      BUF* { set net [[[$driver getInst] findITerm A] getNet] }
      default { break }
    }
  }
  return ""
}

set domains {fwd_clk {} hclk {} clk_core {}}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    flow_error "scan flop [$inst getName] is clocked from '$port', not from a clock port"
  }
  dict lappend domains $port $inst
}

# Flops are ordered in a snake over bands 5 um high, west to east in even
# bands and back in odd ones, so that each chain's hops are short.
proc snake_sort {flops} {
  set band [dbu 5.0]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$row * 1000000000 + ($row % 2 ? -$x : $x)}] $inst]
  }
  return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

set chains [list [snake_sort [dict get $domains fwd_clk]] [snake_sort [dict get $domains hclk]]]
set core_flops [snake_sort [dict get $domains clk_core]]
set core_count [llength $core_flops]
for {set part 0} {$part < 6} {incr part} {
  set first [expr {$part * $core_count / 6}]
  set last [expr {($part + 1) * $core_count / 6 - 1}]
  lappend chains [lrange $core_flops $first $last]
}

# A chain never ends on a synchronizer's first stage, whose output may be
# metastable: the last other flop of the chain moves to its end instead.
proc is_first_stage {inst} {
  return [regexp {\.meta(\\?\[[0-9]+\\?\])?\$} [$inst getName]]
}

# Removes a net that nothing reads any more, with the cells that only fed it.
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} return
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_unloaded $input
  }
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_error "the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

set chain_report [open $reports/3_scan_chains.rpt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  if {![llength $flops]} {
    flow_error "scan chain $chain has no flops"
  }
  set index [expr {[llength $flops] - 1}]
  while {$index >= 0 && [is_first_stage [lindex $flops $index]]} {
    incr index -1
  }
  if {$index < 0} {
    flow_error "scan chain $chain holds only synchronizer first stages"
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "scan_q_[$inst getId]"]
      $output connect $previous
    }
  }

  # scan_out was tied low in the RTL: the port moves to the last flop's
  # output, and the tie and its buffers go.
  set scan_out [[block] findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  remove_unloaded $tied
  puts $chain_report "chain $chain [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  foreach inst $flops {
    puts $chain_report "  [$inst getName]"
  }
  puts [format "PLACE scan chain %d: %d flops, ends at %s" $chain [llength $flops] [[lindex $flops end] getName]]
}
close $chain_report
