source flow/setup.tcl
read_corner_libraries
read_db $::env(ECO_BASE)/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
read_spef -corner SS $::env(ECO_BASE)/6_final_SS.spef
read_spef -corner FF $::env(ECO_BASE)/6_final_FF.spef

# REVISION 2 AS A METAL-ONLY ECO
# LINK_ERRORS at 0x054 counts the event pulses that set STATUS LINK_ERROR and
# holds at 255, and ID reads version 2. Both are made of spare cells alone:
# the patch below is mapped onto free spares, the changed nets are routed
# again, and no base cell is added, removed, moved or resized.

# Names of registers may carry the escapes of the netlist they came from.
proc find_register {name} {
  set found {}
  foreach inst [[block] getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_error "[llength $found] registers named $name, one expected"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    flow_error "[$inst getName]/$pin is on no net"
  }
  return $net
}

# ANCHORS
# The nets of the base that the patch reads, found from the registers that
# drive or load them. Register outputs are QN, so most are complements.
set anchors [dict create]
set anchor_insts {}
proc anchor {signal inst pin} {
  dict set ::anchors $signal [pin_net $inst $pin]
  lappend ::anchor_insts $inst
}

anchor h_rst [find_register u_ahb_regs.rst_last] D
anchor event_n [find_register {u_event_sync.h_events[2]}] QN
for {set bit 0} {$bit < 10} {incr bit} {
  anchor word_n$bit [find_register "u_ahb_regs.word\[$bit\]"] QN
  set read_flop($bit) [find_register "u_ahb_regs.hrdata\[$bit\]"]
  anchor read_old$bit $read_flop($bit) D
}

