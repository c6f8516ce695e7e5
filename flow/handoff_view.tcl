source flow/settings.tcl
set_thread_count $threads

set corner $::env(HANDOFF_CORNER)

# the typical corner serves only the hand-off
if {$corner eq "typical"} {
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
}
if {![info exists ${corner}_libs]} {
  error "flow/settings.tcl gives no libraries for the corner $corner"
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# One corner a session, because with both loaded the fast model can get the
# slow clock-to-output.
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build/eco/$top.odb

# The functional SDC without set_driving_cell, because the model can count
# the clock ports' driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# parasitics
# The timer sees this extraction only through read_spef, so the model is
# timed on the same file that is handed off.
set handoff $build/handoff
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $handoff/${top}_$corner.spef
read_spef $handoff/${top}_$corner.spef

write_timing_model -library_name ${top}_$corner -cell_name $top $handoff/${top}_$corner.lib
