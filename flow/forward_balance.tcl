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
