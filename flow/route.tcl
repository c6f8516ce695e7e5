source flow/settings.tcl
source flow/join_regions.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
# Both corners are loaded, so that hold is repaired at the fast one too.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/cts/$top.odb

# The parasitics come first, because the core port delays follow the mean
# clock arrival at the registers as the SDC is read.
source $platform/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set_dont_touch [get_cells {*u_clock_forward.u_* lane_*_clock tx*_clock_port}]

set block [ord::get_db_block]
set reports $build/route/reports
file mkdir $reports

# global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt

# repair on global-route wires, then route the moved and new cells again
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length
unset_dont_use $hold_cells
repair_timing -setup -hold -hold_margin $route_hold_margin
set_dont_use $hold_cells

# Without a group, a resized or new cell in a region is legalized outside
# it: in run 11 two clock leaf buffers of the lane strip landed 60 um north
# of their registers, over the clock-pin slew limit.
puts "route: [join_regions $block] new cells join the regions"
detailed_placement
check_placement
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_repaired.rpt

# ASAP7's technology LEF has no antenna rules, so this finds and changes nothing
repair_antennas

detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 0

write_db $build/route/$top.unfilled.odb

# fill, then the supplies of the new cells
# the netlist without fill, for simulation and equivalence
write_verilog $build/route/$top.v

filler_placement $fill_cells
global_connect
check_placement

write_db $build/route/$top.odb
write_def $build/route/$top.def
