source flow/setup.tcl
read_libraries
read_db $build/3_place.odb
read_constraints

# SPARE GROUPS
# The core is cut into tiles of 27 um, and every tile that holds 20 placed
# flops or more gets one group for each 300 flops, rounded, at least one.
# A tile with several groups splits its flops by x, and each group stands at
# the centroid of its share.
set tile [dbu 27.0]
set least_flops 20
set flops_per_group 300
set reach 36.0
set core [[block] getCoreArea]

set flops {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  lappend flops $inst
}

set tiles {}
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
  dict lappend tiles $key [list $x $y [lindex [split [$inst getName] .] 0]]
}

set groups {}
foreach key [lsort -dictionary [dict keys $tiles]] {
  set members [lsort -integer -index 0 [dict get $tiles $key]]
  set count [llength $members]
  if {$count < $least_flops} continue
  set parts [expr {max(1, round(double($count) / $flops_per_group))}]
  for {set part 0} {$part < $parts} {incr part} {
    set share [lrange $members [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $share {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    lappend groups [list [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}]]
  }
}

# A sparse tile whose flops lie beyond reach of every group gets a group of
# its own, at the centroid of its flops.
foreach key [lsort -dictionary [dict keys $tiles]] {
  set members [dict get $tiles $key]
  if {[llength $members] >= $least_flops} continue
  set stranded 0
  foreach member $members {
    set nearest inf
    foreach group $groups {
      set nearest [expr {min($nearest, hypot([lindex $member 0] - [lindex $group 0], [lindex $member 1] - [lindex $group 1]))}]
    }
    if {[microns $nearest] > $reach} {
      set stranded 1
    }
  }
  if {!$stranded} continue
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 0]
    incr sum_y [lindex $member 1]
  }
  lappend groups [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# GROUP CONTENTS
# Cells are placed in the order given, each on the free sites nearest the
# group's centre, so the flops and complex gates stand closest.
set first_row {
  flop SDFHx1_ASAP7_75t_R 2
  xor2 XOR2x1_ASAP7_75t_R 1
  xnor2 XNOR2x1_ASAP7_75t_R 1
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
}
set second_row {
  nand2 NAND2x1_ASAP7_75t_R 4
  nor2 NOR2x1_ASAP7_75t_R 4
  inv INVx1_ASAP7_75t_R 4
  buf2 BUFx2_ASAP7_75t_R 1
  buf4 BUFx4_ASAP7_75t_R 1
  tie TIELOx1_ASAP7_75t_R 1
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    flow_error "the library has no $name"
  }
  return $master
}

# CONNECTIONS
# Every input is held low by the group's own tie cell, and no output is
# connected. Each flop is a sink of the clk_core tree, and its SE pin is on
# the scan_en net of the nearest scan flop, so that in shift it loads its
# tied SI like every other scan flop and stays out of the chains.
set core_clock [[[block] findBTerm clk_core] getNet]
set scan_flops {}
foreach inst $flops {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

proc nearest_scan_enable {x y} {
  set best ""
  set best_distance 0
  foreach inst $::scan_flops {
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [[$best findITerm SE] getNet]
}

# FREE SITES
# The spares go only into sites that no cell holds, so that the placement
# of every other cell, and the tree built on it, stay exactly as before.
# Each row keeps its list of free spans.
set rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict set rows $row [list [list [$box xMin] [$box xMax]]]
}
proc row_spans_without {spans low high} {
  set kept {}
  foreach span $spans {
    lassign $span start end
    if {$end <= $low || $start >= $high} {
      lappend kept $span
      continue
    }
    if {$start < $low} {
      lappend kept [list $start $low]
    }
    if {$end > $high} {
      lappend kept [list $high $end]
    }
  }
  return $kept
}
set row_by_y {}
foreach row [dict keys $rows] {
  dict lappend row_by_y [[$row getBBox] yMin] $row
}
# Hard placement blockages need not start on a row, so any row they touch
# loses the span.
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set taken {}
foreach inst [[block] getInsts] {
  set box [$inst getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box yMin]]
}
foreach blockage [[block] getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$box yMin] - $row_height + 1}]]
  }
}
foreach box $taken {
  lassign $box x_min y_min x_max y_max lowest_row
  dict for {y row_list} $row_by_y {
    if {$y < $lowest_row || $y >= $y_max} continue
    foreach row $row_list {
      dict set rows $row [row_spans_without [dict get $rows $row] $x_min $x_max]
    }
  }
}

