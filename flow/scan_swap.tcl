# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same size and threshold under the same
# name. Both have only QN, so the function is unchanged with SE low. The
# masters differ in pin count, which swapMaster refuses, so each flop is made
# anew and its nets moved over. The reset synchronizers have asynchronous
# flops with no scan twin and stay as they are.
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  flow_error "the netlist has no scan_en net"
}

# The AHB reset-response flops answer transfers while hclk's reset is held,
# so they stay out of the chains.
set unscanned {u_ahb_regs.rst_last* u_ahb_regs.error_first* u_ahb_regs.hresp*}

set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue
  set keep 0
  foreach pattern $unscanned {
    if {[string match $pattern [$inst getName]]} {
      set keep 1
      dict incr kept $pattern
    }
  }
  if {$keep} continue
  set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    flow_error "the library has no SDFHx${size}_ASAP7_75t_$vt"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![string match DFFASRHQN* $master] && [$inst findITerm SE] eq "NULL"} {
    set keep 0
    foreach pattern $unscanned {
      set keep [expr {$keep || [string match $pattern [$inst getName]]}]
    }
    if {!$keep} {
      flow_error "flop [$inst getName] of $master has no scan twin"
    }
  }
}
foreach pattern $unscanned {
  if {![dict exists $kept $pattern]} {
    flow_error "no flop matches the unscanned pattern $pattern"
  }
}
puts "FLOORPLAN scan flops: $swapped, left out: [dict values $kept]"

# CLOCK GATE TEST ENABLES
# Synthesis ties the SE pin of the clock gates that it infers low. Every gate
# takes scan_en instead, so that it is transparent in shift.
set tied 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  if {[$test_pin getNet] eq $scan_enable} continue
  set old_net [$test_pin getNet]
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr tied
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIELO* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
}
puts "FLOORPLAN clock gates moved to scan_en: $tied"
