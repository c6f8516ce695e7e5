source flow/settings.tcl
set_thread_count $threads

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
read_db $build/spares/$top.odb
read_sdc $func_sdc
source $platform/setRC.tcl
source flow/join_regions.tcl
source flow/clock_leaves.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the database keeps no dont-use list, so it is set in every stage
set_dont_use $dont_use_cells

# the kit's clock wire estimate is M2's, and the trees run on M5 and up
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tree builder puts macros on a tree of their own, which clocks them far
# from their registers, so their clock pins leave the tree until it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin {clk wclk rclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend macro_clocks $iterm
        $iterm disconnect
      }
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held off the tree"

# The homes of the tracker and the response side guide placement only. Their
# fences are lifted here, because clock buffers join no group and were kept
# outside them, which gave the core tree 300 ps of slew at its registers.
foreach name $guide_regions {
  set group [$block findGroup $name]
  set region [$block findRegion $name]
  if {$group eq "NULL" || $region eq "NULL"} {
    error "cts: no $name region"
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# Clock gates of a stronger size stand at the centre of their registers,
# because the placer pulled the transmit FIFO's gates up to 40 um towards
# their enables, and the branches behind ICGx1 gates came out up to 250 ps
# after the gate.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_clock_forward* [$inst getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found px py
      incr x $px
      incr y $py
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    incr moved
  }
}
puts "cts: $moved clock gates made $clock_gate_master and moved to their registers"
detailed_placement

# No skew on purpose, so that timing repair keeps the balanced tree.
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size -sink_clustering_buffer $cts_leaf_buffer -max_skew 0

# the spare flops join the other spares under dont_touch once the tree stands
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops made dont_touch"

puts "cts: [home_clock_buffers $block] clock buffers moved to their loads in a region"
puts "cts: [join_regions $block] new cells join the regions"
detailed_placement

# Each macro's clock pin gets a buffer of its own beside it, driven from the
# tree above its nearest leaf where the clock arrives early enough, because
# the macros' read paths into registers are longer than the paths into them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_trunks [dict create]
foreach iterm $macro_clocks {
  set leaf [nearest_leaf $block core_clk $iterm]
  set trunk [early_net $leaf [dict get $macro_clock_arrival [[[$iterm getInst] getMaster] getName]]]
  set name "[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]_[[$iterm getMTerm] getName]"
  macro_buffer $block $iterm $trunk $name $macro_clock_buffer
  puts [format "cts: %s on %s (%.1f ps)" [[$iterm getInst] getName] [$trunk getName] [net_arrival $trunk]]
  dict set macro_trunks [$trunk getName] $trunk
}

# A trunk that feeds macro buffers carries a wire of 50 to 70 um to each,
# which its driver was not sized for: a BUFx4 so loaded put the tracker
# registers behind it up to 23 ps after the latest of the rest. Such
# drivers take the largest tree buffer.
set trunk_master [[ord::get_db] findMaster [lindex $cts_buffers end]]
set resized 0
foreach trunk [dict values $macro_trunks] {
  set driver [[net_driver $trunk] getInst]
  if {[is_tree_buffer $driver] && [[$driver getMaster] getName] ne [$trunk_master getName]} {
    $driver swapMaster $trunk_master
    incr resized
  }
}
puts "cts: $resized drivers of macro trunks made [$trunk_master getName]"

# The core tree's levels above its leaves take SLVT cells. They carry the
# tree across 60 um wires from the pin to the tracker, and in LVT the
# latest register came within 1 ps of the 380 ps target on one placement.
set fast_trunks 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_*_core_clk $name] && ![string match *leaf* $name] && [is_tree_buffer $inst]} {
    set fast [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
    if {$fast ne "NULL"} {
      $inst swapMaster $fast
      incr fast_trunks
    }
  }
}
puts "cts: $fast_trunks core_clk trunk buffers made SLVT"
set_propagated_clock [all_clocks]
puts "cts: [join_regions $block] new cells join the regions"
detailed_placement

# core registers within the skew target of the latest ones
set_propagated_clock [all_clocks]
puts "cts: [lift_early_leaves $block core_clk $lift_spread $lift_buffer] buffers lift early core_clk leaves"

# Each transmit lane hangs on one leaf at its pins.
foreach lane {0 1 2 3} {
  set sinks [clock_pins $block "^g_tx_lane\\\[$lane\\\]\\.u_lane_tx\\.(word\\\[|u_clock_forward\\.u_gate\\.u_icg$)"]
  one_leaf $block $sinks lane_tx${lane}_clock $lane_leaf_buffer
}

# Each receive lane gets a tree of its own in place of the tree builder's.
# The root net runs about 40 um to the far trunks, so it takes twice the
# width and spacing.
create_ndr -name receive_root -width *2 -spacing *2
foreach lane {0 1 2 3} {
  set root [receive_tree $block $lane]
  assign_ndr -ndr receive_root -net [$root getName]
}
puts "cts: [join_regions $block] new cells join the regions"
detailed_placement

# delay chains behind the receive capture registers
source flow/hold_chains.tcl
foreach lane {0 1 2 3} {
  puts "cts: [receive_hold_chains $block $lane $receive_hold_cells] delay cells behind lane $lane's capture registers"
}

# the forwarded clock leaves through the same port buffer as its data
foreach lane {0 1 2 3} {
  copy_port_buffer $block $lane
}

source flow/forward_balance.tcl
set transmit_flop SDFHx4_ASAP7_75t_L
set transmit_inverter INVx3_ASAP7_75t_L
set transmit_scan_buffer BUFx2_ASAP7_75t_R
puts "cts: [strip_transmit_buffers $block $transmit_scan_buffer] buffers taken off the transmit lanes' flops"
puts "cts: [hold_transmit_paths $block] cells held on the transmit lanes' paths to their ports"
puts "cts: [uniform_transmit_paths $block $transmit_flop $transmit_inverter] transmit cells given one flavour"
puts "cts: [join_regions $block] new cells join the regions"

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $func_sdc
set_dont_touch [get_cells {*u_clock_forward.u_* lane_*_clock tx*_clock_port}]
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length

# Only timing repair takes the delay cells. Slew repair that took them put a
# 150 ps delay cell on a receive lane's reset. Setup and hold are repaired
# together, since a setup repair without the delay cells for its hold was
# taken back whole.
unset_dont_use $hold_cells
repair_timing -setup -hold -hold_margin $hold_margin
set_dont_use $hold_cells
puts "cts: [rehome_moved_buffers $block] buffers that repair moved out of their regions leave their groups"
puts "cts: [join_regions $block] new cells join the regions"
detailed_placement
check_placement

# the forwarded clocks' delay cells, lane by lane
foreach lane {0 1 2 3} {
  puts "cts: lane $lane forwards its clock through [balance_forwarded_clock $block $lane $forward_delay_cells]"
}
detailed_placement
check_placement

write_db $build/cts/$top.odb
write_def $build/cts/$top.def

estimate_parasitics -placement
set stage_reports $build/cts/reports
source flow/report.tcl
source flow/report_clocks.tcl