# PATCH NETLIST
# One gate a line: spare kind, gate name, then pin and signal pairs. A signal
# is an anchor or a new net of the patch. The counter flops hold the count,
# so their QN pins give its complement count_n. The clear and the ID select
# have spare buffers of their own, so the base's h_rst net gains one load,
# and the count select is split in two halves to keep its slew down.
set patch {
  inv   event       {A event_n Y event}
  nor2  pair01      {A count_n0 B count_n1 Y pair01}
  nor2  pair23      {A count_n2 B count_n3 Y pair23}
  nor2  pair45      {A count_n4 B count_n5 Y pair45}
  nor2  pair67      {A count_n6 B count_n7 Y pair67}
  nand2 low_n       {A pair01 B pair23 Y low_n}
  nand2 high_n      {A pair45 B pair67 Y high_n}
  oai21 carry_n0    {A1 low_n A2 high_n B event Y carry_n0}
  nor2  carry1      {A carry_n0 B count_n0 Y carry1}
  inv   carry_n1    {A carry1 Y carry_n1}
  nor2  carry2      {A carry_n1 B count_n1 Y carry2}
  inv   carry_n2    {A carry2 Y carry_n2}
  nor2  carry3      {A carry_n2 B count_n2 Y carry3}
  inv   carry_n3    {A carry3 Y carry_n3}
  nor2  carry4      {A carry_n3 B count_n3 Y carry4}
  inv   carry_n4    {A carry4 Y carry_n4}
  nor2  carry5      {A carry_n4 B count_n4 Y carry5}
  inv   carry_n5    {A carry5 Y carry_n5}
  nor2  carry6      {A carry_n5 B count_n5 Y carry6}
  inv   carry_n6    {A carry6 Y carry_n6}
  nor2  carry7      {A carry_n6 B count_n6 Y carry7}
  xnor2 sum_n0      {A count_n0 B carry_n0 Y sum_n0}
  xnor2 sum_n1      {A count_n1 B carry_n1 Y sum_n1}
  xor2  sum_n2      {A count_n2 B carry2 Y sum_n2}
  xnor2 sum_n3      {A count_n3 B carry_n3 Y sum_n3}
  xor2  sum_n4      {A count_n4 B carry4 Y sum_n4}
  xnor2 sum_n5      {A count_n5 B carry_n5 Y sum_n5}
  xor2  sum_n6      {A count_n6 B carry6 Y sum_n6}
  xor2  sum_n7      {A count_n7 B carry7 Y sum_n7}
  buf4  h_rst_local {A h_rst Y h_rst_local}
  nor2  next0       {A h_rst_local B sum_n0 Y next0}
  nor2  next1       {A h_rst_local B sum_n1 Y next1}
  nor2  next2       {A h_rst_local B sum_n2 Y next2}
  nor2  next3       {A h_rst_local B sum_n3 Y next3}
  nor2  next4       {A h_rst_local B sum_n4 Y next4}
  nor2  next5       {A h_rst_local B sum_n5 Y next5}
  nor2  next6       {A h_rst_local B sum_n6 Y next6}
  nor2  next7       {A h_rst_local B sum_n7 Y next7}
  flop  count0      {D next0 QN count_n0}
  flop  count1      {D next1 QN count_n1}
  flop  count2      {D next2 QN count_n2}
  flop  count3      {D next3 QN count_n3}
  flop  count4      {D next4 QN count_n4}
  flop  count5      {D next5 QN count_n5}
  flop  count6      {D next6 QN count_n6}
  flop  count7      {D next7 QN count_n7}
  nand2 upper_a     {A word_n5 B word_n6 Y upper_a}
  nand2 upper_b     {A word_n7 B word_n8 Y upper_b}
  nor2  upper4      {A upper_a B upper_b Y upper4}
  nand2 upper_n     {A upper4 B word_n9 Y upper_n}
  nor2  ones02      {A word_n0 B word_n2 Y ones02}
  nand2 zeros13_n   {A word_n1 B word_n3 Y zeros13_n}
  nor2  lower_hit   {A word_n4 B zeros13_n Y lower_hit}
  nand2 lower_n     {A ones02 B lower_hit Y lower_n}
  nor2  select      {A lower_n B upper_n Y select}
  inv   select_n_low  {A select Y select_n_low}
  inv   select_n_high {A select Y select_n_high}
  nand2 zeros02_n   {A word_n0 B word_n2 Y zeros02_n}
  nor2  zeros0123   {A zeros02_n B zeros13_n Y zeros0123}
  nand2 id_lower_n  {A zeros0123 B word_n4 Y id_lower_n}
  nor2  id_select   {A id_lower_n B upper_n Y id_select}
  buf4  id_drive    {A id_select Y id_drive}
  inv   read_old_n0 {A read_old0 Y read_old_n0}
  oai21 read_new0   {A1 select_n_low A2 count_n0 B read_old_n0 Y read_new0}
  inv   read_old_n1 {A read_old1 Y read_old_n1}
  oai21 read_new1   {A1 select_n_low A2 count_n1 B read_old_n1 Y read_new1}
  inv   read_old_n2 {A read_old2 Y read_old_n2}
  oai21 read_new2   {A1 select_n_low A2 count_n2 B read_old_n2 Y read_new2}
  inv   read_old_n3 {A read_old3 Y read_old_n3}
  oai21 read_new3   {A1 select_n_low A2 count_n3 B read_old_n3 Y read_new3}
  inv   read_old_n4 {A read_old4 Y read_old_n4}
  oai21 read_new4   {A1 select_n_high A2 count_n4 B read_old_n4 Y read_new4}
  inv   read_old_n5 {A read_old5 Y read_old_n5}
  oai21 read_new5   {A1 select_n_high A2 count_n5 B read_old_n5 Y read_new5}
  nor2  hit6        {A select_n_high B count_n6 Y hit6}
  nor2  read_new_n6 {A read_old6 B hit6 Y read_new_n6}
  inv   read_new6   {A read_new_n6 Y read_new6}
  nor2  hit7        {A select_n_high B count_n7 Y hit7}
  nor2  read_new_n7 {A read_old7 B hit7 Y read_new_n7}
  inv   read_new7   {A read_new_n7 Y read_new7}
  inv   read_old_n8 {A read_old8 Y read_old_n8}
  nor2  read_new8   {A read_old_n8 B id_drive Y read_new8}
  nor2  read_new_n9 {A read_old9 B id_drive Y read_new_n9}
  inv   read_new9   {A read_new_n9 Y read_new9}
}

