source flow/setup.tcl
set database $build/6_final.odb
if {[info exists ::env(VIEW_DATABASE)]} {
  set database $::env(VIEW_DATABASE)
}
read_db $database

# ABSTRACT CHECK
# The LEF must leave every reserved M7 track free for the camera buses, with
# the layer's spacing on both sides, block the rest of M7, and hold a pin
# for each port.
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

proc check_abstract {lef} {
  set text [read [set handle [open $lef]]][close $handle]
  set units [dbu 1]
  set pins {}
  set m7_rects {}
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      lappend pins $name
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

  set space [[[[ord::get_db] getTech] findLayer M7] getSpacing]
  set tracks [reserved_m7_tracks]
  foreach track $tracks {
    lassign $track left right
    foreach rect $m7_rects {
      lassign $rect x1 x2
      if {$x1 < $right + $space && $x2 > $left - $space} {
        flow_error "an M7 obstruction covers the reserved M7 track at [microns $left] um"
      }
    }
  }
  set free [[[block] getDieArea] dx]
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
    flow_error "M7 is free over [microns $free] um of the width, beyond the [microns $kept] um of the reserved tracks"
  }

  set missing {}
  foreach bterm [[block] getBTerms] {
    if {[lsearch -exact $pins [$bterm getName]] < 0} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    flow_error "the abstract lacks [llength $missing] pins, among them [lrange $missing 0 4]"
  }
  puts "VIEWS abstract: [llength $pins] pins, [llength $tracks] reserved M7 tracks free, [llength $m7_rects] M7 obstructions"
}

if {[info exists ::env(VIEW_CHECK_LEF)]} {
  check_abstract $::env(VIEW_CHECK_LEF)
  exit
}
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# ABSTRACT
# Every layer that the block uses is blocked whole, save M7, whose block is
# cut into strips between the reserved tracks. Grown shapes would close
# those tracks, so the layer is drawn here from the reservation itself.
if {$corner eq "SS" && $mode eq "func"} {
  set whole_layers $build/views_whole_layers.lef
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

  set lines {}
  set layer ""
  set in_obs 0
  set m7_blocked 0
  foreach line [split [read [set handle [open $whole_layers]]][close $handle] \n] {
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
  set handle [open $views/$top.lef w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  file delete $whole_layers
  check_abstract $views/$top.lef
}

# LIBRARIES AND PARASITICS
# Each corner is written in a session of its own. With several corners
# loaded, the fast model takes the slow clock-to-output, which hides hold
# misses at the top.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The timing model counts an input's driving cell into every arc from that
# input, so the model is written from a copy of the mode's constraints
# without set_driving_cell. The lines are applied again for the SDC.
set ::clock_tree_built 1
set model_sdc $build/views_${mode}_model.sdc
set driving_cells {}
set kept {}
foreach line [split [read [set handle [open constraints/$mode.sdc]]][close $handle] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    if {[string index $line end] eq "\\"} {
      flow_error "set_driving_cell runs over several lines in constraints/$mode.sdc"
    }
    lappend driving_cells $line
  } else {
    lappend kept $line
  }
}
if {![llength $driving_cells]} {
  flow_error "constraints/$mode.sdc has no set_driving_cell line"
}
set handle [open $model_sdc w]
puts $handle [join $kept \n]
close $handle
read_strict_sdc $model_sdc

# TIMING MODEL
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $views/${top}_${mode}_$corner.lib
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
puts "VIEWS $mode $corner: setup [string trim $setup], hold [string trim $hold]"

# SDC
if {$corner eq "SS"} {
  foreach line $driving_cells {
    uplevel #0 $line
  }
  write_sdc $views/${top}_$mode.sdc
}
