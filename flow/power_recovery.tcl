source flow/settings.tcl
set_thread_count $threads

# Threshold-voltage recovery on the routed layout: a cell moves one flavour
# up (SLVT to LVT, LVT to RVT) where its setup slack at the slow corner
# allows. The flavours of a cell share one footprint and pin shapes, so no
# wire moves and only the masks of the threshold layers change.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build/eco/$top.odb
# the netlist before, for the check of what moved
write_verilog -remove_cells $fill_cells $build/eco/recovery/before.v

source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# The clock networks, the transmit lanes' paths and forwarded clocks, the
# receive capture leaves and their delay chains keep their cells: their
# margins are the lane windows and the clock check's, which no register
# slack shows.
set held_names {^(lane_|tx\d_clock_port|rx\d_hold|lift_|clkbuf|clkinv|spare_)|u_clock_forward|u_lane_tx\.word|u_lane_rx\.word}
set transmit_cells [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^tx\d_} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  for {set step 0} {$step < 12 && $net ne "NULL"} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    dict set transmit_cells [$driver getName] 1
    set input [$driver findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
}

proc upper_master {master_name} {
  if {[regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} upper]} {
    return $upper
  }
  if {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} upper]} {
    return $upper
  }
  return ""
}

set candidates {}
set held 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [upper_master $master_name] eq "" || [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
    continue
  }
  if {[regexp {^(ICG|TIE)} $master_name] || [$inst isDoNotTouch]
      || [regexp $held_names [$inst getName]] || [dict exists $transmit_cells [$inst getName]]} {
    incr held
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    incr held
    continue
  }
  set pins {}
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {![get_property $pin is_clock] && [get_property $pin direction] ne "internal"} {
      lappend pins $pin
    }
  }
  lappend candidates [list $inst $pins]
}
puts "recovery: [llength $candidates] LVT and SLVT cells may move up a flavour, $held are held"

proc cell_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cells_by_flavour {block} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $master_name] && [regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

puts "recovery: before, cells by flavour [cells_by_flavour $block]"
report_worst_slack -max

# Each round moves every cell whose slack is over the round's threshold one
# flavour up, then takes back every moved cell whose slack fell under the
# margin, until none does. A path whose cells all came back is as before,
# so the margin holds after every round.
set moved_total 0
foreach threshold $recovery_thresholds {
  set moved {}
  foreach candidate $candidates {
    lassign $candidate inst pins
    set upper [upper_master [[$inst getMaster] getName]]
    if {$upper eq ""} {
      continue
    }
    if {[cell_slack $pins] > $threshold} {
      lappend moved [list $inst [$inst getMaster] $pins]
      $inst swapMaster [$db findMaster $upper]
    }
  }
  set taken_back 0
  while {1} {
    set kept {}
    set back {}
    foreach entry $moved {
      if {[cell_slack [lindex $entry 2]] < $recovery_margin} {
        lappend back $entry
      } else {
        lappend kept $entry
      }
    }
    if {[llength $back] == 0} {
      break
    }
    foreach entry $back {
      [lindex $entry 0] swapMaster [lindex $entry 1]
    }
    incr taken_back [llength $back]
    set moved $kept
  }
  incr moved_total [llength $moved]
  puts [format "recovery: threshold %5.1f ps, %5d cells moved up, %5d taken back" $threshold [llength $moved] $taken_back]
  report_worst_slack -max
}
puts "recovery: $moved_total moves, cells by flavour [cells_by_flavour $block]"
report_worst_slack -max

# the netlist without fill, for simulation and equivalence
write_verilog -remove_cells $fill_cells $build/eco/$top.v
write_db $build/eco/$top.odb
write_def $build/eco/$top.def