# FREE SPARES
# A spare is free while its output is open. Its group's tie net holds every
# input, and the flops' clock pins are on the clk_core tree.
set free [dict create]
set tie_nets {}
foreach inst [[block] getInsts] {
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind]} continue
  set output [expr {$kind eq "flop" ? "QN" : "Y"}]
  if {[[$inst findITerm $output] getNet] ne "NULL"} continue
  dict lappend free $kind $inst
}
foreach {kind name pins} $patch {
  if {![dict exists $free $kind]} {
    flow_error "no free spare of kind $kind"
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# MAPPING
# Each gate takes the nearest free spare of its kind to the mean place of
# what its signals already reach: the anchors' registers and the gates
# mapped before it. A gate that reaches nothing yet aims at the anchors'
# mean. Two more passes move each gate to the spare nearest its neighbours
# once all are mapped.
set home_x 0
set home_y 0
foreach inst $anchor_insts {
  lassign [center $inst] x y
  incr home_x $x
  incr home_y $y
}
set home [list [expr {$home_x / [llength $anchor_insts]}] [expr {$home_y / [llength $anchor_insts]}]]

set mapped [dict create]
proc signal_points {signal skip} {
  set points {}
  if {[dict exists $::anchors $signal]} {
    foreach iterm [[dict get $::anchors $signal] getITerms] {
      if {[$iterm isOutputSignal] || [lsearch -exact $::anchor_insts [$iterm getInst]] >= 0} {
        lappend points [center [$iterm getInst]]
      }
    }
  }
  foreach {kind name pins} $::patch {
    if {$name eq $skip || ![dict exists $::mapped $name]} continue
    if {[lsearch -exact [dict values $pins] $signal] >= 0} {
      lappend points [center [dict get $::mapped $name]]
    }
  }
  return $points
}

proc gate_target {name pins} {
  set points {}
  foreach {pin signal} $pins {
    lappend points {*}[signal_points $signal $name]
  }
  if {![llength $points]} {
    return $::home
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc take_spare {kind target} {
  lassign $target x y
  set best ""
  foreach inst [dict get $::free $kind] {
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_error "the spares of kind $kind are used up"
  }
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $best]
  return $best
}

foreach {kind name pins} $patch {
  dict set mapped $name [take_spare $kind [gate_target $name $pins]]
}
for {set pass 0} {$pass < 2} {incr pass} {
  foreach {kind name pins} $patch {
    dict lappend free $kind [dict get $mapped $name]
    dict unset mapped $name
    dict set mapped $name [take_spare $kind [gate_target $name $pins]]
  }
}

# REWIRING
# Used spares and their tie nets lose the hold that kept the repairs off
# them. Every net whose pins change is listed, and its wires are removed
# below so that the router draws it again.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

global_route -start_incremental

set nets [dict create]
proc signal_net {signal} {
  if {[dict exists $::anchors $signal]} {
    return [dict get $::anchors $signal]
  }
  if {![dict exists $::nets $signal]} {
    dict set ::nets $signal [odb::dbNet_create [block] eco1_$signal]
  }
  return [dict get $::nets $signal]
}

# The counter flops leave the clk_core tree for the nearest leaf net of the
# hclk tree: a net that a tree buffer drives, that loads registers and no
# buffer, and that the hclk pin reaches through buffers alone. As in the
# base, only leaves whose clock arrives within the middle 96% of the hclk
# registers' arrivals are taken, so that no count flop becomes the earliest
# or the latest sink.
proc clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The count flops' clock pins may slew no more than the worst hclk register
# of the base, which the sign-off's clock slew limit already passed.
set arrivals {}
set hclk_slew 0.0
foreach pin [all_registers -clock hclk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
  set hclk_slew [expr {max($hclk_slew, [get_property $pin slew_max])}]
}
if {[info exists ::env(ECO_CLOCK_SLEW_BOUND)]} {
  set hclk_slew $::env(ECO_CLOCK_SLEW_BOUND)
}
set arrivals [lsort -real $arrivals]
set early_bound [lindex $arrivals [expr {[llength $arrivals] / 50}]]
set late_bound [lindex $arrivals [expr {49 * [llength $arrivals] / 50}]]

set hclk_leaves {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver ""
  set registers {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $master
    } elseif {[string match BUF* [$master getName]]} {
      set leaf 0
    } elseif {[$master isSequential] && ![string match spare_* [[$iterm getInst] getName]]} {
      lappend registers $iterm
    }
  }
  if {!$leaf || ![llength $registers] || $driver eq "" || ![string match BUF* [$driver getName]]} continue
  if {[clock_root $net] ne "hclk"} continue
  set first [lindex $registers 0]
  set pin_name [string map {[ \\[ ] \\]} [[$first getInst] getName]]/[[$first getMTerm] getName]
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {$arrival < $early_bound || $arrival > $late_bound} continue
  lappend hclk_leaves [list $net $registers]
}
if {![llength $hclk_leaves]} {
  flow_error "no hclk leaf lies within the registers' arrivals"
}

# A leaf takes at most two count flops, so that no leaf's load grows by more
# than two clock pins.
set leaf_limit 2
set leaf_use [dict create]
proc nearest_hclk_net {inst} {
  lassign [center $inst] x y
  set best ""
  foreach leaf $::hclk_leaves {
    lassign $leaf net registers
    if {[dict exists $::leaf_use [$net getName]] && [dict get $::leaf_use [$net getName]] >= $::leaf_limit} continue
    foreach register $registers {
      lassign [center [$register getInst]] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    flow_error "every hclk leaf within the arrival band holds $::leaf_limit count flops"
  }
  dict incr ::leaf_use [$best getName]
  return $best
}

proc clock_load {net} {
  return [llength [$net getITerms]]
}

set used_groups {}
set clock_loads [dict create]
foreach {kind name pins} $patch {
  set inst [dict get $mapped $name]
  $inst setDoNotTouch 0
  regexp {^(spare_[0-9]+)_} [$inst getName] -> group
  set tie_net [[block] findNet ${group}_tie_lo]
  $tie_net setDoNotTouch 0
  touch $tie_net
  dict set used_groups $group 1
  foreach {pin signal} $pins {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [signal_net $signal]
    touch [signal_net $signal]
  }
  if {$kind eq "flop"} {
    set clock_pin [$inst findITerm CLK]
    set core_net [$clock_pin getNet]
    touch $core_net
    set hclk_net [nearest_hclk_net $inst]
    foreach net [list $core_net $hclk_net] {
      if {![dict exists $clock_loads [$net getName]]} {
        dict set clock_loads [$net getName] [clock_load $net]
      }
    }
    $clock_pin disconnect
    $clock_pin connect $hclk_net
    touch $hclk_net
  }
}

# The read data registers take the patched read value.
for {set bit 0} {$bit < 10} {incr bit} {
  set data_pin [$read_flop($bit) findITerm D]
  $data_pin disconnect
  $data_pin connect [signal_net read_new$bit]
}

# ROUTING
# The wires of every listed net are removed, and the router draws those nets
# again. A net that the detailed router leaves with a violation loses its
# wires and is routed once more.
set rerouted [dict create]
proc route_touched {} {
  dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set ::rerouted $name 1
  }
  set ::touched [dict create]
  global_connect
  global_route -end_incremental -congestion_report_file $::reports/5_eco1_congestion.rpt
  for {set attempt 0} {$attempt < 2} {incr attempt} {
    set drc_report $::reports/5_eco1_drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set faulty {}
    set handle [open $drc_report]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
        foreach source $sources {
          if {[regexp {^net:(.+)$} $source -> name] && [set net [[block] findNet $name]] ne "NULL"} {
            dict set faulty $name $net
          }
        }
      }
    }
    close $handle
    if {[file size $drc_report] == 0} {
      return
    }
    if {![dict size $faulty]} {
      flow_error "the detailed route left violations on no net that can be routed again, see $drc_report"
    }
    puts "ECO link errors: [dict size $faulty] nets with routing violations are routed again"
    global_route -start_incremental
    dict for {name net} $faulty {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict set ::rerouted $name 1
    }
    global_route -end_incremental -congestion_report_file $::reports/5_eco1_congestion.rpt
  }
  flow_error "routing violations remain after the detailed route, see $::reports/5_eco1_drc.rpt"
}
route_touched

