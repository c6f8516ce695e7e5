# lane strip under the lane pins, link_tx west of it and link_rx east of it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc cells_named {block patterns} {
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members [$inst getName] $inst
        break
      }
    }
  }
  return $members
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_gate {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|TAP)} [$master getName]]}]
}

# Synthesis names only registers and kept cells after their module, so the
# gates join a unit by their nets: a gate whose every input comes from the
# unit (or a tie cell) joins, and with backward set, so does a gate whose
# every load lies in the unit.
proc grow_members {members backward} {
  set queue [dict values $members]
  while {[llength $queue] > 0} {
    set candidates [dict create]
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          foreach load [[$iterm getNet] getITerms] {
            dict set candidates [[$load getInst] getName] [$load getInst]
          }
        } elseif {$backward} {
          set driver [driver_inst [$iterm getNet]]
          if {$driver ne "NULL"} {
            dict set candidates [$driver getName] $driver
          }
        }
      }
    }
    set queue {}
    dict for {name candidate} $candidates {
      if {[dict exists $members $name] || ![is_gate $candidate] || [$candidate getGroup] ne "NULL"} {
        continue
      }
      set inputs_inside 1
      set loads_inside 1
      foreach iterm [$candidate getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          if {[llength [[$iterm getNet] getBTerms]] > 0} {
            set loads_inside 0
          }
          foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm && ![dict exists $members [[$load getInst] getName]]} {
              set loads_inside 0
            }
          }
        } else {
          set driver [driver_inst [$iterm getNet]]
          if {$driver eq "NULL" || !([dict exists $members [$driver getName]] || \
              [string match TIE* [[$driver getMaster] getName]])} {
            set inputs_inside 0
          }
        }
      }
      if {$inputs_inside || ($backward && $loads_inside)} {
        dict set members $name $candidate
        lappend queue $candidate
      }
    }
  }
  return $members
}

proc cell_area {members} {
  set area 0.0
  foreach inst [dict values $members] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc fence {block name members boxes} {
  set region [odb::dbRegion_create $block $name]
  set area 0.0
  set spans {}
  set dbu [$block getDbUnitsPerMicron]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    lappend spans [format "%.2f to %.2f by %.2f to %.2f" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
      [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict values $members] {
    $group addInst $inst
  }
  puts [format "floorplan: %s holds %d cells, %.1f um2, in %s um (%.1f%% full)" \
    $name [dict size $members] [expr {[cell_area $members] / ($dbu * $dbu)}] [join $spans ", "] \
    [expr {100 * [cell_area $members] / $area}]]
}

# the strip spans the lane pins
set lane_x0 1e12
set lane_x1 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(tx|rx)[0-3]_(data|ctrl|clk)} [$bterm getName]]} {
    set box [$bterm getBBox]
    set lane_x0 [expr {min($lane_x0, [$box xMin])}]
    set lane_x1 [expr {max($lane_x1, [$box xMax])}]
  }
}
# The read multiplexers of the lane FIFOs drive only strip cells, so the
# strip also takes every gate whose loads all lie in it. Left out, they sat
# west of link_tx and crossed its fence twice.
set strip_top [expr {[$core yMin] + round($lane_strip_depth * $dbu)}]
set strip_members [grow_members [cells_named $block $lane_strip_cells] 1]
fence $block lane_strip $strip_members [list [list $lane_x0 [$core yMin] $lane_x1 $strip_top]]

proc macro_floor {block x0 x1 halo} {
  set floor [[$block getCoreArea] yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1} {
        set floor [expr {min($floor, [$box yMin] - $halo)}]
      }
    }
  }
  return $floor
}
set halo [expr {round($macro_halo * $dbu)}]
set site_step [expr {round(0.054 * $dbu)}]
set row_step [expr {round(0.270 * $dbu)}]

# The link engines stand beside the strip, no taller than it, so that the
# band above the strip joins the west of the core to the middle and east.
# The rows under them, and under the tracker at the east end, stay free for
# the port registers at the pins.
set link_y0 [expr {[$core yMin] + round($port_band_depth * $dbu)}]
foreach {name patterns side} [list link_tx $link_tx_cells west link_rx $link_rx_cells east] {
  set members [grow_members [cells_named $block $patterns] 1]
  if {[dict size $members] == 0} {
    error "floorplan: no cells match $patterns"
  }
  set width [expr {int($site_step * ceil([cell_area $members] / $link_fence_density / ($strip_top - $link_y0) / $site_step))}]
  if {$side eq "west"} {
    set x0 [expr {$lane_x0 - $width}]
    set x1 $lane_x0
  } else {
    set x0 $lane_x1
    set x1 [expr {$lane_x1 + $width}]
  }
  set link_box($name) [list $x0 $link_y0 $x1 $strip_top]
  fence $block $name $members [list $link_box($name)]
}

# Homes from the data flow. The response side (rob_data and local_results)
# stands at the east end right under its data macros, beside the top of
# link_rx. The tracker takes the east end below it, down to the egress
# registers at the response pins, the band over the strip, and the room
# under its metadata macros, between the request path and the response data.
proc macros_named {block master} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}
set east_x0 [lindex $link_box(link_rx) 2]
set east_floor [macro_floor $block $lane_x0 [$core xMax] $halo]
set east_floor [expr {$row_step * ($east_floor / $row_step)}]
set response_members [grow_members [cells_named $block $response_cells] 1]
set response_height [expr {[cell_area $response_members] / $home_density / ([$core xMax] - $east_x0)}]
set response_bottom [expr {$east_floor - $row_step * int(ceil($response_height / $row_step))}]
fence $block response_side $response_members [list [list $east_x0 $response_bottom [$core xMax] $east_floor]]

set metadata_x0 [$core xMax]
set metadata_x1 [$core xMin]
foreach box [macros_named $block fakeregfile_128x64] {
  set metadata_x0 [expr {min($metadata_x0, [$box xMin])}]
  set metadata_x1 [expr {max($metadata_x1, [$box xMax])}]
}
set west_end [$core xMin]
set response_x0 [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMax] <= $metadata_x0} {
      set west_end [expr {max($west_end, [$box xMax])}]
    }
    if {[$box xMin] >= $metadata_x1} {
      set response_x0 [expr {min($response_x0, [$box xMin])}]
    }
  }
}
set remap_x0 [$core xMax]
foreach box [macros_named $block fakeram7_256x34] {
  set remap_x0 [expr {min($remap_x0, [$box xMin])}]
}
set tracker_x0 [expr {$site_step * (($west_end + $halo) / $site_step)}]
set middle_floor [macro_floor $block $metadata_x0 $metadata_x1 $halo]
set middle_floor [expr {$row_step * ($middle_floor / $row_step)}]
set core_top [$core yMax]
set tracker_members [grow_members [cells_named $block $tracker_cells] 1]
fence $block tracker $tracker_members [list \
  [list $remap_x0 $strip_top $east_x0 $east_floor] \
  [list $tracker_x0 $east_floor [expr {$metadata_x0 - $halo}] $core_top] \
  [list [expr {$metadata_x0 - $halo}] $east_floor [expr {$metadata_x1 + $halo}] $middle_floor] \
  [list [expr {$metadata_x1 + $halo}] $east_floor [expr {$response_x0 - $halo}] $core_top] \
  [list $east_x0 $link_y0 [$core xMax] $response_bottom]]
