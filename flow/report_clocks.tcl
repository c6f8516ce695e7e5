# clock latency and skew, hold by clock, and the lane ports, at the corner loaded
if {![info exists corner]} {
  set corner slow
}
set out [open $stage_reports/clocks_$corner.txt w]

proc pin_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} {
    error "report: no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc spread {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set value [pin_arrival $pin]
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  return [list $low $high [expr {$high - $low}]]
}

proc worst {paths} {
  set slack 1e9
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# registers apart from the macros, which are clocked early on purpose
foreach name {core_clk link_clk rx0_clk rx1_clk rx2_clk rx3_clk} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $name] -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  lassign [spread $registers] low high skew
  puts $out [format "latency %-8s sinks %6d  min %6.1f  max %6.1f  spread %6.1f ps" $name [llength $registers] $low $high $skew]
  if {[llength $macros]} {
    lassign [spread $macros] low high skew
    puts $out [format "macros  %-8s sinks %6d  min %6.1f  max %6.1f  spread %6.1f ps" $name [llength $macros] $low $high $skew]
  }
}
foreach lane {0 1 2 3} {
  lassign [spread [get_pins "g_rx_lane\\\[$lane\\\].u_lane_rx.word*/CLK"]] low high skew
  puts $out [format "capture rx%d     min %6.1f  max %6.1f  skew %6.1f ps" $lane $low $high $skew]
  lassign [spread [get_pins "g_tx_lane\\\[$lane\\\].u_lane_tx.word*/CLK g_tx_lane\\\[$lane\\\].u_lane_tx.u_clock_forward.u_gate.u_icg/CLK"]] low high skew
  puts $out [format "launch  tx%d     min %6.1f  max %6.1f  skew %6.1f ps" $lane $low $high $skew]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay min -path_group $name -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set slack [worst [find_timing_paths -path_delay min -path_group $name]]
  puts $out [format "hold  %-10s wns %8.1f ps  tns %10.1f ps  failing %d" $name $slack $total [llength $paths]]
}

# Setup allows data up to 25 ps after the forwarded clock's falling edge and
# hold 42 ps before it, so the slacks give the lane's skew range.
foreach lane {0 1 2 3} {
  set ports [get_ports "tx${lane}_data* tx${lane}_ctrl*"]
  set late [worst [find_timing_paths -to $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
  set early [worst [find_timing_paths -to $ports -path_delay min -group_path_count 1000 -endpoint_path_count 1]]
  puts $out [format "transmit tx%d  setup %7.1f  hold %7.1f ps  skew %6.1f to %6.1f ps (window -42 to 25)" \
    $lane $late $early [expr {$early - 42}] [expr {25 - $late}]]
}
foreach lane {0 1 2 3} {
  set ports [get_ports "rx${lane}_data* rx${lane}_ctrl*"]
  set late [worst [find_timing_paths -from $ports -path_delay max -group_path_count 1000 -endpoint_path_count 1]]
  set early [worst [find_timing_paths -from $ports -path_delay min -group_path_count 1000 -endpoint_path_count 1]]
  puts $out [format "receive  rx%d  setup %7.1f  hold %7.1f ps" $lane $late $early]
}
close $out
