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
read_db $build/floorplan/$top.odb
read_sdc $func_sdc
source $platform/setRC.tcl
source flow/join_regions.tcl
source tools/layout_hooks.tcl
source flow/clock_leaves.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# the forwarded clocks' inverter and delay buffer copy the data path's cells
set forward [get_cells *u_clock_forward.u_*]
if {[llength $forward] != 12} {
  error "place: [llength $forward] forwarded-clock cells found, not 12"
}
set_dont_touch $forward

# first placement, for the scan chains' order
global_placement -density $place_density

# The receive FIFOs stand as arrays in front of their lanes, and each
# lane's reset synchronizer beside its reset pin, in the lane strip's group.
# The scan input had pulled the synchronizers 100 to 180 um west, outside
# the strip. Both are held while the rest is placed around them.
set block [ord::get_db_block]
set receive_registers [receive_arrays $block $receive_array_columns $receive_array_density $receive_array_offset]
puts "place: [llength $receive_registers] receive FIFO registers in arrays"
set strip [$block findGroup lane_strip]
foreach lane {0 1 2 3} {
  set pin [[$block findBTerm rx${lane}_rst_n] getBBox]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "g_rx_reset\\\[$lane\\\].*" $name] && [string match SDF* [[$inst getMaster] getName]]} {
      $inst setLocation [$pin xMin] [[$block getCoreArea] yMin]
      $strip addInst $inst
      lappend receive_registers $inst
    }
  }
}
foreach inst $receive_registers {
  $inst setPlacementStatus FIRM
}
source flow/scan_stitch.tcl

# timing-driven placement of the stitched netlist
global_placement -incremental -timing_driven -density $place_density
foreach inst $receive_registers {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# port buffers, then slew, load and fanout, scan enable's tree included
buffer_ports

# the transmit lanes' paths to their ports are held, because the forwarded
# clocks make their timing meaningless before the tree, and a repair there
# moves single bits within the lane's window
source flow/forward_balance.tcl
puts "place: [hold_transmit_paths [ord::get_db_block]] cells held on the transmit lanes' paths"
set_max_fanout $max_fanout [current_design]
set_repair_effort $area_per_period
repair_design -max_wire_length $max_wire_length
puts "place: [join_regions [ord::get_db_block]] new cells join the regions"
detailed_placement

# setup repair on the legal placement, so that the placed timing is that of
# the netlist the clock tree starts from
estimate_parasitics -placement
repair_timing -setup
puts "place: [join_regions [ord::get_db_block]] new cells join the regions"
detailed_placement
check_placement

write_db $build/place/$top.odb
write_def $build/place/$top.def
write_verilog $build/place/$top.v

estimate_parasitics -placement
source flow/report.tcl
