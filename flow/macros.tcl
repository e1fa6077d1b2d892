# MACRO PLACEMENT
# The SRAMs' pins sit on their west edge in R0, with clock and address at the
# top, so the windows on the north edge are flipped to turn that corner
# south. Line buffers on the north edge stay in MY, with their read data at
# the bottom, facing the logic below.
set channel 8.0
set sad_width 40.0

set core [[block] getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]

set line_buffers {}
set windows {}
set current_blocks {}
set rings {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macros]] {
  set master [[$inst getMaster] getName]
  set unit [lindex [split [$inst getName] ./] 0]
  switch -glob $master:$unit {
    fakeram_256x128:u_pyramid { lappend line_buffers $inst }
    fakeram_256x64:u_pyramid { lappend line_buffers $inst }
    fakeram_256x128:* { lappend windows $inst }
    fakeram_256x64:* { lappend current_blocks $inst }
    fakeregfile_128x64:* { lappend rings $inst }
    default { flow_error "macro [$inst getName] of $master has no place in the floorplan" }
  }
}
foreach {group count} {line_buffers 3 windows 4 current_blocks 2 rings 2} {
  if {[llength [set $group]] != $count} {
    flow_error "expected $count macros for $group, found [llength [set $group]]"
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# The M4 pins must meet the M4 tracks (48 nm pitch from 12 nm), so y is
# snapped into the core to the nearest place where the centre of a signal
# pin lies on a track. A macro flipped in y (MX, R180) measures its pins
# from its top edge, which shifts that place by half a pitch here.
proc signal_pin_centre {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
    }
  }
  flow_error "[$master getName] has no M4 signal pin"
}

