source flow/setup.tcl

set views $build/views
set work $build
if {[info exists ::env(VIEW_OUT)]} {
  set views $::env(VIEW_OUT)
  set work $::env(VIEW_OUT)
}

proc read_text {file} {
  if {![file readable $file]} {
    flow_error "cannot read $file"
  }
  return [read [set handle [open $file]]][close $handle]
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

proc stop_on_faults {faults} {
  foreach fault $faults {
    puts "FLOW ERROR: $fault"
  }
  if {[llength $faults]} {
    exit 1
  }
}

# CLOCK-TO-OUTPUT CHECK
# The first entry of each clock-to-output table of a timing view, the larger
# of rise and fall, by output, clock pin and early or late group.
proc clock_to_output {lib} {
  set found {}
  set depth 0
  set pin ""
  set group_depth -1
  foreach line [split [read_text $lib] \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    }
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set group_depth $depth
      set related ""
      set type ""
      set side late
      set first {}
      set table 0
    }
    if {$group_depth >= 0} {
      regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> related
      regexp {timing_type\s*:\s*(\w+)} $line -> type
      if {[regexp {sdf_cond} $line]} {
        set side early
      }
      if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
        set table 1
      } elseif {$table && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
        lappend first $value
        set table 0
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$group_depth >= 0 && $depth <= $group_depth} {
      if {$type eq "rising_edge" && [llength $first]} {
        dict set found [list $pin $related $side] [tcl::mathfunc::max {*}$first]
      }
      set group_depth -1
    }
  }
  if {![dict size $found]} {
    flow_error "$lib has no clock-to-output arc"
  }
  return $found
}

# The FF view must carry the FF clock-to-output on every arc. A fast view with
# the slow corner's figures hides hold misses at the top, so each arc must be
# well under the SS view's, at most this share of it.
set fast_share_limit 0.70

proc check_clock_to_output {slow_lib fast_lib label} {
  set slow [clock_to_output $slow_lib]
  set fast [clock_to_output $fast_lib]
  set faults {}
  set worst_share 0.0
  set worst_key ""
  dict for {key slow_time} $slow {
    lassign $key pin related side
    if {![dict exists $fast $key]} {
      lappend faults "$pin has a $side arc from $related in [file tail $slow_lib] but not in [file tail $fast_lib]"
      continue
    }
    set fast_time [dict get $fast $key]
    set share [expr {$fast_time / $slow_time}]
    if {$share > $worst_share} {
      set worst_share $share
      set worst_key $key
    }
    if {$share > $::fast_share_limit} {
      lappend faults [format "%s clock-to-output (%s, from %s) is %.1f ps at FF, %.0f%% of the %.1f ps at SS" \
        $pin $side $related $fast_time [expr {100 * $share}] $slow_time]
    }
  }
  foreach key [dict keys $fast] {
    if {![dict exists $slow $key]} {
      lappend faults "[lindex $key 0] has a [lindex $key 2] arc from [lindex $key 1] in [file tail $fast_lib] but not in [file tail $slow_lib]"
    }
  }
  stop_on_faults $faults
  lassign $worst_key pin related side
  puts [format "VIEWS %s clock-to-output: %d arcs, FF at most %.0f%% of SS (limit %.0f%%), at %s: FF %.1f ps, SS %.1f ps" \
    $label [dict size $slow] [expr {100 * $worst_share}] [expr {100 * $::fast_share_limit}] $pin \
    [dict get $fast $worst_key] [dict get $slow $worst_key]]
}

if {[info exists ::env(VIEW_CHECK_CLOCK_OUT)]} {
  lassign $::env(VIEW_CHECK_CLOCK_OUT) slow_lib fast_lib
  check_clock_to_output $slow_lib $fast_lib test
  exit
}

set database $build/6_final.odb
if {[info exists ::env(VIEW_DATABASE)]} {
  set database $::env(VIEW_DATABASE)
}
read_db $database

