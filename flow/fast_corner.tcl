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
read_db $build/cts/$top.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# one corner a session, so that the forwarded clocks see fast cells only
set corner fast
set stage_reports $build/cts/reports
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
