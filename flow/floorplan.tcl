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
read_verilog $build/synth/$top.v
link_design $top
read_sdc $func_sdc

# The flops become scan flops before the outline is sized, because each
# swap adds 0.0729 um2 and the starting utilization counts the netlist that
# is placed.
source flow/scan_swap.tcl

# The outline is release 1.0's, which the chip holds, and the netlist's
# starting utilization at that outline is reported (tap cells left out).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.270
lassign $core_size core_width core_height
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source flow/macros.tcl
source flow/pins.tcl

source flow/regions.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pdn.tcl

write_db $build/floorplan/$top.odb
write_def $build/floorplan/$top.def