# ABSTRACT CHECK
# The LEF must leave every reserved M7 track free for the camera buses, with
# the layer's spacing on both sides, block the rest of M7, and hold a pin
# for each port on the edge of its interface.
set interfaces {
  link    west  {link_lane0* link_lane1* fwd_clk}
  axi4    north {axi_*}
  results east  {res_*}
  ahb     south {ahb_* hclk hrst_n irq}
  core    south {clk_core core_rst_n}
  test    south {scan_* test_mode fwd_rst_n}
}

proc reserved_m7_tracks {} {
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set die [[block] getDieArea]
  set tracks {}
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
      lappend tracks [list [$box xMin] [$box xMax]]
    }
  }
  if {![llength $tracks]} {
    flow_error "the database has no reserved M7 tracks"
  }
  return [lsort -integer -index 0 $tracks]
}

proc interface_of {port} {
  foreach {name edge patterns} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return [list $name $edge]
      }
    }
  }
  return {}
}

proc check_abstract {lef} {
  set units [dbu 1]
  set pins {}
  set m7_rects {}
  set section ""
  set pin ""
  foreach line [split [read_text $lef] \n] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      set size [list [expr {round($width * $units)}] [expr {round($height * $units)}]]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      dict set pins $pin {use SIGNAL rects {}}
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> use]} {
      dict set pins $pin use $use
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      dict with pins $pin {
        lappend rects [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
      }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[lindex $section 0] eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set section [list obs $layer]
    } elseif {$section eq {obs M7} && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
      lappend m7_rects [list [expr {round($x1 * $units)}] [expr {round($x2 * $units)}]]
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set section ""
    }
  }
  set faults {}

  # Outline
  set die [[block] getDieArea]
  if {![info exists size]} {
    lappend faults "the abstract has no SIZE"
    set size [list [$die dx] [$die dy]]
  } elseif {$size ne [list [$die dx] [$die dy]]} {
    lappend faults "the abstract is [microns [lindex $size 0]] by [microns [lindex $size 1]] um, the die [microns [$die dx]] by [microns [$die dy]] um"
  }
  lassign $size width height

  # Reserved M7 tracks
  set space [[[[ord::get_db] getTech] findLayer M7] getSpacing]
  set tracks [reserved_m7_tracks]
  set covered {}
  foreach track $tracks {
    lassign $track left right
    foreach rect $m7_rects {
      lassign $rect x1 x2
      if {$x1 < $right + $space && $x2 > $left - $space} {
        lappend covered [microns $left]
        break
      }
    }
  }
  if {[llength $covered]} {
    lappend faults "M7 obstructions cover [llength $covered] of the [llength $tracks] reserved M7 tracks, the first at [lindex $covered 0] um"
  }
  set free $width
  foreach rect $m7_rects {
    lassign $rect x1 x2
    set free [expr {$free - ($x2 - $x1)}]
  }
  set kept 0
  foreach track $tracks {
    lassign $track left right
    set kept [expr {$kept + $right - $left + 2 * $space}]
  }
  if {$free > $kept} {
    lappend faults "M7 is free over [microns $free] um of the width, beyond the [microns $kept] um of the reserved tracks"
  }

  # Pins by interface
  set missing {}
  foreach bterm [[block] getBTerms] {
    if {![dict exists $pins [$bterm getName]]} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    lappend faults "the abstract lacks [llength $missing] pins, among them [join [lrange [lsort -dictionary $missing] 0 4] {, }]"
  }
  set spans {}
  foreach name [lsort -dictionary [dict keys $pins]] {
    if {[dict get $pins $name use] in {POWER GROUND}} {
      continue
    }
    set interface [interface_of $name]
    if {![llength $interface]} {
      lappend faults "pin $name belongs to no interface"
      continue
    }
    lassign $interface group expected
    set rects [dict get $pins $name rects]
    if {![llength $rects]} {
      lappend faults "pin $name has no shape"
      continue
    }
    lassign [lindex $rects 0] x1 y1 x2 y2
    set edges {}
    if {$x1 <= 0} {lappend edges west}
    if {$x2 >= $width} {lappend edges east}
    if {$y1 <= 0} {lappend edges south}
    if {$y2 >= $height} {lappend edges north}
    if {![llength $edges]} {
      lappend faults "pin $name touches no edge of the block"
    } elseif {$expected ni $edges} {
      lappend faults "pin $name is on the [join $edges { and }] edge, not the $expected edge of the $group interface"
    }
    set position [expr {$expected in {west east} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
    if {![dict exists $spans $group]} {
      dict set spans $group [list $position $position 0]
    }
    lassign [dict get $spans $group] low high count
    dict set spans $group [list [expr {min($low, $position)}] [expr {max($high, $position)}] [incr count]]
  }
  stop_on_faults $faults

  puts "VIEWS abstract: [dict size $pins] pins, [llength $tracks] reserved M7 tracks free, [llength $m7_rects] M7 obstructions"
  foreach {group edge patterns} $::interfaces {
    if {[dict exists $spans $group]} {
      lassign [dict get $spans $group] low high count
      puts [format "VIEWS pins %-7s %-5s edge, %3d pins from %.3f to %.3f um" $group $edge $count \
        [microns $low] [microns $high]]
    }
  }
}

if {[info exists ::env(VIEW_CHECK_LEF)]} {
  check_abstract $::env(VIEW_CHECK_LEF)
  exit
}

set step $::env(VIEW_STEP)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set handoff_sdc $views/${top}_$mode.sdc
if {[info exists ::env(VIEW_HANDOFF_SDC)]} {
  set handoff_sdc $::env(VIEW_HANDOFF_SDC)
}
file mkdir $views

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
}

