source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $build/$::env(HANDOFF_STAGE)/$top.odb

set handoff $build/handoff
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
write_verilog -include_pwr_gnd $handoff/${top}_power.v