proc place_sram {inst x y orientation} {
  set pitch 0.048
  set track_offset 0.012
  set master [$inst getMaster]
  set centre [signal_pin_centre $master]
  if {$orientation in {MX R180}} {
    set centre [expr {[microns [$master getHeight]] - $centre}]
  }
  set base [expr {$track_offset - $centre}]
  set y_low [microns [[[block] getCoreArea] yMin]]
  set steps [expr {($y - $base) / $pitch}]
  set steps [expr {$y > $y_low + 1.0 ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  set y [expr {round(($base + $steps * $pitch) * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "FLOORPLAN macro %-36s %-18s %8.3f %8.3f %s" [$inst getName] [$master getName] $x $y $orientation]
}

lassign [macro_size [lindex $windows 0]] sram_width sram_height
lassign [macro_size [lindex $current_blocks 0]] block_width block_height
lassign [macro_size [lindex $rings 0]] ring_width ring_height

proc unit_macro {group name} {
  foreach inst $group {
    if {[string match *.$name.* [$inst getName]]} {
      return $inst
    }
  }
  flow_error "no macro of $name"
}

# Line buffers facing east, flush with the outline's edge, in columns from
# the west. A column may stack two short line buffers from the edge inward,
# and on the north edge it then takes the narrower strip, if there is one.
set x [expr {$core_x + $west_strip}]
set line_buffer_pairs {}
set previous_column {}
foreach column $line_buffer_columns {
  if {$line_buffer_row eq "south"} {
    set y $core_y
  } else {
    set y [expr {$core_y2 - $north_clearance}]
    if {[llength $column] > 1 && $stacked_clearance ne ""} {
      set y [expr {$core_y2 - $stacked_clearance}]
    }
  }
  set placed {}
  foreach name $column {
    set inst [unit_macro $line_buffers $name]
    if {$line_buffer_row eq "south"} {
      place_sram $inst $x $y $line_buffer_orientation
      set y [expr {$y + [lindex [macro_size $inst] 1] + $channel}]
    } else {
      place_sram $inst $x [expr {$y - [lindex [macro_size $inst] 1]}] $line_buffer_orientation
      set y [expr {$y - [lindex [macro_size $inst] 1] - $channel}]
    }
    lappend placed $inst
  }
  foreach west $previous_column {
    foreach east $placed {
      if {[[$west getBBox] yMax] > [[$east getBBox] yMin] && [[$east getBBox] yMax] > [[$west getBBox] yMin]} {
        lappend line_buffer_pairs $west $east
      }
    }
  }
  set previous_column $placed
  set x [expr {$x + $sram_width + $channel}]
}
set line_buffer_east [expr {$x - $channel}]

# Reference windows flush north, pairs facing the SAD region
set window_y [expr {$core_y2 - $north_clearance - $sram_height}]
set rw3_x [expr {$core_x2 - $sram_width}]
set rw2_x [expr {$rw3_x - $channel - $sram_width}]
set sad_x [expr {$rw2_x - $sad_width}]
set rw1_x [expr {$sad_x - $sram_width}]
set rw0_x [expr {$rw1_x - $channel - $sram_width}]
set rw2_y $window_y
if {$current_block_row eq "sad" && $stacked_clearance ne ""} {
  set rw2_y [expr {$core_y2 - $stacked_clearance - $sram_height}]
}
place_sram [lindex $windows 0] $rw0_x $window_y R180
place_sram [lindex $windows 1] $rw1_x $window_y R180
place_sram [lindex $windows 2] $rw2_x $rw2_y MX
place_sram [lindex $windows 3] $rw3_x $window_y MX

# Current blocks flush south, under the east pair of windows, or one under
# RW2 and one a channel inside the SAD region, facing each other
if {$current_block_row eq "east"} {
  place_sram [lindex $current_blocks 0] $rw2_x $core_y R0
  place_sram [lindex $current_blocks 1] $rw3_x $core_y R0
} else {
  place_sram [lindex $current_blocks 1] [expr {$sad_x + $channel}] $core_y MY
  place_sram [lindex $current_blocks 0] $rw2_x $core_y R0
}

# Sample rings flush south, beside the AHB pins. A ring pin is 24 nm of M4
# at the macro edge, and 24 nm further in start the M4 supply stripes with
# their end-of-line keep-out. A V4 via that the router drops on an M5 track
# crossing the pin must therefore keep its M4 enclosure inside the pin. With
# the pin half an M5 pitch wide that holds only for an M5 track on the pin's
# outer edge, so x is snapped to put one there. Pins, via and tracks are read
# from the database.
proc ring_x {inst x orientation} {
  set tech [[ord::get_db] getTech]
  set m4 [$tech findLayer M4]
  set m5 [$tech findLayer M5]
  set master [$inst getMaster]
  set width [$master getWidth]

  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m4} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set spans [lsort -unique $spans]
  if {[llength $spans] != 1} {
    flow_error "[$master getName] has M4 signal pins at [llength $spans] x spans, not one"
  }
  lassign [lindex $spans 0] pin_low pin_high
  if {$orientation in {MY R180}} {
    lassign [list [expr {$width - $pin_high}] [expr {$width - $pin_low}]] pin_low pin_high
  }
  if {$pin_low == 0} {
    set outer 0
    set inward 1
  } elseif {$pin_high == $width} {
    set outer $width
    set inward -1
  } else {
    flow_error "[$master getName] has its M4 pins off the macro edge"
  }
  set pin_width [expr {$pin_high - $pin_low}]

  set enclosure ""
  foreach via [$tech getVias] {
    if {[$via isDefault] && [$via getBottomLayer] eq $m4 && [$via getTopLayer] eq $m5} {
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $m4} {
          set enclosure [expr {([$box xMax] - [$box xMin]) / 2}]
        }
      }
    }
  }
  if {$enclosure eq ""} {
    flow_error "the technology has no default via from M4 to M5"
  }

  set grid [[block] findTrackGrid $m5]
  if {[$grid getNumGridPatternsX] != 1} {
    flow_error "M5 has [$grid getNumGridPatternsX] track patterns, not one"
  }
  lassign [$grid getGridPatternX 0] origin count pitch

  # An M5 track at offset u inward of the outer edge, and the next one a pitch
  # further in, land on the pin without overhang for w + e - p <= u <= w - e
  # (pin width w, enclosure e, pitch p). The middle of that window is taken.
  set spare [expr {$pitch / 2 - $enclosure}]
  if {$spare < 0} {
    flow_error "an M4 to M5 via overhangs [$master getName]'s pins on every M5 track"
  }
  set offset [expr {$pin_width - $pitch / 2}]
  set base [expr {$origin - $outer - $inward * $offset}]
  set x [dbu $x]
  set x [expr {$base + $pitch * int(ceil(double($x - $base) / $pitch))}]
  puts [format "FLOORPLAN ring %s: M5 track %.3f um in from the pin edge, enclosure %.3f um, %.3f um to spare" \
    [$inst getName] [microns $offset] [microns $enclosure] [microns $spare]]
  return [microns $x]
}

# The rings stand under RW0 and RW1, or at the outline's offset from the
# west edge.
if {$ring_offset eq ""} {
  set rg0_x $rw0_x
} else {
  set rg0_x [expr {$core_x + $ring_offset}]
}
set rg0_x [ring_x [lindex $rings 0] $rg0_x R0]
set rg1_x [ring_x [lindex $rings 1] [expr {$rg0_x + $ring_width + $channel}] R0]
place_sram [lindex $rings 0] $rg0_x $core_y R0
place_sram [lindex $rings 1] $rg1_x $core_y R0

check_macros $channel

# CHANNELS
# Soft blockages keep logic out of the channels between macros, which hold the
# pin escapes and the hold buffers of the SRAM inputs. Between line buffers
# on the south edge the blockage starts 1 um above the read data pins, at the
# foot of each east edge, so that their readers stand beside them. A net that
# crosses a line buffer can only take M6, the one horizontal layer above it,
# and those crossings overflowed M6 at the macros' edges.
proc read_pins_top {inst} {
  set top 0
  foreach iterm [$inst getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]]} {
      set top [expr {max($top, [[$iterm getBBox] yMax])}]
    }
  }
  if {!$top} {
    flow_error "[$inst getName] has no read data pins"
  }
  return [expr {$top + [dbu 1.0]}]
}

proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  $blockage setSoft
}
set block_pair $current_blocks
if {$current_block_row eq "sad"} {
  set block_pair [lreverse $current_blocks]
}
foreach {west east} [list {*}$line_buffer_pairs \
    {*}[lrange $windows 0 1] {*}[lrange $windows 2 3] {*}$block_pair {*}$rings] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set y_low [expr {max([$west_box yMin], [$east_box yMin])}]
  set y_high [expr {min([$west_box yMax], [$east_box yMax])}]
  if {$west in $line_buffers && $line_buffer_row eq "south"} {
    set y_low [expr {max($y_low, [read_pins_top $west])}]
  }
  soft_blockage [microns [$west_box xMax]] [microns $y_low] [microns [$east_box xMin]] [microns $y_high]
}

# The SAD region is the block's congestion peak, so an outline whose cells
# crowd the core holds its density down there.
if {$sad_max_density ne ""} {
  set sad_limit [odb::dbBlockage_create [block] [dbu $sad_x] [$core yMin] [dbu [expr {$sad_x + $sad_width}]] [$core yMax]]
  $sad_limit setMaxDensity $sad_max_density
}

# Below a north row of line buffers, each channel's nets fan out into the
# logic, so the cells there are held to half the density. The rows that the
# tap halo cuts, with their end caps, stay out of it.
if {$line_buffer_row eq "north"} {
  foreach {west east} $line_buffer_pairs {
    set mouth_top [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin]) - [dbu 1.5]}]
    set mouth [odb::dbBlockage_create [block] [[$west getBBox] xMax] [expr {$mouth_top - [dbu 6.0]}] \
      [[$east getBBox] xMin] $mouth_top]
    $mouth setMaxDensity 50
  }
}

# The band's traffic to its east end turns into the channel above the current
# blocks at the west corner of the first one. Where the outline asks for it,
# the cells around that corner are held to a lower density.
if {$block_corner_density ne ""} {
  set corner_box [[lindex $current_blocks 0] getBBox]
  set corner [odb::dbBlockage_create [block] [expr {[$corner_box xMin] - [dbu 6.0]}] [expr {[$corner_box yMax] - [dbu 6.0]}] \
    [expr {[$corner_box xMin] + [dbu 6.0]}] [expr {[$corner_box yMax] + [dbu 6.0]}]]
  $corner setMaxDensity $block_corner_density
}

# East of RG1 the rings' data nets come back over the macro from its west
# pins, beside the cells that read and write them. Where an outline asks for
# it, the cells in a box at the foot of that edge are held to half density,
# which leaves their tracks to those nets.
if {$ring_east_box ne ""} {
  lassign $ring_east_box east_width east_height
  set rg1_box [[lindex $rings 1] getBBox]
  set ring_east [odb::dbBlockage_create [block] [$rg1_box xMax] [$rg1_box yMin] \
    [expr {[$rg1_box xMax] + [dbu $east_width]}] [expr {[$rg1_box yMin] + [dbu $east_height]}]]
  $ring_east setMaxDensity 50
}

# RING PIN FIELD
# The register files have a signal pin on every third M4 track, between
# supply stripes that end 24 nm inside the macro. Each pin can only be left
# straight west on its own track, so a strip west of RG0 is kept free of
# cells for those escapes; RG1 has the channel for it. The strip starts
# west of the row ends that the tap halo leaves, where the end caps stand.
set ring_box [[lindex $rings 0] getBBox]
set row_end [expr {[microns [$ring_box xMin]] - 1.5}]
set escape 3.0
odb::dbBlockage_create [block] [dbu [expr {$row_end - $escape}]] [$ring_box yMin] [dbu $row_end] [$ring_box yMax]

# Where an outline asks for it, a strip of the channel at RG1's pins is kept
# free of cells too, so that the hold buffers of its inputs stand back from
# its escapes.
if {$ring_channel_escape ne ""} {
  set rg1_box [[lindex $rings 1] getBBox]
  set rg1_edge [expr {[microns [$rg1_box xMin]] - 1.5}]
  odb::dbBlockage_create [block] [dbu [expr {$rg1_edge - $ring_channel_escape}]] [$rg1_box yMin] [dbu $rg1_edge] [$rg1_box yMax]
}