# TIMING FIGURES
# Worst slacks, the slack at every port and the worst endpoints of each path
# group, written so that two sessions can be compared line by line.
proc timing_figures {file} {
  set lines {}
  foreach {check side} {setup max hold min} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    lappend lines "worst $check [lindex $text end]"
  }
  with_output_to_variable text {report_tns -digits 3}
  lappend lines "total negative setup [lindex $text end]"
  set ports {}
  foreach port [get_ports *] {
    set slacks {}
    foreach side {max min} {
      if {[catch {get_property $port slack_$side} slack]} {
        set slack none
      }
      lappend slacks $slack
    }
    lappend ports [format "port %s setup %s hold %s" [get_full_name $port] {*}$slacks]
  }
  lappend lines {*}[lsort -dictionary $ports]
  foreach side {max min} {
    with_output_to_variable text [list report_checks -path_delay $side -group_path_count 20 -format end -digits 3]
    foreach line [split $text \n] {
      if {[string trim $line] ne ""} {
        lappend lines "$side [string trim $line]"
      }
    }
  }
  write_text $file [join $lines \n]\n
  return $lines
}

proc worst_of {lines} {
  set worst {}
  foreach line [lrange $lines 0 1] {
    lappend worst [lindex $line end]
  }
  return $worst
}

# HAND-OFF CONSTRAINTS
# The mode's constraints are run command by command, as read_sdc runs them,
# and written out with each variable replaced by its text. A helper call is
# replaced by the value it returns on this layout. Comments stay with the
# command after them, and those ahead of a block that this session skips
# are dropped, section labels aside.
proc handoff_object {word} {
  if {[regexp {^_[0-9a-f]+_p_(Pin|Port|Clock|Instance)$} $word -> kind]} {
    set query [dict get {Pin get_pins Port get_ports Clock get_clocks Instance get_cells} $kind]
    return "\[$query {[get_full_name $word]}\]"
  }
  if {[regexp {^_[0-9a-f]+_p_} $word]} {
    flow_error "a helper returned $word, which the hand-off SDC cannot name"
  }
  return $word
}

proc handoff_substitute {text} {
  set out ""
  set start 0
  while {[regexp -indices -start $start {(\{\*\})?\$(?:::)?([A-Za-z_][A-Za-z0-9_]*)} $text whole expand name]} {
    set variable [string range $text {*}$name]
    if {![info exists ::handoff_text($variable)]} {
      flow_error "the constraints use \$$variable, which has no text to write"
    }
    append out [string range $text $start [expr {[lindex $whole 0] - 1}]] $::handoff_text($variable)
    set start [expr {[lindex $whole 1] + 1}]
  }
  append out [string range $text $start end]
  return $out
}

