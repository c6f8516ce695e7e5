source flow/settings.tcl
set_thread_count $threads

# The repair runs once with the functional constraints and once with the
# shift mode's, which time the scan ports and the chains at their own
# hold. Both corners are loaded, so that hold is repaired at the fast one.
set mode [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set source_stage [expr {$mode eq "func" ? "route" : "eco"}]
set sdc [expr {$mode eq "func" ? $func_sdc : "constraints/shift.sdc"}]
# The shift session's own hold figures came out 5 ps better than the
# sign-off's at the scan ports, so it aims higher.
set eco_setup_margin 2
set eco_hold_margin [expr {$mode eq "func" ? 2 : 10}]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build/$source_stage/$top.odb

# The parasitics come first, because the core port delays follow the mean
# clock arrival at the registers as the SDC is read.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
# no delay cells here, since the repair of slew takes them too
set_dont_use $dont_use_cells
source tools/layout_hooks.tcl
set_dont_touch [get_cells {*u_clock_forward.u_* lane_*_clock tx*_clock_port}]

remove_fillers
repair_routed_layout 4 $eco_setup_margin $eco_hold_margin \
  [list -ext_model_file $platform/rcx_patterns.rules] \
  [list -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]]

# the netlist without fill, for simulation and equivalence
write_verilog $build/eco/$top.v

filler_placement $fill_cells
global_connect
check_placement

write_db $build/eco/$top.odb
write_def $build/eco/$top.def
