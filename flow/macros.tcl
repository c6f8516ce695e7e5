# macros along the north edge, west to east, in their own orientation or
# mirrored; their pins are on one side edge on M4, so each pin edge faces a
# routing channel that is sized by the pins facing it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set replay [concat [macros_of $block fakeram_256x128] [macros_of $block fakeram7_256x32]]
set remap [macros_of $block fakeram7_256x34]
set metadata [macros_of $block fakeregfile_128x64]
set response [macros_of $block fakeram_256x64]
foreach {unit count} [list replay 3 remap 2 metadata 2 response 8] {
  if {[llength [set $unit]] != $count} {
    error "macros: $count $unit macros expected, [llength [set $unit]] found"
  }
}

# vertical tracks per micron on the layers that a channel offers
set tracks_per_um 0.0
foreach layer {M3 M5 M7} {
  set pitch [[[ord::get_db_tech] findLayer $layer] getPitchX]
  set tracks_per_um [expr {$tracks_per_um + $dbu / double($pitch)}]
}

proc signal_pins {block name} {
  set count 0
  foreach mterm [[[$block findInst $name] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

proc channel_width {block names} {
  global tracks_per_um macro_channel_fill
  set pins 0
  foreach name $names {
    incr pins [signal_pins $block $name]
  }
  set width [expr {$pins / ($tracks_per_um * $macro_channel_fill)}]
  return [expr {0.054 * ceil($width / 0.054)}]
}

proc macro_width {block name} {
  global dbu
  return [expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
}

# Whether an M5 track crosses a column of pins, from x0 to x1 in um. A via
# dropped from such a track onto a register file's pins reaches the macro's
# own M4 supply stripes beside them, so those macros keep their pins clear.
proc track_over_pins {block x0 x1} {
  global dbu
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
  foreach track [$grid getGridX] {
    if {$track >= round($x0 * $dbu) && $track <= round($x1 * $dbu)} {
      return 1
    }
  }
  return 0
}

# The macros' M4 pins sit on the M4 track grid of a macro placed at a
# multiple of the track pitch, so each macro's bottom edge is kept on one, at
# or below the given height. Off the grid, their pins have no access point.
proc on_track_y {block y} {
  global dbu
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
  set tracks [$grid getGridY]
  set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set units [expr {round($y * $dbu)}]
  return [expr {($units / $step) * $step / double($dbu)}]
}

proc clear_of_tracks {block name x pin_x0 pin_x1} {
  global pins_between_tracks
  if {[lsearch -exact $pins_between_tracks [[[$block findInst $name] getMaster] getName]] < 0} {
    return $x
  }
  for {set step 0} {$step < 8} {incr step} {
    if {![track_over_pins $block [expr {$x + $pin_x0}] [expr {$x + $pin_x1}]]} {
      return $x
    }
    set x [expr {$x + 0.006}]
  }
  error "macros: no place clear of the M5 tracks for $name"
}

# a pair faces one channel (west macro mirrored), a single macro faces east
set units [list \
  [list [lindex $replay 0] [lindex $replay 1]] \
  [list [lindex $replay 2]] \
  [list [lindex $remap 0] [lindex $remap 1]] \
  [list [lindex $metadata 0] [lindex $metadata 1]] \
  [list [lindex $response 0] [lindex $response 1]] \
  [list [lindex $response 2] [lindex $response 3]] \
  [list [lindex $response 4] [lindex $response 5]] \
  [list [lindex $response 6] [lindex $response 7]]]

set unit_width {}
foreach unit $units {
  set width [channel_width $block $unit]
  foreach name $unit {
    set width [expr {$width + [macro_width $block $name]}]
  }
  lappend unit_width $width
}

# replay and remap from the west edge over the request pins, the response
# data from the east edge, the metadata between them near the middle
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set west_end $core_x0
foreach width [lrange $unit_width 0 2] {
  set west_end [expr {$west_end + $width + $macro_back_gap}]
}
set east_start $core_x1
foreach width [lrange $unit_width 4 7] {
  set east_start [expr {$east_start - $width - $macro_back_gap}]
}
set metadata_width [lindex $unit_width 3]
set metadata_x [expr {($core_x0 + $core_x1 - $metadata_width) / 2}]
set metadata_x [expr {max($metadata_x, $west_end + 2 * $macro_halo)}]
set metadata_x [expr {min($metadata_x, $east_start - 2 * $macro_halo - $metadata_width)}]
if {$metadata_x < $west_end + $macro_halo} {
  error [format "macros: the row needs %.2f um more than the core's width" \
    [expr {$west_end + $macro_halo - $metadata_x}]]
}
set unit_x [list $core_x0]
foreach width [lrange $unit_width 0 1] {
  lappend unit_x [expr {[lindex $unit_x end] + $width + $macro_back_gap}]
}
lappend unit_x $metadata_x
set x [expr {$east_start + $macro_back_gap}]
foreach width [lrange $unit_width 4 7] {
  lappend unit_x $x
  set x [expr {$x + $width + $macro_back_gap}]
}

# place each unit, and keep cells out of its channel and the gap after it
set blockages {}
foreach unit $units x $unit_x width $unit_width {
  set left [lindex $unit 0]
  set left_height [expr {[[[$block findInst $left] getMaster] getHeight] / double($dbu)}]
  set left_width [macro_width $block $left]
  set x [clear_of_tracks $block $left $x [expr {$left_width - 0.024}] $left_width]
  place_macro -macro_name $left -orientation MY -exact \
    -location [list $x [on_track_y $block [expr {$core_y1 - $left_height}]]]
  set bottom [on_track_y $block [expr {$core_y1 - $left_height}]]
  if {[llength $unit] == 2} {
    set right [lindex $unit 1]
    set right_width [macro_width $block $right]
    set right_height [expr {[[[$block findInst $right] getMaster] getHeight] / double($dbu)}]
    set right_x [clear_of_tracks $block $right [expr {$x + $width - $right_width}] 0.0 0.024]
    place_macro -macro_name $right -orientation R0 -exact \
      -location [list $right_x [on_track_y $block [expr {$core_y1 - $right_height}]]]
    set bottom [expr {max($bottom, [on_track_y $block [expr {$core_y1 - $right_height}]])}]
  }
  lappend blockages [list [expr {$x + [macro_width $block $left]}] $bottom \
    [expr {$x + $width + $macro_back_gap}] $core_y1]
}
foreach box $blockages {
  lassign $box x0 y0 x1 y1
  set x1 [expr {min($x1, $core_x1)}]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round(($y0 - $macro_halo) * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
# Rows are cut out of the channels: no cell may stand there, and a row left
# in a channel has no tap within the tap distance.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} {
      continue
    }
    set left {}
    foreach span $spans {
      lassign $span a b
      if {[$area xMax] <= $a || [$area xMin] >= $b} {
        lappend left $span
        continue
      }
      if {[$area xMin] > $a} {
        lappend left [list $a [$area xMin]]
      }
      if {[$area xMax] < $b} {
        lappend left [list [$area xMax] $b]
      }
    }
    set spans $left
  }
  if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set site [$row getSite]
  set width [$site getWidth]
  set name [$row getName]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  incr cut
  set part 0
  foreach span $spans {
    lassign $span a b
    set first [expr {$width * int(ceil(($a - [$core xMin]) / double($width))) + [$core xMin]}]
    set count [expr {int(($b - $first) / $width)}]
    if {$count >= 10} {
      odb::dbRow_create $block ${name}_$part $site $first $y $orient HORIZONTAL $count $width
      incr part
    }
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
puts "macros: $cut rows cut at the channels"
puts [format "macros: west group to %.2f um, metadata at %.2f um, response data from %.2f um" \
  $west_end $metadata_x $east_start]
