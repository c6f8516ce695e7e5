# Times a path search from each sampled input port and to each sampled output
# port of the routed layout, under one copy of the functional constraints.
# It measures how the constraints' exceptions weigh on such searches; it
# judges nothing. Environment: SEARCH_SDC (the copy), SEARCH_PORTS (a file of
# port names, one a line) and SEARCH_OUT (a TSV: port, direction,
# milliseconds, path ends found, of which bounded by set_max_delay).
source flow/settings.tcl
set_thread_count 1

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
suppress_message STA 1010
suppress_message STA 1212
# the routed DEF, which both the layout tool and OpenROAD read
read_def $build/eco/$top.def

source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
# The layout tool hands the extracted parasitics to its timer at once;
# OpenROAD takes them back from a SPEF.
if {[catch {extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules}]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file rootname $::env(SEARCH_OUT)].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}
set ::clock_tree_built 1
set start [clock milliseconds]
read_sdc $::env(SEARCH_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
set out [open $::env(SEARCH_OUT) w]
puts $out "#\tread_sdc_ms\t[expr {[clock milliseconds] - $start}]"
set start [clock milliseconds]
set worst [worst_slack -max]
puts $out "#\tfirst_search_ms\t[expr {[clock milliseconds] - $start}]\t$worst"

set file [open $::env(SEARCH_PORTS)]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  set port [get_ports $name]
  if {[llength $port] != 1} {
    error "no single port named $name"
  }
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  set start [clock milliseconds]
  set ends [find_timing_paths -path_delay min_max $option $port]
  set took [expr {[clock milliseconds] - $start}]
  set bounded 0
  foreach end $ends {
    if {[$end is_path_delay]} {
      incr bounded
    }
  }
  puts $out "$name\t$direction\t$took\t[llength $ends]\t$bounded"
}
puts $out "#\tend"
close $out
