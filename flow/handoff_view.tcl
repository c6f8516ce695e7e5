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
read_db $build/$::env(HANDOFF_STAGE)/$top.odb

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

# figures of the block that the model must give again
# The model's checks count the derates but no uncertainty, and its output
# arcs count neither, so the block is timed the same way here: from a zero
# input delay and slew, with no load beyond the port's own.
set figures [open $handoff/sessions/$corner/figures.txt w]
set_input_transition 0 [get_ports {core_clk link_clk rx*_clk}]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# input checks
set checked_inputs {req_valid core_clk req_addr[47] core_clk req_wdata[0] core_clk rsp_ready core_clk
  rx0_data[0] rx0_clk rx3_ctrl[7] rx3_clk}
foreach {name clock} $checked_inputs {
  set port [get_ports $name]
  set_input_delay 0 -clock $clock $port
  set_input_transition 0 $port
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set setup [find_timing_paths -${edge}_from $port -path_delay max]
    set hold [find_timing_paths -${edge}_from $port -path_delay min]
    puts $figures [format "setup %s %s %s %.3f" $name $clock $edge [expr {$period - [get_property $setup slack]}]]
    puts $figures [format "hold %s %s %s %.3f" $name $clock $edge [expr {-[get_property $hold slack]}]]
  }
}

# clock to output
unset_timing_derate
set timed_outputs {req_ready core_clk rsp_valid core_clk rsp_data[255] core_clk tx0_data[0] link_clk tx3_ctrl[7] link_clk}
foreach {name clock} $timed_outputs {
  set port [get_ports $name]
  set_load 0 $port
  foreach edge {rise fall} {
    foreach {delay side} {max late min early} {
      set path [find_timing_paths -${edge}_to $port -path_delay $delay]
      puts $figures [format "output %s %s %s %s %.3f" $name $clock $edge $side [get_property $path arrival]]
    }
  }
}
close $figures
