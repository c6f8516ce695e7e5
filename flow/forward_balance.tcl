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

# Gives every bit of the transmit lanes the same flop and inverter, because
# synthesis and the scan swap left a mix of flavours whose delays spread a
# lane's bits by up to 90 ps at the slow corner. Fast low-Vt cells keep the
# rise and fall delays and their 5% derate small: SDFHx4 and INVx3 in LVT
# left each lane 16 ps more of its window at the slow corner than SDFHx1 and
# INVx2 in RVT.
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

# Takes out the buffers that repair left between a lane flop and its port
# buffer, which a third of tx1's bits had, so that every bit of a lane has
# the same three cells to its port: flop, inverter and port buffer. Each such
# buffer delays its bit by about 20 ps, a third of the window. The flop's
# other loads (the next scan flop) then hang on a buffer of their own, so
# that every flop drives the same load.
proc strip_transmit_buffers {block scan_buffer_master} {
  set scan_master [[ord::get_db] findMaster $scan_buffer_master]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^tx[0-3]_(data|ctrl)\[} [$bterm getName]]} {
      continue
    }
    set port_buffer [[net_driver [$bterm getNet]] getInst]
    set net [[$port_buffer findITerm A] getNet]
    set inverters 0
    while {1} {
      set driver [[net_driver $net] getInst]
      set master [[$driver getMaster] getName]
      if {[regexp {u_lane_tx\.word} [$driver getName]]} {
        break
      } elseif {[string match INV* $master]} {
        incr inverters
        set net [[$driver findITerm A] getNet]
      } elseif {[string match BUF* $master]} {
        set source_net [[$driver findITerm A] getNet]
        $net setDoNotTouch 0
        $source_net setDoNotTouch 0
        $driver setDoNotTouch 0
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] ne $driver} {
            reconnect $iterm $source_net
          }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr count
        set net $source_net
      } else {
        error "strip transmit buffers: $master [$driver getName] on the path of [$bterm getName]"
      }
    }
    if {$inverters != 1} {
      error "strip transmit buffers: [$bterm getName] has $inverters inverters behind its flop"
    }
    set flop $driver
    set others {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $flop && ![string match INV* [[$inst getMaster] getName]]} {
        lappend others $iterm
      }
    }
    if {[llength $others]} {
      set name "[$bterm getName]_scan"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set buffer [odb::dbInst_create $block $scan_master $name]
      set scan_net [odb::dbNet_create $block ${name}_net]
      $net setDoNotTouch 0
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $scan_net
      foreach iterm $others {
        reconnect $iterm $scan_net
      }
      lassign [$flop getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
    }
  }
  return $count
}