# PATCH TIMING
# Setup at SS and hold at FF at every register that the patch feeds. An
# endpoint whose hold slack falls short of the margin gets the nearest free
# spare buffer in front of its pin, and the changed nets are routed again.
set hold_margin 5.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set endpoints {}
foreach {kind name pins} $patch {
  if {$kind eq "flop"} {
    lappend endpoints [dict get $mapped $name]
  }
}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend endpoints $read_flop($bit)
}

proc read_parasitics {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::build/5_eco1.spef
  read_spef -corner SS $::build/5_eco1.spef
  read_spef -corner FF $::build/5_eco1.spef
}

# The report lists the worst endpoint of each path group, so the least of
# its slacks is taken.
proc worst_slack {delay corner {pins {}}} {
  set command [list report_checks -path_delay $delay -corner $corner -format end -digits 1]
  if {[llength $pins]} {
    lappend command -to $pins
  }
  with_output_to_variable paths $command
  set slacks [regexp -all -inline {\s-?[0-9.]+ \((?:VIOLATED|MET)\)} $paths]
  if {![llength $slacks]} {
    flow_error "no $delay path found at $corner"
  }
  return [tcl::mathfunc::min {*}[lmap slack $slacks {lindex $slack 0}]]
}

proc data_pin {inst} {
  return [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/D]
}

