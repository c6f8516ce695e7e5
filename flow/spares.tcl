source flow/settings.tcl
source flow/join_regions.tcl
set_thread_count $threads

# The spare clusters go onto free sites of the placed layout, ahead of the
# clock tree and routing, and keep their places to the end: they are locked,
# so that no later legalisation moves them.
set spares $build/spares

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $build/place/$top.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $spares/places.tcl

# spare and tie cells
set spare_insts {}
foreach entry $spare_cells {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spare_insts $inst
}

# every spare input held low
set tie_nets {}
foreach entry $spare_ties {
  lassign $entry name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    regexp {^(spare_\d+)_low_(\d+)$} $net_name -> cluster number
    [[$block findInst ${cluster}_tielo_$number] findITerm L] connect $net
    lappend tie_nets $net
  }
  [[$block findInst $name] findITerm $pin] connect $net
}

# Spare flops stay free of dont_touch until the tree is built, because the
# tree builder stops on a dont_touch register.
foreach inst $spare_insts {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
puts "spares: [llength $spare_cells] cells placed, [llength $tie_nets] tie nets"
puts "spares: [join_regions $block] cells join the regions"
foreach inst $spare_insts {
  $inst setPlacementStatus LOCKED
}
global_connect
check_placement -verbose

write_db $spares/$top.odb
write_def $spares/$top.def
