source flow/settings.tcl
set_thread_count $threads

# One corner and one mode a session, with extracted parasitics: the clock
# summaries of the stage at TT and FF, and the worst paths through every net
# of the fix. With REPORT_STAGE=spares the same nets are read on release 1.1.
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "metal_eco"}]
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set timing_out $::env(TIMING_OUT)
set mapping $::env(METAL_ECO_MAPPING)
file mkdir $timing_out

set typical_libs {}
foreach vt {RVT LVT SLVT} {
  lappend typical_libs \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
}
foreach macro $macro_masters {
  lappend typical_libs $platform/lib/NLDM/$macro.lib
}
set libs [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner]
set sdc [dict get [dict create func $func_sdc shift constraints/shift.sdc] $mode]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/$stage/$top.odb

# parasitics before the SDC, whose core port delays follow the clock arrival
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the stage's own summaries at TT and FF in the functional mode
if {$stage eq "metal_eco" && $mode eq "func" && $corner ne "slow"} {
  set stage_reports $build/$stage/reports
  set suffix [dict get [dict create typical typical fast fast] $corner]
  set summary [open $stage_reports/summary_$suffix.txt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
    puts $summary [format "setup %-10s wns %8.1f ps" $name $worst]
  }
  close $summary
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $stage_reports/hold_$suffix.rpt
  source flow/report_clocks.tcl
}

# nets of the fix, as they stand in this layout
set block [ord::get_db_block]
set nets {}
set file [open $mapping]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set net_name [lindex $line 2]
  if {[lsearch -exact $nets $net_name] < 0 && [$block findNet $net_name] ne "NULL"} {
    lappend nets $net_name
  }
}
close $file

set table [open $timing_out/touched_${corner}_${mode}.txt w]
set paths_file [open $timing_out/touched_${corner}_${mode}.rpt w]
puts $table "# stage $stage, corner $corner, mode $mode, slack in ps of the worst path through each net"
foreach net_name $nets {
  set row [list $net_name]
  foreach delay {max min} {
    set paths [find_timing_paths -through [get_nets $net_name] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend row $delay none - -
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend row $delay [format %.1f [get_property $path slack]] $start $end
    puts $paths_file "net $net_name, $delay"
    report_checks -through [get_nets $net_name] -path_delay $delay -format full -fields {fanout cap slew} > $timing_out/path.tmp
    set handle [open $timing_out/path.tmp]
    puts $paths_file [read $handle]
    close $handle
  }
  puts $table [join $row " "]
}
file delete $timing_out/path.tmp
close $table
close $paths_file
puts "timing: $stage $corner $mode, [llength $nets] nets"