proc place_free {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [dict keys $::rows] {
    set box [$row getBBox]
    set row_distance [expr {abs([$box yMin] - $y)}]
    if {[llength $best] && $row_distance >= [lindex $best 0]} continue
    set site [[$row getSite] getWidth]
    foreach span [dict get $::rows $row] {
      lassign $span start end
      if {$end - $start < $width} continue
      set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
      set left [expr {[$box xMin] + (($left - [$box xMin] + $site - 1) / $site) * $site}]
      if {$left + $width > $end} continue
      set distance [expr {$row_distance + abs($left + $width / 2 - $x)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $row $left]
      }
    }
  }
  if {![llength $best]} {
    flow_error "no free site for [$inst getName]"
  }
  lassign $best distance row left
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  dict set ::rows $row [row_spans_without [dict get $::rows $row] $left [expr {$left + $width}]]
}

set spare_area 0.0
set spare_cells 0
set group_index 0
set report [open $reports/3_spares.rpt w]
foreach group $groups {
  lassign $group center_x center_y
  set prefix [format spare_%02d $group_index]
  set tie_net [odb::dbNet_create [block] ${prefix}_tie_lo]
  set tie [odb::dbInst_create [block] [find_master TIELOx1_ASAP7_75t_R] ${prefix}_tie]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]

  foreach contents [list $first_row $second_row] {
    foreach {kind name count} $contents {
      set master [find_master $name]
      for {set index 0} {$index < $count} {incr index} {
        if {$kind eq "tie"} {
          set inst $tie
        } else {
          set inst [odb::dbInst_create [block] $master ${prefix}_${kind}_$index]
          lappend cells $inst
        }
        place_free $inst $center_x $center_y
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
          switch [[$iterm getMTerm] getName] {
            CLK { $iterm connect $core_clock }
            SE { $iterm connect [nearest_scan_enable $center_x $center_y] }
            default { $iterm connect $tie_net }
          }
        }
      }
    }
  }

  # The gates and the tie are held against the repairs; the flops stay free,
  # since the tree builder must be able to reach them.
  $tie_net setDoNotTouch 1
  foreach inst $cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr spare_cells
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  puts $report [format "group %s at %.1f %.1f, %d cells" $prefix [microns $center_x] [microns $center_y] [llength $cells]]
  incr group_index
}

# Nothing is legalized: every spare already stands on free sites.
global_connect
check_placement -verbose
check_supplies 3_spares

# REACH
# Every flop must have a group, at the centroid of its cells as placed,
# within the reach above.
set centers {}
for {set index 0} {$index < $group_index} {incr index} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[block] getInsts] {
    if {![string match [format spare_%02d_* $index] [$inst getName]]} continue
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  lappend centers [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set unit_reach {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set nearest {}
  foreach center $centers {
    set distance [microns [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1])}]]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  if {![dict exists $unit_reach $unit] || [dict get $unit_reach $unit] < $nearest} {
    dict set unit_reach $unit $nearest
  }
}
set worst 0.0
dict for {unit distance} $unit_reach {
  puts $report [format "unit %s farthest flop %.1f um from a group" $unit $distance]
  set worst [expr {max($worst, $distance)}]
}

set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set summary [format "PLACE spares: %d groups, %d cells, %.1f um2 (%.2f%% of %.1f um2 of cells), farthest flop %.1f um from a group" \
  $group_index $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area $worst]
puts $report $summary
close $report
puts $summary
if {$worst > $reach} {
  flow_error "a flop stands [format %.1f $worst] um from the nearest spare group, more than $reach um"
}
check_constraints 3_spares

write_db $build/3_spares.odb
write_def $build/3_spares.def
