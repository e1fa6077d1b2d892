foreach name {LEFS LIBS DEF SPEF ACTIVITY PORTS_SDC CLOCK_PORTS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "POWER ERROR: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(LEFS) $::env(LIBS) $::env(DEF) $::env(SPEF) $::env(ACTIVITY) $::env(PORTS_SDC)] {
  if {![file readable $file]} {
    puts "POWER ERROR: cannot read $file"
    exit 1
  }
}

# DESIGN
foreach lef $::env(LEFS) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)
namespace eval ::so {}
source $::env(ACTIVITY)

set block [ord::get_db_block]
set scene [sta::cmd_scene]

# CLOCK NETWORK
# Every cell reached from a clock port before a register, a macro or a clock
# gate's enable is part of the clock network. Its level is "above" until the
# walk passes a clock gate, and "below" after it.
array set level {}
array set clock_of {}
array set net_level {}
array set flop_clock {}
set clock_nets {}
set sinks {}

proc walk {net lvl clock} {
  global level clock_of net_level clock_nets sinks flop_clock
  if {[info exists net_level([$net getName])]} return
  set net_level([$net getName]) $lvl
  lappend clock_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend sinks [list $name macro $pin]
      continue
    }
    set cell [$master getName]
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell]} {
      lappend sinks [list $name flop $pin]
      set flop_clock($name) [list $clock [expr {$lvl eq "above" ? "ungated" : "gated"}]]
      continue
    }
    if {[regexp {^ICG} $cell]} {
      if {$pin ne "CLK"} continue
      set level($name) gate
      set clock_of($name) $clock
      walk [[$inst findITerm GCLK] getNet] below $clock
      continue
    }
    if {![info exists level($name)]} {
      set level($name) $lvl
      set clock_of($name) $clock
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        walk [$out getNet] $lvl $clock
      }
    }
  }
}

foreach clock $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    puts "POWER ERROR: no port $clock"
    exit 1
  }
  walk [$bterm getNet] above $clock
}
puts "POWER clock network: [array size level] cells, [llength $clock_nets] nets, [llength $sinks] sinks"

# UNITS
# The netlist is flat and only registers keep their unit's name, so a gate
# belongs to the unit of the first register or macro that it reaches. Clock
# buffers above the gates serve every unit.
interp recursionlimit {} 20000
array set unit {}

proc named_unit {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)[.]} $name -> head]} {
    return $head
  }
  return "(top)"
}

proc cell_unit {inst} {
  global unit
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists unit($name)]} {
    return $unit($name)
  }
  set unit($name) "(top)"
  set found [named_unit $name]
  set master [$inst getMaster]
  if {$found eq "(top)" && ![$master isBlock] && ![regexp {^(SDF|DFF)} [$master getName]]} {
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      foreach load [[$out getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set next [cell_unit [$load getInst]]
        if {$next ne "(top)"} {
          set found $next
          break
        }
      }
      if {$found ne "(top)"} break
    }
  }
  set unit($name) $found
  return $found
}

foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[info exists level($name)] && $level($name) eq "above"} {
    set unit($name) "(clock tree)"
  }
}
foreach inst [$block getInsts] {
  cell_unit $inst
}

# INSTANCES
# Each leaf cell's power is taken once with the workload's activity, and the
# registers once more with their data pins held, which leaves the power that
# the clock pin alone draws.
set flops {}
set table [open $::env(OUT)/instances.tsv w]
puts $table "instance\tcell\tunit\tclock\tlevel\tinternal_w\tswitching_w\tleakage_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set lvl -
  set clock -
  if {[info exists level($name)]} {
    set lvl $level($name)
    set clock $clock_of($name)
  }
  set owner "(top)"
  if {[info exists unit($name)]} {
    set owner $unit($name)
  }
  puts $table [join [list $name $cell $owner $clock $lvl $internal $switching $leakage] \t]
  if {[regexp {^(SDF|DFF)} $cell]} {
    lappend flops $inst
  }
}
close $table

set held [open $::env(OUT)/clock_pins.tsv w]
puts $held "instance\tcell\tclock\tpath\tinternal_w\tleakage_w"
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {[lindex [split [get_full_name $pin] /] end] eq "CLK"} continue
    set duty 0
    set key [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($key)]} {
      set duty [lindex $::so::activity($key) 1]
    }
    sta::set_power_pin_activity $pin 0 $duty
  }
}
foreach inst $flops {
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set name [string map {\\ {}} [get_full_name $inst]]
  set clock {- unclocked}
  if {[info exists flop_clock($name)]} {
    set clock $flop_clock($name)
  }
  puts $held [join [list $name [get_property $inst ref_name] {*}$clock $internal $leakage] \t]
}
close $held

# CLOCK NETS
# A net's switching power is charged to its driver. It is split here by the
# share of wire and of each sink's pin in the net's capacitance.
set nets [open $::env(OUT)/clock_nets.tsv w]
puts $nets "net\tlevel\tdriver\twire_f\tpin_f\tsinks_pf"
foreach net $clock_nets {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net eq ""} {
    puts "POWER ERROR: net [$net getName] is not in the timing graph"
    exit 1
  }
  set wire [$sta_net wire_capacitance $scene max]
  set pins [$sta_net pin_capacitance $scene max]
  set driver -
  set loads {}
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst_name
      continue
    }
    set key [[[$iterm getInst] getMaster] getName]/$pin_name
    if {![info exists pin_cap($key)]} {
      set lib_pin [get_lib_pins -quiet $key]
      set pin_cap($key) 0
      if {$lib_pin ne ""} {
        set pin_cap($key) [get_property [lindex $lib_pin 0] capacitance]
      }
    }
    lappend loads "$inst_name/$pin_name=$pin_cap($key)"
  }
  if {$driver eq "-" && [$net getBTerms] ne ""} {
    set driver port:[[lindex [$net getBTerms] 0] getName]
  }
  puts $nets [join [list [$net getName] $net_level([$net getName]) $driver $wire $pins [join $loads " "]] \t]
}
close $nets
puts "POWER written to $::env(OUT)"
