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
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "route"}]
read_db $build/$stage/$top.odb

# The parasitics come first, because the core port delays follow the mean
# clock arrival at the registers as the SDC is read.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set corner slow
set routed 1
set stage_reports $build/$stage/reports
source flow/report.tcl
source flow/report_clocks.tcl
