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
read_db $build/floorplan/$top.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* DHL* DLL*}

# first placement, for the scan chains' order
global_placement -density $place_density
source flow/scan_stitch.tcl

# timing-driven placement of the stitched netlist
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement

# port buffers, then slew, load and fanout, scan enable's tree included
buffer_ports
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement
check_placement

write_db $build/place/$top.odb
write_def $build/place/$top.def
write_verilog $build/place/$top.v

estimate_parasitics -placement
source flow/report.tcl
