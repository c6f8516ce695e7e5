# placed timing by clock, area, and a global route for the congestion
if {![info exists stage_reports]} {
  set stage_reports $build/place/reports
}
set reports $stage_reports
file mkdir $reports

set summary [open $reports/summary.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst 0.0
  set total 0.0
  set ends 0
  foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr ends
  }
  puts $summary [format "setup %-10s wns %8.1f ps  tns %10.1f ps  failing %d" $name $worst $total $ends]
}
puts $summary [format "setup all        wns %8.1f ps  tns %10.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $summary [format "core %.3f x %.3f um, %d cells, %.1f um2 of cells, %.1f um2 of macros, utilization %.1f%%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cells $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

if {![info exists routed] || !$routed} {
  global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
}
