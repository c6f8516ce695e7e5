source flow/settings.tcl
set_thread_count $threads

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/eco/$top.odb"}]
set report_file $::env(CHECK_REPORT)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set m4_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set back_gap [expr {round($macro_back_gap * $dbu)}]
set macro_faults {}
set index 0
foreach inst $macros {
  incr index
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX}} {
    lappend macro_faults "$name is turned ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name leaves the core"
  }
  if {[$box yMin] % $m4_pitch != 0} {
    lappend macro_faults "$name stands off the M4 track pitch at y [expr {[$box yMin] / double($dbu)}]"
  }

  # the pin column of a register file must hold no M5 track
  if {$master in $pins_between_tracks} {
    set left [$box xMax]
    set right [$box xMin]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        set pin [$iterm getBBox]
        set left [expr {min($left, [$pin xMin])}]
        set right [expr {max($right, [$pin xMax])}]
      }
    }
    foreach track $m5_tracks {
      if {$track >= $left && $track <= $right} {
        lappend macro_faults "$name has an M5 track over its pins at x [expr {$track / double($dbu)}]"
        break
      }
    }
  }

  # no closer to another macro than the gap between units
  foreach other [lrange $macros $index end] {
    set next [$other getBBox]
    set apart_x [expr {max([$next xMin] - [$box xMax], [$box xMin] - [$next xMax])}]
    set apart_y [expr {max([$next yMin] - [$box yMax], [$box yMin] - [$next yMax])}]
    if {max($apart_x, $apart_y) < $back_gap} {
      lappend macro_faults "$name is [expr {max($apart_x, $apart_y) / double($dbu)}] um from [$other getName]"
    }
  }
}

# cells on macros
set cells_on_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set area [$macro getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      lappend cells_on_macros "[$inst getName] on [$macro getName]"
    }
  }
}

# supply pins
set supply_pins 0
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set found [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$found ne $wanted} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] on $found, not $wanted"
    }
  }
}

# power grid
set grid_lines {}
set grid_faults 0
foreach net {VDD VSS} {
  set fault_file [file rootname $report_file].$net.grid
  file delete $fault_file
  if {[catch {check_power_grid -net $net -error_file $fault_file} message]} {
    set count 1
    if {[file exists $fault_file]} {
      set faults [open $fault_file]
      set count [expr {max(1, [regexp -all -line {^violation type:} [read $faults]])}]
      close $faults
    }
    lappend grid_lines "grid $net $count [string map {\n { }} $message]"
    incr grid_faults $count
  }
}

# signal nets without wires
set routed_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    switch [$bterm getIoType] {
      INPUT { incr drivers }
      OUTPUT { incr loads }
      INOUT { incr drivers; incr loads }
    }
  }
  if {$drivers == 0 || $loads == 0} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  } else {
    incr routed_nets
  }
}

# opens and dead ends in the wiring
source tools/layout_hooks.tcl
set wiring_faults [count_wiring_faults]

# design rules, after the ECO has routed again
set rule_file [file rootname $report_file].drc
drt::check_drc -output_file $rule_file
set rules [open $rule_file]
set router_violations [regexp -all -line {^violation type:} [read $rules]]
close $rules

# report
set report [open $report_file.new w]
puts $report "database $database"
puts $report "macros [llength $macros]"
puts $report "macro_faults [llength $macro_faults]"
foreach fault $macro_faults {
  puts $report "macro $fault"
}
puts $report "cells_on_macros [llength $cells_on_macros]"
foreach cell [lrange $cells_on_macros 0 9] {
  puts $report "cell $cell"
}
puts $report "supply_pins $supply_pins"
puts $report "unconnected_supply_pins [llength $supply_faults]"
foreach fault [lrange $supply_faults 0 9] {
  puts $report "supply $fault"
}
puts $report "grid_faults $grid_faults"
foreach line $grid_lines {
  puts $report $line
}
puts $report "routed_nets $routed_nets"
puts $report "unrouted_nets [llength $unrouted]"
foreach name [lrange $unrouted 0 9] {
  puts $report "unrouted $name"
}
puts $report "wiring_faults $wiring_faults"
puts $report "router_violations $router_violations"
puts $report "end"
close $report
file rename -force $report_file.new $report_file
