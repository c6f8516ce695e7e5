# Picks, lane by lane, the forwarded clock's delay cell that centres the
# lane's data in its window at the pins. Setup and hold at the ports are
# both checked against the forwarded clock's falling edge, so the best cell
# is the one whose worse slack of the two is largest.
proc lane_slacks {lane} {
  set ports [get_ports "tx${lane}_data* tx${lane}_ctrl*"]
  set late 1e9
  foreach path [find_timing_paths -to $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
    set late [expr {min($late, [get_property $path slack])}]
  }
  set early 1e9
  foreach path [find_timing_paths -to $ports -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    set early [expr {min($early, [get_property $path slack])}]
  }
  return [list $late $early]
}

proc balance_forwarded_clock {block lane masters} {
  set inst [$block findInst "g_tx_lane\\\[$lane\\\].u_lane_tx.u_clock_forward.u_delay"]
  if {$inst eq "NULL"} {
    error "forward balance: no delay cell in lane $lane"
  }
  $inst setDoNotTouch 0
  set best ""
  set best_margin -1e9
  foreach master_name $masters {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    lassign [lane_slacks $lane] late early
    set margin [expr {min($late, $early)}]
    puts [format "forward balance: lane %d %-22s setup %6.1f hold %6.1f ps" $lane $master_name $late $early]
    if {$margin > $best_margin} {
      set best $master_name
      set best_margin $margin
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  $inst setDoNotTouch 1
  return $best
}

# Holds the cells and nets from each lane's word flops to its ports, from the
# clock tree on, so that no repair puts a buffer or a new size on one bit of
# a lane and moves it within the window.
proc hold_transmit_paths {block} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^tx[0-3]_(data|ctrl)\[} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      $net setDoNotTouch 1
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      $inst setDoNotTouch 1
      incr count
      if {[regexp {u_lane_tx\.word} [$inst getName]]} {
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $count
}

# Gives every bit of the transmit lanes the same flop and inverter, in the
# flavour of the forwarded clock's cells, because synthesis and the scan swap
# left a mix of flavours whose delays spread a lane's bits by up to 90 ps at
# the slow corner.
proc uniform_transmit_paths {block flop_master inverter_master} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^tx[0-3]_(data|ctrl)\[} [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set name [[$inst getMaster] getName]
      set target ""
      if {[string match SDFH* $name]} {
        set target $flop_master
      } elseif {[string match INV* $name]} {
        set target $inverter_master
      }
      if {$target ne "" && $target ne $name} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $target]
        $inst setDoNotTouch $held
        incr count
      }
      if {[regexp {u_lane_tx\.word} [$inst getName]]} {
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $count
}