# CLOCK SLEW
# A count flop whose clock pin slews more than the worst hclk register of
# the base gets a leaf of its own: the nearest free spare BUFx4, fed from
# the net that drives its leaf's buffer, so that the spare stands in for a
# leaf buffer and the flop's clock arrives with the other leaves'.
set clock_buffers 0
for {set round 0} {1} {incr round} {
  read_parasitics
  set slow {}
  foreach {kind name pins} $patch {
    if {$kind ne "flop"} continue
    set inst [dict get $mapped $name]
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    puts [format "ECO link errors: %s clock slew %.1f ps, base hclk registers at most %.1f ps" [$inst getName] $slew $hclk_slew]
    if {$slew > $hclk_slew} {
      lappend slow $inst
    }
  }
  if {![llength $slow]} break
  if {$round == 2} {
    flow_error "[llength $slow] count flops still slew over $hclk_slew ps at their clock pins after two rounds"
  }
  global_route -start_incremental
  foreach inst $slow {
    set buffer [take_spare buf4 [center $inst]]
    $buffer setDoNotTouch 0
    regexp {^(spare_[0-9]+)_} [$buffer getName] -> group
    set tie_net [[block] findNet ${group}_tie_lo]
    $tie_net setDoNotTouch 0
    touch $tie_net
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set local [odb::dbNet_create [block] eco1_clock_[incr clock_buffers]]
    $local setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $local
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $local
    touch $leaf
    touch $local
    dict set used_groups $group 1
    puts "ECO link errors: clock buffer [$buffer getName] in front of [$inst getName]/CLK"
  }
  route_touched
}
set hold_buffers 0
for {set round 0} {1} {incr round} {
  read_parasitics
  set short {}
  foreach inst $endpoints {
    if {[worst_slack min FF [data_pin $inst]] < $hold_margin} {
      lappend short $inst
    }
  }
  if {![llength $short]} break
  if {$round == 3} {
    flow_error "[llength $short] patched registers still miss the hold margin of $hold_margin ps after three rounds"
  }
  global_route -start_incremental
  foreach inst $short {
    set buffer [take_spare buf2 [center $inst]]
    $buffer setDoNotTouch 0
    regexp {^(spare_[0-9]+)_} [$buffer getName] -> group
    set tie_net [[block] findNet ${group}_tie_lo]
    $tie_net setDoNotTouch 0
    touch $tie_net
    set data [$inst findITerm D]
    set net [$data getNet]
    set delayed [odb::dbNet_create [block] eco1_hold_[incr hold_buffers]]
    $data disconnect
    $data connect $delayed
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    touch $net
    touch $delayed
    dict set used_groups $group 1
    puts "ECO link errors: hold buffer [$buffer getName] in front of [$inst getName]/D"
  }
  route_touched
}
check_placement -verbose
check_supplies 5_eco1
report_stage_timing 5_eco1

