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
read_db $build/place/$top.odb
read_sdc $func_sdc
source $platform/setRC.tcl
source flow/join_regions.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# the database keeps no dont-use list, so the hold repair would take delay
# cells at the transmit ports
set_dont_use $dont_use_cells

# the kit's clock wire estimate is M2's, and the trees run on M5 and up
set_wire_rc -clock -layer M5

clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size
set_propagated_clock [all_clocks]

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
puts "cts: [join_regions [ord::get_db_block]] new cells join the regions"
detailed_placement
check_placement

write_db $build/cts/$top.odb
write_def $build/cts/$top.def

estimate_parasitics -placement
set stage_reports $build/cts/reports
source flow/report.tcl
report_clock_skew > $stage_reports/skew.rpt
report_clock_latency > $stage_reports/latency.rpt
