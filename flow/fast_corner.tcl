source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach lib $fast_libs {
  read_liberty $lib
}
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "cts"}]
read_db $build/$stage/$top.odb

# The parasitics come first, because the core port delays follow the mean
# clock arrival at the registers as the SDC is read.
source $platform/setRC.tcl
if {$stage in {route eco spares}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# one corner a session, so that the forwarded clocks see fast cells only
set corner fast
set stage_reports $build/$stage/reports
set summary [open $stage_reports/summary_fast.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set slack [sta::worst_slack -max]
  set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
  puts $summary [format "setup %-10s wns %8.1f ps" $name $worst]
}
close $summary
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stage_reports/hold_fast.rpt
source flow/report_clocks.tcl