proc handoff_commands {text} {
  set commands {}
  set chunk ""
  foreach line [split $text \n] {
    if {$chunk eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend commands [string trim $line]
      continue
    }
    append chunk $line \n
    if {[info complete $chunk] && ![regexp {\\\n$} $chunk]} {
      lappend commands [string trimright $chunk]
      set chunk ""
    }
  }
  if {$chunk ne ""} {
    flow_error "the constraints end inside a command: [string range $chunk 0 60]"
  }
  return $commands
}

proc section_label {line} {
  return [regexp {^# [A-Z0-9 -]+$} $line]
}

proc handoff_lines {text} {
  set out {}
  set comments {}
  foreach command [handoff_commands $text] {
    if {$command eq ""} {
      lappend out {*}$comments ""
      set comments {}
      continue
    }
    if {[string index $command 0] eq "#"} {
      lappend comments $command
      continue
    }
    regexp {^(\S+)} $command -> keyword
    switch -- $keyword {
      set {
        if {![regexp {^set\s+(?:::)?([A-Za-z_][A-Za-z0-9_]*)\s+(.*)$} $command -> variable value]} {
          flow_error "cannot read the assignment $command"
        }
        if {$variable in $::flow_globals} {
          flow_error "the constraints set $variable, a variable of the flow"
        }
        uplevel #0 $command
        if {[regexp {^\[\s*at_mean_arrival\s+(\S+)\s*\]$} $value -> clock]} {
          set words [lmap word [set ::$variable] {handoff_object $word}]
          set ::handoff_text($variable) [join $words " "]
          set reference [lsearch -exact [set ::$variable] -reference_pin]
          if {$reference >= 0} {
            set pin [get_full_name [lindex [set ::$variable] $reference+1]]
            lappend comments [format "# %s budgets count from %s, the register nearest the mean %s arrival (%.1f ps at %s)" \
              $clock $pin $clock [mean_clock_arrival $clock] $::corner]
          }
        } else {
          set ::handoff_text($variable) [handoff_substitute $value]
        }
      }
      source {
        uplevel #0 $command
      }
      if {
        if {[catch {llength $command} words] || $words != 3} {
          flow_error "only a plain if is understood in the constraints: [string range $command 0 60]"
        }
        lassign $command keyword condition body
        if {[uplevel #0 [list expr $condition]]} {
          set inner [handoff_lines [string trim [join [lmap line [split $body \n] {string trimleft $line}] \n]]]
        } else {
          set inner {}
        }
        if {[lsearch -regexp $inner {^[^#]}] >= 0} {
          lappend out {*}$comments {*}$inner
          set comments {}
        } else {
          set comments [lmap line $comments {expr {[section_label $line] ? $line : [continue]}}]
        }
      }
      default {
        if {$keyword in {proc foreach for while switch eval expr}} {
          flow_error "the constraints use $keyword, which the hand-off SDC cannot carry"
        }
        uplevel #0 $command
        lappend out {*}$comments [handoff_substitute $command]
        set comments {}
      }
    }
  }
  return [concat $out $comments]
}

proc write_handoff_sdc {source target} {
  set ::flow_globals [info globals]
  set lines {}
  foreach line [handoff_lines [read_text $source]] {
    if {$line ne "" || ([llength $lines] && [lindex $lines end] ne "")} {
      lappend lines $line
    }
  }
  if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
  }
  set header "# Generated from $source on the final layout by make views, and committed by make views-update. Do not edit."
  write_text $target [join [concat [list $header] $lines] \n]\n
}

# Read a copy of the hand-off SDC without set_driving_cell. The timing model
# counts an input's driving cell into every arc from that input, the clock
# ports included, so the top adds its own drivers.
proc read_model_sdc {file model_sdc} {
  set kept {}
  set driving_cells 0
  foreach line [split [read_text $file] \n] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr driving_cells
    } else {
      lappend kept $line
    }
  }
  if {!$driving_cells} {
    flow_error "$file has no set_driving_cell line"
  }
  write_text $model_sdc [join $kept \n]
  read_strict_sdc $model_sdc
}

# STEPS
# sdc: run the mode's constraints on the layout at SS and write the hand-off
# SDC. check: read the hand-off SDC alone in a new session, and compare the
# timing with the first. model: write one corner's timing model, and at SS
# in func the abstract.
switch -- $step {
  sdc {
    set ::clock_tree_built 1
    write_handoff_sdc constraints/$mode.sdc $handoff_sdc
    set figures [timing_figures $work/views_${mode}_constraints.timing]
    lassign [worst_of $figures] setup hold
    puts "VIEWS $mode $corner with constraints/$mode.sdc: setup $setup ps, hold $hold ps"
  }
  check {
    read_strict_sdc $handoff_sdc
    set figures [timing_figures $work/views_${mode}_handoff.timing]
    set reference [split [string trimright [read_text $work/views_${mode}_constraints.timing] \n] \n]
    lassign [worst_of $figures] setup hold
    puts "VIEWS $mode $corner with [file tail $handoff_sdc]: setup $setup ps, hold $hold ps"
    set faults {}
    foreach line $figures expected $reference {
      if {$line ne $expected} {
        lappend faults "with constraints/$mode.sdc \"$expected\", with [file tail $handoff_sdc] \"$line\""
      }
    }
    if {[llength $faults]} {
      puts "FLOW ERROR: the hand-off SDC times the layout differently in [llength $faults] lines"
      stop_on_faults [lrange $faults 0 9]
    }
    puts "VIEWS $mode $corner hand-off SDC: worst slacks, [llength [get_ports *]] port slacks and the worst endpoints agree"
  }
  model {
    read_model_sdc $handoff_sdc $work/views_${mode}_model.sdc
    set lib $views/${top}_${mode}_$corner.lib
    write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $lib
    write_text $lib "/* Generated from the final layout and [file tail $handoff_sdc] at $corner by make views, and committed by make views-update. Do not edit. */\n[read_text $lib]"
    with_output_to_variable setup {report_worst_slack -max -digits 1}
    with_output_to_variable hold {report_worst_slack -min -digits 1}
    puts "VIEWS $mode $corner model without port drivers: setup [lindex $setup end] ps, hold [lindex $hold end] ps"
    if {$corner eq "FF"} {
      check_clock_to_output $views/${top}_${mode}_SS.lib $lib $mode
    }
  }
  default {
    flow_error "unknown view step $step"
  }
}

# ABSTRACT
# Every layer that the block uses is blocked whole, save M7, whose block is
# cut into strips between the reserved tracks. Grown shapes would close
# those tracks, so the layer is drawn here from the reservation itself.
if {$step eq "model" && $corner eq "SS" && $mode eq "func"} {
  set whole_layers $work/views_whole_layers.lef
  write_abstract_lef -bloat_occupied_layers $whole_layers
  set space [[[[ord::get_db] getTech] findLayer M7] getSpacing]
  set die [[block] getDieArea]
  set strips {}
  set x [$die xMin]
  foreach track [reserved_m7_tracks] {
    lassign $track left right
    if {$left - $space > $x} {
      lappend strips [list $x [expr {$left - $space}]]
    }
    set x [expr {$right + $space}]
  }
  if {$x < [$die xMax]} {
    lappend strips [list $x [$die xMax]]
  }

  set lines [list "# Generated from the final layout by make views, and committed by make views-update. Do not edit."]
  set layer ""
  set in_obs 0
  set m7_blocked 0
  foreach line [split [read_text $whole_layers] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)LAYER\s+(\S+)} $line -> indent layer]} {
      lappend lines $line
      if {$layer eq "M7"} {
        incr m7_blocked
        foreach strip $strips {
          lassign $strip x1 x2
          lappend lines [format "%s RECT  %.3f %.3f %.3f %.3f ;" $indent [microns $x1] [microns [$die yMin]] \
            [microns $x2] [microns [$die yMax]]]
        }
      }
      continue
    }
    if {$in_obs && $layer eq "M7" && [regexp {^\s*RECT\s} $line]} {
      continue
    }
    lappend lines $line
  }
  if {$m7_blocked != 1} {
    flow_error "the abstract blocks M7 $m7_blocked times, once expected"
  }
  write_text $views/$top.lef [join $lines \n]
  file delete $whole_layers
  check_abstract $views/$top.lef
}
