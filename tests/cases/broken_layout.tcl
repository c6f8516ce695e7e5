source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $build/eco/$top.odb
set block [ord::get_db_block]

# a reset synchronizer flop loses its output wires and its supply
set flop [$block findInst {u_core_reset.u_sync.meta$_DFF_P_}]
set net [[$flop findITerm QN] getNet]
odb::dbWire_destroy [$net getWire]
[$flop findITerm VDD] disconnect
puts "broken: net [$net getName] unrouted, [$flop getName] off VDD"

# a response data macro is turned in its own place
set macro [$block findInst {u_rob_data.g_bank[1].g_slice[3].u_data.u_macro}]
set box [$macro getBBox]
set origin [list [$box xMin] [$box yMin]]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setLocation {*}$origin
$macro setPlacementStatus FIRM
puts "broken: [$macro getName] turned"

# the supply straps over a register file lose their vias
set register_file [$block findInst {u_tracker.g_meta[1].u_meta.u_macro}]
set box [$register_file getBBox]
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {[$shape isVia] && [$shape xMin] > [$box xMin] && [$shape xMax] < [$box xMax] && [$shape yMin] > [$box yMin]} {
      odb::dbSBox_destroy $shape
    }
  }
}
puts "broken: VDD over [$register_file getName] cut off"

write_db $::env(BROKEN_DB)
