# usage: gatesyn tools/synth.tcl FILELIST SDC OUT_DIR
lassign $argv file_list sdc_file out_dir
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM

# slow corner, three flavors, macros last
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_lef $env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops, clock gates and
# latches only come from the RTL or the scan step. The router's vias on FAx1's
# close pins broke the deck's V1 corner spacing (V1.S.2) at 72 places.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* DHL* DLL* FAx1_*}
set_thread_count $threads

# registers as written, so that the register check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
foreach line [split [string trim [read [open $file_list]]] \n] {
  lappend sources [string trim $line]
}
read_rtl -top $env(TOP) {*}$sources
read_sdc -read_dir $env(SIGNOFF_DIR) $sdc_file

# clock gates stay, also where their enable is constant, and so do the
# forwarded clocks' inverter and delay buffer
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
set forward [get_cells -hierarchical -quiet {*u_clock_forward.u_invert *u_clock_forward.u_delay}]
if {[llength $gates] == 0 || [llength $forward] != 8} {
  error "synth: [llength $gates] clock gates and [llength $forward] forwarded-clock cells found"
}
set_dont_touch $gates
set_dont_touch $forward

synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
write_netlist $out_dir/$env(TOP).v
