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

proc fence {block name members x0 y0 x1 y1} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict values $members] {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "floorplan: %s holds %d cells, %.1f um2, in %.2f to %.2f by %.2f to %.2f um (%.1f%% full)" \
    $name [dict size $members] [expr {[cell_area $members] / ($dbu * $dbu)}] \
    [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {100 * [cell_area $members] / (double($x1 - $x0) * ($y1 - $y0))}]]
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
set strip_members [grow_members [cells_named $block $lane_strip_cells] 0]
fence $block lane_strip $strip_members $lane_x0 [$core yMin] $lane_x1 \
  [expr {[$core yMin] + round($lane_strip_depth * $dbu)}]

# The link engines stand beside the strip, up to the macro row's halo, and
# not in the channel between the strip and the macros, which the strip's
# wires to the rest of the core need.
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
foreach {name patterns side} [list link_tx $link_tx_cells west link_rx $link_rx_cells east] {
  set members [grow_members [cells_named $block $patterns] 1]
  if {[dict size $members] == 0} {
    error "floorplan: no cells match $patterns"
  }
  # width from the area at the fence density, over the height left below the macros
  set height [expr {[macro_floor $block [expr {$lane_x0 - 40 * $dbu}] [expr {$lane_x1 + 40 * $dbu}] $halo] - [$core yMin]}]
  set width [expr {int($site_step * ceil([cell_area $members] / $link_fence_density / $height / $site_step))}]
  if {$side eq "west"} {
    set x0 [expr {$lane_x0 - $width}]
    set x1 $lane_x0
  } else {
    set x0 $lane_x1
    set x1 [expr {$lane_x1 + $width}]
  }
  set floor [macro_floor $block $x0 $x1 $halo]
  set width [expr {int($site_step * ceil([cell_area $members] / $link_fence_density / ($floor - [$core yMin]) / $site_step))}]
  if {$side eq "west"} {
    set x0 [expr {$lane_x0 - $width}]
  } else {
    set x1 [expr {$lane_x1 + $width}]
  }
  fence $block $name $members $x0 [$core yMin] $x1 $floor
}