set endpoint_pins [lmap inst $endpoints {data_pin $inst}]
foreach {delay corner} {max SS min FF} {
  set slack [worst_slack $delay $corner $endpoint_pins]
  puts [format "ECO link errors: worst %s slack at %s into the patched registers %.1f ps" \
    [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack]
  if {$slack < 0} {
    flow_error "the patched registers miss $delay timing at $corner by [expr {-$slack}] ps"
  }
}
report_checks -path_delay max -corner SS -to $endpoint_pins -group_path_count 3 -format full_clock_expanded -digits 1 > $reports/5_eco1_paths.rpt
report_checks -path_delay min -corner FF -to $endpoint_pins -group_path_count 3 -format full_clock_expanded -digits 1 >> $reports/5_eco1_paths.rpt

# WHOLE BLOCK
# The count flops moved clock pins between leaves of both trees, which
# shifts the arrivals of the other registers there. Setup and hold are
# checked on every path of the block, not only the patched ones.
foreach {delay corner} {max SS min FF} {
  set slack [worst_slack $delay $corner]
  puts [format "ECO link errors: worst %s slack at %s in the block %.1f ps" \
    [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack]
  if {$slack < 0} {
    flow_error "the block misses $delay timing at $corner by [expr {-$slack}] ps after the ECO"
  }
}

# DRIVE
# Every pin of a rerouted net keeps its slew under 250 ps at the slow
# corner, well inside the library's limit, since only spare buffers could
# mend it later. Clock nets are left to the tree's own check.
set slew_bound 250.0
if {[info exists ::env(ECO_SLEW_BOUND)]} {
  set slew_bound $::env(ECO_SLEW_BOUND)
}
set worst_slew 0.0
dict for {name net} $rerouted {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match clknet_* $name]} continue
  foreach iterm [$net getITerms] {
    set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      flow_error "no slew at [get_full_name $pin]"
    }
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > $slew_bound} {
      flow_error "[get_full_name $pin] on rerouted net $name has a slew of $slew ps, over $slew_bound ps"
    }
  }
}
puts [format "ECO link errors: worst slew on a rerouted signal net %.1f ps" $worst_slew]

# RESULT
set report [open $reports/5_eco1.rpt w]
foreach {kind name pins} $patch {
  set inst [dict get $mapped $name]
  lassign [center $inst] x y
  puts $report [format "%-12s %-6s %-24s %7.2f %7.2f" $name $kind [$inst getName] [microns $x] [microns $y]]
}
dict for {name before} $clock_loads {
  puts $report [format "clock net %-28s %3d pins before, %3d after" $name $before [clock_load [[block] findNet $name]]]
}
set unscanned 0
foreach {kind name pins} $patch {
  if {$kind eq "flop"} {
    incr unscanned
    puts $report "unscanned [[dict get $mapped $name] getName]"
  }
}
set summary [format "ECO link errors: %d spares used from %d groups, %d hold buffers, %d clock buffers, %d nets rerouted, %d flops outside the scan chains" \
  [expr {[llength $patch] / 3 + $hold_buffers + $clock_buffers}] [dict size $used_groups] $hold_buffers $clock_buffers [dict size $rerouted] $unscanned]
puts $report $summary
close $report
puts $summary
write_db $build/5_eco1.odb
